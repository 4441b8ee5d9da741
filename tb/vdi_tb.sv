`timescale 1ns/1ps

module vdi_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_PARAMS      = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h03;
  localparam logic [7:0] ADDR_CENTER      = 8'h04;
  localparam logic [7:0] ADDR_RING_WIDTH  = 8'h05;
  localparam logic [7:0] ADDR_WINDOW      = 8'h06;
  localparam logic [7:0] ADDR_TRACK_RINGS = 8'h08;
  localparam logic [7:0] ADDR_TRACK_GAIN  = 8'h09;
  localparam logic [7:0] ADDR_TRACK_MIN   = 8'h0A;
  localparam logic [7:0] ADDR_ABANDONED   = 8'h10;
  localparam logic [7:0] ADDR_IGNORED     = 8'h11;
  localparam logic [7:0] ADDR_DROPPED     = 8'h12;
  localparam logic [7:0] ADDR_STRAY_WORDS = 8'h13;
  localparam logic [7:0] ADDR_MASK_BASE   = 8'h20;

  localparam logic [31:0] ID_VALUE     = 32'h5644_4901;
  localparam logic [31:0] CENTER_BITS  = 32'h03FF_03FF;
  localparam logic [31:0] CENTER_RESET = 32'h0200_0200;
  localparam int          FRAME_WORDS  = 8192;
  localparam int          FRAME_PERIOD = 8892;
  localparam int          FRAME_GAP    = 700;
  localparam int          CLEAR_CYCLES = 600;
  localparam int          IDLE_CYCLES  = 2000;
  localparam real         RESET_NS     = 200.0;

  // TYPES
  typedef struct packed {
    longint      start;         // absolute clk_core cycle
    int          x0;
    int          y0;
    int          rad;
    int          a;
    int          b;
    logic [31:0] seed;
    logic [31:0] mask;
    int          len;
    int          badline;
    int          midframe;
    int          stall;
  } frame_t;

  typedef struct packed {
    longint      start;
    logic [15:0] data;
  } command_word_t;

  typedef struct packed {
    longint cycle;
    logic   value;
  } ready_event_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [31:0] value;
  } reply_t;

  typedef struct packed {
    logic [15:0]       frame_number;
    logic [31:0]       frame_center;
    logic [31:0]       new_center;
    logic              host_discard;
    logic [63:0]       total;
    logic [15:0][12:0] mask_rings;
    logic [15:0][15:0] mask_segments;
    logic [12:0]       track_rings;
    logic [27:0]       track_min;
    logic [12:0]       window_length;
    frame_t            source;
    logic [3:0]        ring_width;
  } record_expectation_t;

  // RECORD STATE
  bit                  record_log_mode = 1'b0;   // records kept for the sequence, not checked here
  record_expectation_t record_expectations[$];
  int                  window_position = 0;
  int                  window_length_now = 1;
  logic [15:0][39:0]   window_sums = '0;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_cmd = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cmd_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_frame = 1'b0;
  logic        pix_line = 1'b0;
  logic [95:0] pix_count = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [15:0] cmd_data = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [12:0] scan_out;

  vdi dut (
    .clk_core  (clk_core),
    .clk_cmd   (clk_cmd),
    .rst_core_n(rst_core_n),
    .rst_cmd_n (rst_cmd_n),
    .pix_valid (pix_valid),
    .pix_frame (pix_frame),
    .pix_line  (pix_line),
    .pix_count (pix_count),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .out_last  (out_last),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (13'd0),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string  test_name = "workload";
  int     seed = 1;
  real    core_period = 8.333;
  real    core_high = 4.166;
  real    core_low = 4.167;
  real    cmd_period = 25.0;
  real    cmd_phase = 3.217;
  real    cmd_jitter = 0.0;      // peak, on every half period
  real    watchdog_ns = 5.0e6;
  bit     settings_ready = 1'b0;
  bit     case_mode = 1'b1;
  int     num_masks = 0;
  int     record_length = 0;
  longint cycle = 0;
  longint cycle_zero = 0;

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_word() % 32'd1000000) / 1.0e6;
  endfunction

  // FAILURE
  bit failed = 1'b0;

  // The simulator stops only at the end of the time step, and other processes may still
  // print in it, so the verdict line comes from the final block.
  task automatic fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("[%0t] %s", $realtime, message);
    $finish;
  endtask

  final
    if (failed)
      $display("BENCH FAIL");

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    end
  end

  // CLOCKS
  always @(posedge clk_core) cycle <= cycle + 1;

  initial begin
    wait (settings_ready);
    #1.25;
    forever begin
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  // The command clock is given a run-dependent period offset of up to 25 ps and a few ps
  // of jitter, because 25 ns is almost exactly three core periods and a steady clock would
  // cross at nearly the same phase for the whole run.
  initial begin
    wait (settings_ready);
    #(cmd_phase);
    forever begin
      clk_cmd = 1'b1;
      #(cmd_period / 2.0 + random_real(-cmd_jitter, cmd_jitter));
      clk_cmd = 1'b0;
      #(cmd_period / 2.0 + random_real(-cmd_jitter, cmd_jitter));
    end
  end

  // EDGE TIMES
  // $realtime is copied into a real before it is scaled, because this Verilator truncates
  // it to whole ns in a product.
  longint core_edge_ps = 0;
  longint core_edge_count = 0;   // value of cycle after that edge
  longint cmd_edge_ps = 0;
  longint cmd_first_ps = 0;
  longint cmd_edges = 0;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  always @(posedge clk_core) begin
    core_edge_ps = now_ps();
    core_edge_count = cycle + 1;
  end

  always @(posedge clk_cmd) begin
    cmd_edge_ps = now_ps();
    if (cmd_edges == 0)
      cmd_first_ps = cmd_edge_ps;
    cmd_edges++;
  end

  // PIXEL DRIVER
  frame_t frame_queue[$];
  frame_t frame_now;
  bit     frame_busy = 1'b0;
  int     frame_word = 0;
  int     frame_run = 0;
  bit     pixel_garbage = 1'b0;
  longint pixel_cycles = 0;
  longint frame_end = -100000;
  longint frame_starts[$];

  function automatic logic [11:0] pixel_count(frame_t f, int row, int column);
    longint      dx;
    longint      dy;
    longint      base;
    longint      sum;
    logic [31:0] h;
    dx = 4 * column + 2 - f.x0;
    dy = 4 * row + 2 - f.y0;
    base = (dx * dx + dy * dy <= longint'(f.rad) * f.rad) ? f.a : f.b;
    h = f.seed * 32'd65536 + 32'(row * 256 + column);
    h = h * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    sum = base + longint'({32'd0, h & f.mask});
    return (sum > 4095) ? 12'd4095 : 12'(sum);
  endfunction

  function automatic logic [95:0] word_counts(frame_t f, int w);
    logic [95:0] counts;
    for (int k = 0; k < 8; k++)
      counts[12*k +: 12] = pixel_count(f, (w % FRAME_WORDS) / 32, 8 * (w % 32) + k);
    return counts;
  endfunction

  function automatic longint frame_total(frame_t f);
    longint total;
    total = 0;
    for (int w = 0; w < f.len; w++)
      for (int k = 0; k < 8; k++)
        total += pixel_count(f, (w % FRAME_WORDS) / 32, 8 * (w % 32) + k);
    return total;
  endfunction

  // GEOMETRY
  localparam longint TANGENT = 27146;

  function automatic longint integer_root(longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root * root > value)
      root--;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  // Bin 512 stands for the outside sum.
  function automatic int pixel_bin(int row, int column, logic [31:0] center, int width);
    longint x;
    longint y;
    longint u;
    longint v;
    int     ring;
    int     quadrant;
    int     sub;
    x = 4 * column + 2 - int'(center[9:0]);
    y = int'(center[25:16]) - 4 * row - 2;
    ring = int'(integer_root(x * x + y * y) / 4) / width;
    if (ring >= 32)
      return 512;
    if (x == 0 && y == 0)
      return 16 * ring;
    if (x > 0 && y >= 0) begin
      quadrant = 0;
      u = x;
      v = y;
    end else if (x <= 0 && y > 0) begin
      quadrant = 1;
      u = y;
      v = -x;
    end else if (x < 0 && y <= 0) begin
      quadrant = 2;
      u = -x;
      v = -y;
    end else begin
      quadrant = 3;
      u = -y;
      v = x;
    end
    if (v < u)
      sub = (v * 65536 >= u * TANGENT) ? 1 : 0;
    else
      sub = (u * 65536 <= v * TANGENT) ? 3 : 2;
    return 16 * ring + 4 * quadrant + sub;
  endfunction

  longint expected_bins[513];

  task automatic compute_bins(frame_t f, logic [31:0] center, int width);
    for (int b = 0; b < 513; b++)
      expected_bins[b] = 0;
    for (int row = 0; row < 256; row++)
      for (int column = 0; column < 256; column++)
        expected_bins[pixel_bin(row, column, center, width)] += longint'(pixel_count(f, row, column));
  endtask

  task automatic drive_pixel_idle();
    pix_valid <= pixel_garbage && random_word() % 2 == 1;
    pix_frame <= 1'(random_word());
    pix_line  <= 1'(random_word());
    pix_count <= {random_word(), random_word(), random_word()};
  endtask

  always @(posedge clk_core) begin
    if (frame_queue.size() > 0 && frame_queue[0].start <= cycle) begin
      if (frame_busy)
        fail($sformatf("frame due at cycle %0d while the previous frame is still being driven",
                       frame_queue[0].start - cycle_zero));
      frame_now = frame_queue.pop_front();
      frame_busy = 1'b1;
      frame_word = 0;
      frame_run = 0;
      frame_starts.push_back(cycle);
    end

    if (frame_busy && frame_now.stall > 0 && frame_run == frame_now.stall) begin
      frame_run = 0;
      drive_pixel_idle();
      pixel_cycles++;
    end else if (frame_busy) begin
      pix_valid <= 1'b1;
      pix_frame <= (frame_word == 0) || (frame_word == frame_now.midframe);
      pix_line  <= ((frame_word % 32) == 0) ^ (frame_word == frame_now.badline);
      pix_count <= word_counts(frame_now, frame_word);
      frame_word++;
      frame_run++;
      pixel_cycles++;
      if (frame_word == frame_now.len) begin
        frame_busy = 1'b0;
        frame_end = cycle;
      end
    end else begin
      drive_pixel_idle();
    end
  end

  // COMMAND DRIVER
  command_word_t command_queue[$];
  longint        command_words_accepted = 0;
  longint        command_accept_cycles[longint];   // by word count after acceptance
  bit            log_accept_cycles = 1'b0;
  bit            command_gaps = 1'b0;
  bit            command_garbage = 1'b0;

  always @(posedge clk_cmd) begin
    if (cmd_valid && cmd_ready && !command_garbage) begin
      command_words_accepted++;
      if (log_accept_cycles)
        command_accept_cycles[command_words_accepted] = cycle;
      if (command_queue.size() > 0)
        void'(command_queue.pop_front());
    end

    if (command_garbage) begin
      cmd_valid <= 1'(random_word());
      cmd_data  <= 16'(random_word());
    end else if (cmd_valid && !cmd_ready) begin
      // held until taken
    end else if (command_queue.size() > 0 && command_queue[0].start <= cycle
                 && !(command_gaps && random_word() % 4 == 0)) begin
      cmd_valid <= 1'b1;
      cmd_data  <= command_queue[0].data;
    end else begin
      cmd_valid <= 1'b0;
      cmd_data  <= 16'(random_word());
    end
  end

  task automatic push_command(logic [15:0] data, longint start);
    command_word_t word;
    word.start = start;
    word.data = data;
    command_queue.push_back(word);
  endtask

  // OUT_READY DRIVER
  int           ready_mode = 1;   // 0 fixed, 1 random, 2 set by the sequence
  bit           ready_value = 1'b1;
  ready_event_t ready_events[$];

  always @(posedge clk_core) begin
    while (ready_events.size() > 0 && ready_events[0].cycle <= cycle)
      ready_value = ready_events.pop_front().value;
    if (ready_mode == 0)
      out_ready <= ready_value;
    else if (ready_mode == 1)
      out_ready <= (random_word() % 4) != 0;
  end

  // RESET CHECKS
  bit monitor_armed = 1'b0;
  bit command_armed = 1'b0;
  int core_reset_edges = 0;

  initial begin
    repeat (3) @(posedge clk_core);
    monitor_armed = 1'b1;
  end

  initial begin
    repeat (3) @(posedge clk_cmd);
    command_armed = 1'b1;
  end

  // The core reset reaches clk_cmd through a synchronizer, so cmd_ready is only required
  // low once rst_core_n has been seen low at three clk_cmd edges in a row.
  always @(posedge clk_cmd) begin
    if (command_armed && !rst_cmd_n && cmd_ready)
      fail("cmd_ready high while rst_cmd_n is asserted");
    if (command_armed && core_reset_edges >= 3 && cmd_ready)
      fail("cmd_ready high while rst_core_n is asserted");
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
  end

  // OUTPUT MONITOR
  bit          packet_open = 1'b0;
  bit          packet_reset_seen = 1'b0;
  int          packet_length = 0;
  logic [31:0] packet_words[$];
  int          cut_packets = 0;
  bit          reset_since_edge = 1'b0;
  bit          stall_pending = 1'b0;
  logic [33:0] stall_word = '0;
  bit          replies_to_queue = 1'b1;
  reply_t      reply_queue[$];
  logic [31:0] header_log[$];

  always @(negedge rst_core_n) begin
    reset_since_edge = 1'b1;
    if (packet_open)
      packet_reset_seen = 1'b1;
    #0.001;
    if (monitor_armed && out_valid)
      fail("out_valid did not fall when rst_core_n was asserted");
  end

  always @(posedge clk_core) begin
    if (monitor_armed) begin
      if (!rst_core_n && out_valid)
        fail("out_valid high while rst_core_n is asserted");
      if (stall_pending && !reset_since_edge
          && (!out_valid || {out_first, out_last, out_data} != stall_word))
        fail($sformatf("output word changed while stalled: 0x%08h became 0x%08h (valid %0d)",
                       stall_word[31:0], out_data, out_valid));
      stall_pending = rst_core_n && out_valid && !out_ready;
      stall_word = {out_first, out_last, out_data};
      if (rst_core_n && out_valid && out_ready)
        accept_word(out_first, out_last, out_data);
    end
    reset_since_edge = !rst_core_n;
  end

  task automatic accept_word(logic first, logic last, logic [31:0] data);
    if (first) begin
      if (packet_open) begin
        if (!packet_reset_seen)
          fail($sformatf("packet 0x%08h restarted after %0d of %0d words without a core reset",
                         packet_words[0], packet_words.size(), packet_length));
        $display("[%0t] receiver dropped a cut packet 0x%08h after %0d of %0d words",
                 $realtime, packet_words[0], packet_words.size(), packet_length);
        cut_packets++;
      end
      packet_words.delete();
      header_log.push_back(data);
      packet_open = 1'b1;
      packet_reset_seen = 1'b0;
      packet_length = int'(data[27:16]);
      case (data[31:28])
        4'h1:
          if (record_length == 0 || packet_length != record_length)
            fail($sformatf("record header 0x%08h: length %0d, expected %0d",
                           data, packet_length, record_length));
        4'h2:
          if (packet_length != 2)
            fail($sformatf("reply header 0x%08h: length %0d, expected 2", data, packet_length));
        default:
          fail($sformatf("header 0x%08h has unknown type %0d", data, data[31:28]));
      endcase
    end else begin
      if (!packet_open)
        fail($sformatf("word 0x%08h without out_first outside a packet", data));
      if (packet_reset_seen)
        fail($sformatf("packet 0x%08h resumed after a core reset", packet_words[0]));
    end

    packet_words.push_back(data);
    if (packet_words.size() == packet_length) begin
      if (!last)
        fail($sformatf("out_last missing on word %0d of packet 0x%08h",
                       packet_length - 1, packet_words[0]));
      packet_open = 1'b0;
      packet_done();
    end else if (last) begin
      fail($sformatf("out_last on word %0d of packet 0x%08h, length %0d",
                     packet_words.size() - 1, packet_words[0], packet_length));
    end
  endtask

  task automatic packet_done();
    reply_t reply;
    if (packet_words[0][31:28] == 4'h1) begin
      if (case_mode)
        compare_packet(1'b1);
      else if (record_log_mode)
        log_record();
      else
        check_record();
    end else if (replies_to_queue) begin
      if (packet_words[0][15:8] != 8'h00)
        fail($sformatf("reply header 0x%08h has bits 15:8 set", packet_words[0]));
      reply.address = packet_words[0][7:0];
      reply.value = packet_words[1];
      reply_queue.push_back(reply);
    end else begin
      compare_packet(1'b0);
    end
  endtask

  // SCOREBOARD
  logic [31:0] expected_records[$];
  int          expected_record_sizes[$];
  logic [31:0] expected_replies[$];
  int          expected_reply_sizes[$];
  int          records_checked = 0;
  int          replies_checked = 0;

  task automatic compare_packet(bit is_record);
    string       kind;
    int          index;
    int          size;
    int          errors;
    logic [31:0] want;
    kind = is_record ? "record" : "reply";
    index = is_record ? records_checked : replies_checked;
    if ((is_record ? expected_record_sizes.size() : expected_reply_sizes.size()) == 0) begin
      fail($sformatf("%s %0d (header 0x%08h) received, none expected", kind, index, packet_words[0]));
      return;
    end

    size = is_record ? expected_record_sizes.pop_front() : expected_reply_sizes.pop_front();
    errors = 0;
    for (int i = 0; i < size; i++) begin
      want = is_record ? expected_records.pop_front() : expected_replies.pop_front();
      if (i < packet_words.size() && packet_words[i] != want) begin
        errors++;
        if (errors <= 16)
          $display("%s %0d word %0d: got 0x%08h, expected 0x%08h", kind, index, i, packet_words[i], want);
      end
    end
    if (size != packet_words.size()) begin
      $display("%s %0d: %0d words, expected %0d", kind, index, packet_words.size(), size);
      errors++;
    end
    if (errors > 0)
      fail($sformatf("%s %0d (header 0x%08h): %0d mismatches", kind, index, packet_words[0], errors));

    if (is_record)
      records_checked++;
    else
      replies_checked++;
  endtask

  // REGISTER SHADOW
  logic [31:0] register_bits[256];
  logic [31:0] register_reset[256];
  logic [31:0] register_shadow[256];
  logic [7:0]  rw_addresses[$];

  task automatic add_register(logic [7:0] address, logic [31:0] bits, logic [31:0] reset_value);
    register_bits[address] = bits;
    register_reset[address] = reset_value;
    register_shadow[address] = reset_value;
    rw_addresses.push_back(address);
  endtask

  task automatic setup_register_map();
    for (int i = 0; i < 256; i++) begin
      register_bits[i] = '0;
      register_reset[i] = '0;
      register_shadow[i] = '0;
    end
    rw_addresses.delete();
    add_register(ADDR_CENTER, CENTER_BITS, CENTER_RESET);
    add_register(ADDR_RING_WIDTH, 32'h0000_0007, 32'd3);
    add_register(ADDR_WINDOW, 32'h0000_0FFF, 32'd0);
    add_register(ADDR_TRACK_RINGS, 32'h0000_1F1F, 32'h0000_1F00);
    add_register(ADDR_TRACK_GAIN, 32'h00FF_00FF, 32'h0008_0000);
    add_register(ADDR_TRACK_MIN, 32'h0FFF_FFFF, 32'd1);
    for (int m = 0; m < num_masks; m++) begin
      add_register(ADDR_MASK_BASE + 8'(2 * m), 32'h0000_1F1F, 32'h0000_1F00);
      add_register(ADDR_MASK_BASE + 8'(2 * m + 1), 32'h0000_FFFF, 32'h0000_FFFF);
    end
  endtask

  task automatic reset_register_shadow();
    foreach (rw_addresses[i])
      register_shadow[rw_addresses[i]] = register_reset[rw_addresses[i]];
  endtask

  // HOST ACCESS
  task automatic write_register(logic [7:0] address, logic [31:0] value);
    push_command({4'h1, 4'h0, address}, 0);
    push_command(value[31:16], 0);
    push_command(value[15:0], 0);
    register_shadow[address] = value & register_bits[address];
  endtask

  task automatic request_read(logic [7:0] address);
    push_command({4'h2, 4'h0, address}, 0);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    request_read(address);
    take_reply(address, value);
  endtask

  task automatic take_reply(logic [7:0] address, output logic [31:0] value);
    reply_t reply;
    longint deadline;
    deadline = cycle + 5000;
    while (reply_queue.size() == 0) begin
      @(posedge clk_core);
      if (cycle > deadline)
        fail($sformatf("no reply to a read of 0x%02h", address));
    end
    reply = reply_queue.pop_front();
    if (reply.address != address)
      fail($sformatf("reply for 0x%02h, expected 0x%02h", reply.address, address));
    value = reply.value;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string name);
    logic [31:0] got;
    read_register(address, got);
    if (got != value)
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", name, address, got, value));
  endtask

  // Every read is queued at once, so the replies come back in order behind each other.
  task automatic check_configuration(string when);
    reply_t reply;
    longint deadline;
    int     errors;
    foreach (rw_addresses[i])
      push_command({4'h2, 4'h0, rw_addresses[i]}, 0);
    deadline = cycle + 10000;
    while (reply_queue.size() < rw_addresses.size()) begin
      @(posedge clk_core);
      if (cycle > deadline)
        fail($sformatf("%s: %0d of %0d register replies", when, reply_queue.size(), rw_addresses.size()));
    end
    errors = 0;
    foreach (rw_addresses[i]) begin
      reply = reply_queue.pop_front();
      if (reply.address != rw_addresses[i] || reply.value != register_shadow[rw_addresses[i]]) begin
        errors++;
        $display("%s: register 0x%02h reads 0x%08h, expected 0x%08h (reply for 0x%02h)", when,
                 rw_addresses[i], reply.value, register_shadow[rw_addresses[i]], reply.address);
      end
    end
    if (errors > 0)
      fail($sformatf("%s: %0d registers differ", when, errors));
  endtask

  task automatic wait_commands_done();
    while (command_queue.size() > 0 || cmd_valid)
      @(posedge clk_cmd);
    repeat (40) @(posedge clk_core);
  endtask

  // RESETS
  longint core_ready_cycle = 0;

  task automatic initial_reset(real core_ns, real command_ns);
    fork
      begin
        #(core_ns);
        pixel_garbage = 1'b0;
        pix_valid = 1'b0;
        rst_core_n = 1'b1;
      end
      begin
        #(command_ns);
        command_garbage = 1'b0;
        cmd_valid = 1'b0;
        rst_cmd_n = 1'b1;
      end
    join
  endtask

  // The sequence plays the host, so it drops its own unsent command words when it resets
  // the command side, and forgets replies and records that a core reset will never deliver.
  task automatic pulse_reset(bit core, bit command, real length);
    if (core) begin
      rst_core_n = 1'b0;
      record_expectations.delete();
      reply_queue.delete();
      window_position = 0;
      reset_register_shadow();
    end
    if (command) begin
      rst_cmd_n = 1'b0;
      command_queue.delete();
      cmd_valid = 1'b0;
    end
    #(length);
    if (core) begin
      rst_core_n = 1'b1;
      core_ready_cycle = cycle + CLEAR_CYCLES;
    end
    if (command)
      rst_cmd_n = 1'b1;
  endtask

  // RECORD INVARIANTS
  task automatic expect_record(frame_t f, int number, logic [31:0] frame_center,
                               logic [31:0] new_center, bit discard);
    record_expectation_t e;
    if (register_shadow[ADDR_TRACK_GAIN][7:0] != 8'd0)
      fail("record invariants need a tracker gain of 0");
    e.frame_number = 16'(number);
    e.frame_center = frame_center & CENTER_BITS;
    e.new_center = new_center & CENTER_BITS;
    e.host_discard = discard;
    e.total = 64'(frame_total(f));
    for (int m = 0; m < 16; m++) begin
      e.mask_rings[m] = register_shadow[ADDR_MASK_BASE + 8'(2 * m)][12:0];
      e.mask_segments[m] = register_shadow[ADDR_MASK_BASE + 8'(2 * m + 1)][15:0];
    end
    e.track_rings = register_shadow[ADDR_TRACK_RINGS][12:0];
    e.track_min = register_shadow[ADDR_TRACK_MIN][27:0];
    e.window_length = 13'(register_shadow[ADDR_WINDOW][11:0]) + 13'd1;
    e.source = f;
    e.ring_width = 4'(register_shadow[ADDR_RING_WIDTH][2:0]) + 4'd1;
    record_expectations.push_back(e);
  endtask

  // With TRACK_GAIN's gain at 0 the tracker never steps, so the new center, the held flag,
  // the mask sums and the window sums all follow from the record's own bins. The bins and
  // the outside total are recomputed from the frame's pixels.
  task automatic check_record();
    record_expectation_t e;
    longint              bin;
    longint              bins_total;
    longint              annulus;
    longint              mask_sum;
    logic [39:0]         window_sum;
    bit                  window_end;
    bit                  held;
    logic [31:0]         word1;
    int                  ring;
    int                  bin_errors;
    string               name;

    if (record_expectations.size() == 0) begin
      fail($sformatf("record for frame %0d received, none expected", packet_words[0][15:0]));
      return;
    end
    e = record_expectations.pop_front();
    name = $sformatf("record of frame %0d", e.frame_number);
    if (packet_words[0][15:0] != e.frame_number)
      fail($sformatf("record header 0x%08h, expected frame %0d", packet_words[0], e.frame_number));

    bins_total = 0;
    annulus = 0;
    for (int b = 0; b < 512; b++) begin
      bin = longint'(packet_words[4 + 2 * num_masks + b]);
      ring = b / 16;
      if (bin >= (64'd1 << 28))
        fail($sformatf("%s: bin %0d holds 0x%08h", name, b, bin));
      bins_total += bin;
      if (ring >= int'(e.track_rings[4:0]) && ring <= int'(e.track_rings[12:8]))
        annulus += bin;
    end
    if (bins_total + longint'(packet_words[3]) != longint'(e.total))
      fail($sformatf("%s: bins %0d plus outside %0d, frame total %0d",
                     name, bins_total, packet_words[3], e.total));
    if (packet_words[2] != e.frame_center)
      fail($sformatf("%s: frame center 0x%08h, expected 0x%08h", name, packet_words[2], e.frame_center));

    if (window_position == 0)
      window_length_now = int'(e.window_length);
    window_position++;
    window_end = window_position == window_length_now;
    for (int m = 0; m < num_masks; m++) begin
      mask_sum = 0;
      for (int b = 0; b < 512; b++) begin
        ring = b / 16;
        if (ring >= int'(e.mask_rings[m][4:0]) && ring <= int'(e.mask_rings[m][12:8])
            && e.mask_segments[m][b % 16])
          mask_sum += longint'(packet_words[4 + 2 * num_masks + b]);
      end
      window_sum = (window_position == 1) ? 40'(mask_sum) : window_sums[m] + 40'(mask_sum);
      window_sums[m] = window_sum;
      if (packet_words[4 + 2 * m] != window_sum[31:0] || packet_words[5 + 2 * m] != {24'd0, window_sum[39:32]})
        fail($sformatf("%s: mask %0d window sum 0x%02h_%08h, expected 0x%02h_%08h", name, m,
                       packet_words[5 + 2 * m], packet_words[4 + 2 * m], window_sum[39:32], window_sum[31:0]));
    end
    if (window_end)
      window_position = 0;

    compute_bins(e.source, e.frame_center, int'(e.ring_width));
    if (longint'(packet_words[3]) != expected_bins[512])
      fail($sformatf("%s: outside total %0d, expected %0d", name, packet_words[3], expected_bins[512]));
    bin_errors = 0;
    for (int b = 0; b < 512; b++)
      if (longint'(packet_words[4 + 2 * num_masks + b]) != expected_bins[b]) begin
        bin_errors++;
        if (bin_errors <= 8)
          $display("%s: bin %0d holds %0d, expected %0d", name, b, packet_words[4 + 2 * num_masks + b],
                   expected_bins[b]);
      end
    if (bin_errors > 0)
      fail($sformatf("%s: %0d bins differ from the pixel model", name, bin_errors));

    held = annulus < longint'(e.track_min);
    word1 = {window_end, held, e.host_discard, 3'b000, e.new_center[25:0]};
    if (packet_words[1] != word1)
      fail($sformatf("%s: word 1 is 0x%08h, expected 0x%08h (annulus %0d)", name, packet_words[1], word1, annulus));
    records_checked++;
  endtask

  // RUN START
  // The first clk_core edge after both releases plus the clear after reset is cycle 0.
  // ID and PARAMS are read during the clear, and the record length comes from PARAMS.
  task automatic start_run();
    logic [31:0] value;
    @(posedge clk_core);
    cycle_zero = cycle + CLEAR_CYCLES;
    core_ready_cycle = cycle_zero;
    replies_to_queue = 1'b1;
    read_register(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
    read_register(ADDR_PARAMS, value);
    num_masks = int'(value[4:0]);
    record_length = int'(value[27:16]);
    if (num_masks < 4 || num_masks > 16 || value[11:8] != 4'd8 || record_length != 516 + 2 * num_masks
        || value[31:28] != 4'd0 || value[15:12] != 4'd0 || value[7:5] != 3'd0)
      fail($sformatf("PARAMS reads 0x%08h", value));
    $display("[%0t] PARAMS 0x%08h: NUM_MASKS %0d, record length %0d", $realtime, value, num_masks, record_length);
    setup_register_map();
    if (cycle >= cycle_zero)
      fail("ID and PARAMS reads did not finish within the clear after reset");
    replies_to_queue = !case_mode;
  endtask

  // CASE RUNS
  frame_t       stim_frames[$];
  command_word_t stim_commands[$];
  ready_event_t stim_ready[$];
  longint       stim_end = -1;

  function automatic bit data_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 1'b0;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic load_stim(string path);
    int          fd;
    int          count;
    int          line_number;
    string       line;
    string       op;
    longint      at;
    longint      last_at;
    longint      values[11];
    logic [31:0] address;
    logic [31:0] data;
    frame_t      f;
    ready_event_t r;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    last_at = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (!data_line(line))
        continue;
      count = $sscanf(line, "%d %s", at, op);
      if (count != 2 || at < last_at)
        fail($sformatf("%s line %0d: %s", path, line_number, line));
      last_at = at;
      case (op)
        "F": begin
          count = $sscanf(line, "%d %s %d %d %d %d %d %d %d %d %d %d %d", at, op, values[0], values[1],
                          values[2], values[3], values[4], values[5], values[6], values[7], values[8],
                          values[9], values[10]);
          if (count != 13)
            fail($sformatf("%s line %0d: %s", path, line_number, line));
          f.start = at;
          f.x0 = int'(values[0]);
          f.y0 = int'(values[1]);
          f.rad = int'(values[2]);
          f.a = int'(values[3]);
          f.b = int'(values[4]);
          f.seed = 32'(values[5]);
          f.mask = 32'(values[6]);
          f.len = int'(values[7]);
          f.badline = int'(values[8]);
          f.midframe = int'(values[9]);
          f.stall = int'(values[10]);
          stim_frames.push_back(f);
        end
        "W": begin
          if ($sscanf(line, "%d %s %h %h", at, op, address, data) != 4)
            fail($sformatf("%s line %0d: %s", path, line_number, line));
          stim_commands.push_back({at, 4'h1, 4'h0, address[7:0]});
          stim_commands.push_back({at, data[31:16]});
          stim_commands.push_back({at, data[15:0]});
        end
        "R": begin
          if ($sscanf(line, "%d %s %h", at, op, address) != 3)
            fail($sformatf("%s line %0d: %s", path, line_number, line));
          stim_commands.push_back({at, 4'h2, 4'h0, address[7:0]});
        end
        "O": begin
          if ($sscanf(line, "%d %s %d", at, op, values[0]) != 3)
            fail($sformatf("%s line %0d: %s", path, line_number, line));
          r.cycle = at;
          r.value = values[0] != 0;
          stim_ready.push_back(r);
        end
        "E": stim_end = at;
        default: fail($sformatf("%s line %0d: unknown event %s", path, line_number, op));
      endcase
    end
    $fclose(fd);
    if (stim_end < 0)
      fail($sformatf("%s has no end event", path));
  endtask

  task automatic load_expect(string path);
    int          fd;
    int          line_number;
    int          first;
    int          last;
    logic [31:0] word;
    logic [31:0] packet[$];
    string       line;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (!data_line(line))
        continue;
      if ($sscanf(line, "%d %d %h", first, last, word) != 3 || (first != 0) != (packet.size() == 0))
        fail($sformatf("%s line %0d: %s", path, line_number, line));
      packet.push_back(word);
      if (last != 0) begin
        if (int'(packet[0][27:16]) != packet.size())
          fail($sformatf("%s line %0d: packet of %0d words, header 0x%08h", path, line_number,
                         packet.size(), packet[0]));
        if (packet[0][31:28] == 4'h1) begin
          foreach (packet[i])
            expected_records.push_back(packet[i]);
          expected_record_sizes.push_back(packet.size());
        end else if (packet[0][31:28] == 4'h2) begin
          foreach (packet[i])
            expected_replies.push_back(packet[i]);
          expected_reply_sizes.push_back(packet.size());
        end else begin
          fail($sformatf("%s line %0d: header 0x%08h", path, line_number, packet[0]));
        end
        packet.delete();
      end
    end
    $fclose(fd);
    if (packet.size() != 0)
      fail($sformatf("%s ends inside a packet", path));
  endtask

  task automatic load_case();
    load_stim($sformatf("tests/cases/%s.stim", test_name));
    load_expect($sformatf("tests/cases/%s.expect", test_name));
    $display("[%0t] %s: %0d frames, %0d command words, %0d records and %0d replies expected", $realtime,
             test_name, stim_frames.size(), stim_commands.size(), expected_record_sizes.size(),
             expected_reply_sizes.size());
  endtask

  task automatic play_case();
    int            idle;
    frame_t        f;
    ready_event_t  r;
    command_word_t c;

    replies_to_queue = 1'b0;
    ready_mode = 0;
    ready_value = 1'b1;
    watchdog_ns = $realtime + (real'(cycle_zero - cycle + stim_end) + 60000.0) * core_period;
    foreach (stim_frames[i]) begin
      f = stim_frames[i];
      f.start += cycle_zero;
      frame_queue.push_back(f);
    end
    foreach (stim_ready[i]) begin
      r = stim_ready[i];
      r.cycle += cycle_zero;
      ready_events.push_back(r);
    end
    foreach (stim_commands[i]) begin
      c = stim_commands[i];
      c.start += cycle_zero;
      command_queue.push_back(c);
    end

    while (cycle < cycle_zero + stim_end)
      @(posedge clk_core);
    ready_events.delete();
    ready_value = 1'b1;
    idle = 0;
    while (idle < IDLE_CYCLES) begin
      @(posedge clk_core);
      idle = out_valid ? 0 : idle + 1;
    end

    if (frame_busy || frame_queue.size() > 0 || command_queue.size() > 0)
      fail("stimulus still running at the end event");
    if (packet_open)
      fail("output stream idle inside a packet");
    if (expected_record_sizes.size() > 0 || expected_reply_sizes.size() > 0)
      fail($sformatf("%0d records and %0d replies never arrived (%0d and %0d matched)",
                     expected_record_sizes.size(), expected_reply_sizes.size(), records_checked,
                     replies_checked));
    $display("[%0t] %s: %0d records and %0d replies matched", $realtime, test_name, records_checked,
             replies_checked);
  endtask

  task automatic run_case();
    longint largest_period;
    load_case();
    initial_reset(300.0, 317.5);
    start_run();
    play_case();

    if (test_name == "workload") begin
      largest_period = 0;
      for (int i = 1; i < frame_starts.size(); i++)
        if (frame_starts[i] - frame_starts[i - 1] > largest_period)
          largest_period = frame_starts[i] - frame_starts[i - 1];
      if (pixel_cycles == 0 || largest_period == 0)
        fail("workload drove fewer than two frames");
      $display("FIGURE pixels_per_cycle %0.3f", 8.0 * FRAME_WORDS * records_checked / real'(pixel_cycles));
      $display("FIGURE frame_cycles %0d", largest_period);
    end
  endtask

  // From here on the sequence checks its own records and replies.
  task automatic leave_case();
    case_mode = 1'b0;
    replies_to_queue = 1'b1;
    records_checked = 0;
    ready_mode = 1;
  endtask

  `include "vdi_tb_sequences.svh"

  // MAIN
  function automatic int name_hash(string name);
    int h;
    h = 17;
    for (int i = 0; i < name.len(); i++)
      h = h * 31 + int'(name[i]);
    return h & 32'h7FFF_FFFF;
  endfunction

  initial begin
    int total_ps;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name);
    void'($value$plusargs("period_ns=%f", core_period));
    total_ps = $rtoi(core_period * 1000.0 + 0.5);
    core_high = real'(total_ps / 2) / 1000.0;
    core_low = real'(total_ps - total_ps / 2) / 1000.0;
    random_state = 32'(seed) * 32'h9E37_79B1 ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h2545_F491;

    case (test_name)
      "workload", "hits", "geometry": begin
        cmd_phase = 3.217;
        cmd_period = 25.0;
      end
      default: begin
        cmd_phase = 3.217 + random_real(0.0, 2.0);
        cmd_period = 25.0 + random_real(-0.025, 0.025);
        cmd_jitter = 0.003;
      end
    endcase
    settings_ready = 1'b1;
    $display("[%0t] test %s, seed %0d, clk_core %0.3f ns, clk_cmd %0.3f ns", $realtime, test_name, seed,
             core_period, cmd_period);

    case (test_name)
      "center": run_center();
      "cut": run_cut();
      "framing": run_framing();
      "resets": run_resets();
      default: run_case();
    endcase
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

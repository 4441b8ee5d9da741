`timescale 1ns/1ps

module command_path_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real RESET_NS = 200.0;

  // TYPES
  typedef struct packed {
    int          id;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    longint      pushed;        // stamp of the last word's acceptance
  } packet_t;

  typedef struct packed {
    bit     command;
    longint asserted;           // stamp
    longint released;           // stamp, or the largest value while asserted
    longint core_edge;          // clk_core edges before the assertion
  } reset_t;

  // PORTS
  logic        clk_cmd = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_cmd_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        core_rst_n;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [15:0] cmd_data = '0;
  logic        exec_write;
  logic        exec_read;
  logic [7:0]  exec_addr;
  logic [31:0] exec_wdata;
  logic        reply_free = 1'b1;

  reset_synchronizer core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  command_interface dut (
    .clk_cmd        (clk_cmd),
    .clk_core       (clk_core),
    .rst_cmd_pin_n  (rst_cmd_n),
    .rst_core_pin_n (rst_core_n),
    .core_rst_n     (core_rst_n),
    .scan_mode      (1'b0),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .exec_write     (exec_write),
    .exec_read      (exec_read),
    .exec_addr      (exec_addr),
    .exec_wdata     (exec_wdata),
    .reply_free     (reply_free)
  );

  // RUN SETTINGS
  int  seed = 1;
  int  reset_count = 300;
  real cmd_period = 25.0;
  real cmd_phase = 3.0;
  bit  running = 1'b0;
  bit  traffic = 1'b0;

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

  function automatic int random_int(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_word() % 32'd1000000) / 1.0e6;
  endfunction

  // FAILURE
  bit failed = 1'b0;

  task automatic fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("[%0t] %s", $realtime, message);
    $finish;
  endtask

  final
    if (failed)
      $display("UNIT FAIL command_path seed %0d", seed);

  // GRAY STEPS
  // Each pointer that crosses between the clocks may change in one bit per
  // edge of its own clock. The write pointer's clear and the read pointer's
  // copy while held are exempt, since the far side is held through both.
  logic [2:0] last_write_pointer = '0;
  logic [2:0] last_read_pointer = '0;
  bit         last_write_clear = 1'b1;
  bit         last_read_hold = 1'b1;
  longint     gray_steps = 0;

  always @(posedge clk_cmd) begin
    if (running && !last_write_clear && $countones(dut.packet_fifo.write_pointer ^ last_write_pointer) > 1)
      fail($sformatf("write pointer stepped from %b to %b", last_write_pointer, dut.packet_fifo.write_pointer));
    if (dut.packet_fifo.write_pointer != last_write_pointer)
      gray_steps++;
    last_write_pointer = dut.packet_fifo.write_pointer;
    last_write_clear = dut.packet_fifo.write_clear;
  end

  always @(posedge clk_core) begin
    if (running && !last_read_hold && $countones(dut.packet_fifo.read_pointer ^ last_read_pointer) > 1)
      fail($sformatf("read pointer stepped from %b to %b", last_read_pointer, dut.packet_fifo.read_pointer));
    if (dut.packet_fifo.read_pointer != last_read_pointer)
      gray_steps++;
    last_read_pointer = dut.packet_fifo.read_pointer;
    last_read_hold = dut.packet_fifo.read_hold;
  end

  // CLOCKS
  longint core_edges = 0;
  longint stamp = 0;            // orders pushes, resets and executions

  initial begin
    wait (running);
    #1.25;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    wait (running);
    #(cmd_phase);
    forever begin
      clk_cmd = 1'b1;
      #(cmd_period / 2.0 + random_real(-0.004, 0.004));
      clk_cmd = 1'b0;
      #(cmd_period / 2.0 + random_real(-0.004, 0.004));
    end
  end

  // STATISTICS
  int packets_offered = 0;
  int writes_pushed = 0;
  int reads_pushed = 0;
  int discarded_packets = 0;
  int partial_dropped = 0;
  int executed = 0;
  int flushed = 0;
  int command_resets = 0;
  int core_resets = 0;
  int overlapping = 0;
  int inside_transfer = 0;

  // HOST
  // Reads use addresses below 0x80 and discarded opcodes the addresses above, so a
  // discarded header that executed would match no packet. Write data carries the id.
  packet_t     pending[$];
  packet_t     packet_now;
  logic [15:0] packet_words[3];
  int          packet_length = 0;
  int          word_index = 0;
  bit          packet_active = 1'b0;
  bit          packet_pushable = 1'b0;
  int          next_id = 1;

  task automatic new_packet();
    int kind;
    int opcode;
    kind = random_int(0, 99);
    packet_now.id = next_id++;
    packet_now.address = 8'(packet_now.id);
    packet_now.data = {16'(packet_now.id), 16'(packet_now.id) ^ 16'hA5C3};
    packet_now.pushed = 0;
    packets_offered++;
    if (kind < 45) begin
      packet_now.write = 1'b1;
      packet_words[0] = {4'h1, 4'h0, packet_now.address};
      packet_words[1] = packet_now.data[31:16];
      packet_words[2] = packet_now.data[15:0];
      packet_length = 3;
      packet_pushable = 1'b1;
    end else if (kind < 80) begin
      packet_now.write = 1'b0;
      packet_now.address = {1'b0, packet_now.address[6:0]};
      packet_now.data = '0;
      packet_words[0] = {4'h2, 4'h0, packet_now.address};
      packet_length = 1;
      packet_pushable = 1'b1;
    end else begin
      do
        opcode = random_int(0, 15);
      while (opcode == 1 || opcode == 2);
      packet_words[0] = {4'(opcode), 4'h0, 1'b1, 7'(packet_now.id)};
      packet_length = 1;
      packet_pushable = 1'b0;
    end
    word_index = 0;
    packet_active = 1'b1;
  endtask

  // Valid drops between words and while idle. A word once offered is held until taken,
  // except that a command reset makes the host drop the packet.
  always @(posedge clk_cmd) begin
    if (rst_cmd_n && cmd_valid && cmd_ready) begin
      word_index++;
      if (word_index == packet_length) begin
        packet_active = 1'b0;
        if (packet_pushable) begin
          packet_now.pushed = ++stamp;
          pending.push_back(packet_now);
          if (packet_now.write)
            writes_pushed++;
          else
            reads_pushed++;
        end else begin
          discarded_packets++;
        end
      end
    end

    if (!rst_cmd_n || !traffic) begin
      cmd_valid <= 1'b0;
    end else if (cmd_valid && !cmd_ready) begin
      // held until taken
    end else begin
      if (!packet_active && random_int(0, 3) != 0)
        new_packet();
      if (packet_active && random_int(0, 9) >= 3) begin
        cmd_valid <= 1'b1;
        cmd_data <= packet_words[word_index];
      end else begin
        cmd_valid <= 1'b0;
        cmd_data <= 16'(random_word());
      end
    end
  end

  // REPLY SLOT
  // Long stretches with the slot taken fill the FIFO, so that resets find packets in it.
  int busy_cycles = 0;

  always @(posedge clk_core) begin
    if (busy_cycles > 0) begin
      busy_cycles--;
      reply_free <= 1'b0;
    end else if (traffic && random_int(0, 99) < 3) begin
      busy_cycles = random_int(1, 300);
      reply_free <= 1'b0;
    end else begin
      reply_free <= 1'b1;
    end
  end

  // RESETS
  reset_t resets[$];
  int     command_reset_index = -1;
  int     core_reset_index = -1;

  always @(negedge rst_cmd_n) begin
    if (running) begin
      if (packet_active && word_index > 0)
        partial_dropped++;
      packet_active = 1'b0;
      cmd_valid = 1'b0;
    end
  end

  task automatic assert_reset(bit command);
    reset_t r;
    if (packet_active && word_index > 0)
      inside_transfer++;
    r.command = command;
    r.asserted = ++stamp;
    r.released = 64'h7FFF_FFFF_FFFF_FFFF;
    r.core_edge = core_edges;
    resets.push_back(r);
    if (command) begin
      command_resets++;
      command_reset_index = resets.size() - 1;
      rst_cmd_n = 1'b0;
    end else begin
      core_resets++;
      core_reset_index = resets.size() - 1;
      rst_core_n = 1'b0;
    end
  endtask

  task automatic release_reset(bit command);
    if (command) begin
      resets[command_reset_index].released = ++stamp;
      rst_cmd_n = 1'b1;
    end else begin
      resets[core_reset_index].released = ++stamp;
      rst_core_n = 1'b1;
    end
  endtask

  function automatic real reset_length();
    return (random_int(0, 2) == 0) ? RESET_NS : random_real(RESET_NS, 900.0);
  endfunction

  // Most resets are aimed inside a transfer: after a word of a packet has been taken, at a
  // random point of the next clk_cmd period.
  task automatic wait_reset_point();
    longint deadline;
    #(random_real(100.0, 2500.0));
    if (random_int(0, 9) < 7) begin
      deadline = core_edges + 2000;
      while (!(packet_active && word_index > 0 && word_index < packet_length) && core_edges < deadline)
        @(posedge clk_cmd);
      #(random_real(0.2, cmd_period - 0.2));
    end
  endtask

  task automatic pulse_one(bit command, real length);
    assert_reset(command);
    #(length);
    release_reset(command);
  endtask

  task automatic random_reset();
    int  kind;
    real first;
    real second;
    real offset;
    bit  command_first;
    kind = random_int(0, 9);
    first = reset_length();
    if (kind < 4) begin
      pulse_one(1'b1, first);
    end else if (kind < 8) begin
      pulse_one(1'b0, first);
    end else begin
      overlapping++;
      command_first = random_int(0, 1) == 1;
      second = reset_length();
      offset = random_real(0.0, first - 1.0);
      fork
        pulse_one(command_first, first);
        begin
          #(offset);
          pulse_one(!command_first, second);
        end
      join
    end
  endtask

  // CHECKER
  // An executed packet must be pushed, not yet executed, and whole. Packets ahead of it in
  // the push order may only be missing if a reset could have flushed them. A command reset
  // stops pops once its synchronizer has seen it (3 clk_core edges with the late stage), and
  // a core reset stops them at once.
  function automatic bit flushable(packet_t p, longint horizon);
    foreach (resets[i]) begin
      if (resets[i].asserted >= horizon)
        continue;
      if (resets[i].command && resets[i].asserted > p.pushed)
        return 1'b1;
      if (!resets[i].command && resets[i].released > p.pushed)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_exec(bit write, logic [7:0] address, logic [31:0] data);
    longint now;
    int     match;
    string  what;
    now = ++stamp;
    what = write ? $sformatf("write 0x%02h 0x%08h", address, data) : $sformatf("read 0x%02h", address);
    match = -1;
    foreach (pending[i])
      if (match < 0 && pending[i].write == write && pending[i].address == address
          && (!write || pending[i].data == data))
        match = i;
    if (match < 0) begin
      fail($sformatf("%s executed, which matches no pushed packet still waiting", what));
      return;
    end

    for (int i = 0; i < match; i++)
      if (!flushable(pending[i], now))
        fail($sformatf("packet %0d skipped without a reset, before %s (packet %0d)", pending[i].id, what,
                       pending[match].id));
    foreach (resets[i]) begin
      if (resets[i].command && resets[i].asserted > pending[match].pushed && core_edges > resets[i].core_edge + 3)
        fail($sformatf("stale packet %0d (%s) executed %0d clk_core edges after a command reset", pending[match].id,
                       what, core_edges - resets[i].core_edge));
      if (!resets[i].command && resets[i].released > pending[match].pushed && resets[i].asserted < now)
        fail($sformatf("packet %0d (%s) pushed before the end of a core reset and executed after its start",
                       pending[match].id, what));
    end

    flushed += match;
    executed++;
    repeat (match + 1)
      void'(pending.pop_front());
  endtask

  always @(posedge clk_core) begin
    core_edges++;
    if (running) begin
      if (exec_write && exec_read)
        fail("exec_write and exec_read together");
      else if (exec_write || exec_read)
        check_exec(exec_write, exec_addr, exec_wdata);
    end
  end

  // MAIN
  initial begin
    longint deadline;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", reset_count));
    random_state = 32'(seed) * 32'h9E37_79B1 ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h2545_F491;
    cmd_phase = random_real(2.0, 6.0);
    cmd_period = 25.0 + random_real(-0.05, 0.05);
    running = 1'b1;
    $display("[%0t] command path, seed %0d, clk_cmd %0.3f ns", $realtime, seed, cmd_period);

    #(RESET_NS + 13.0);
    rst_core_n = 1'b1;
    #(17.0);
    rst_cmd_n = 1'b1;
    #(100.0);
    traffic = 1'b1;

    for (int n = 0; n < reset_count; n++) begin
      wait_reset_point();
      random_reset();
    end

    // drain, then every packet left must have had a reset after its push
    #(3000.0);
    traffic = 1'b0;
    deadline = core_edges + 5000;
    while ((busy_cycles > 0 || cmd_valid || !reply_free) && core_edges < deadline)
      @(posedge clk_core);
    repeat (200)
      @(posedge clk_core);
    foreach (pending[i]) begin
      if (!flushable(pending[i], stamp + 1))
        fail($sformatf("packet %0d (%s 0x%02h) pushed but never executed", pending[i].id,
                       pending[i].write ? "write" : "read", pending[i].address));
      flushed++;
    end
    if (executed < 100 || flushed == 0 || partial_dropped == 0 || gray_steps < 100)
      fail($sformatf("traffic too thin: %0d executed, %0d flushed, %0d partial packets dropped, %0d pointer steps",
                     executed, flushed, partial_dropped, gray_steps));

    $display("[%0t] seed %0d: %0d packets offered, %0d writes and %0d reads pushed, %0d discarded opcodes",
             $realtime, seed, packets_offered, writes_pushed, reads_pushed, discarded_packets);
    $display("[%0t] seed %0d: %0d executed, %0d flushed, %0d partial packets dropped, %0d pointer steps", $realtime,
             seed, executed, flushed, partial_dropped, gray_steps);
    $display("[%0t] seed %0d: %0d command and %0d core resets, %0d overlapping pairs, %0d inside a transfer",
             $realtime, seed, command_resets, core_resets, overlapping, inside_transfer);
    if (!failed)
      $display("UNIT PASS command_path seed %0d", seed);
    $finish;
  end

  initial begin
    #(5.0e7);
    fail("watchdog");
  end

endmodule

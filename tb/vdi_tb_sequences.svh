  // SEQUENCE HELPERS
  localparam logic [31:0] TEST_CENTER  = 32'h01F0_0208;
  localparam logic [31:0] CENTER_SHIFT = 32'h1004_1004;   // both halves decode as a CENTER write header
  localparam int          PASS_RESETS[4] = '{20, 300, 545, 630};   // cycles after the last word

  task automatic step();
    @(posedge clk_core);
    #0.5;
  endtask

  function automatic frame_t bench_frame(longint start, int variant);
    frame_t f;
    f.start = start;
    f.x0 = 470 + 37 * (variant % 5);
    f.y0 = 540 - 23 * (variant % 7);
    f.rad = 150 + 40 * (variant % 4);
    f.a = 200 + 100 * (variant % 3);
    f.b = 2 + variant % 5;
    f.seed = 32'(variant + 11);
    f.mask = 32'h3F;
    f.len = FRAME_WORDS;
    f.badline = -1;
    f.midframe = -1;
    f.stall = 0;
    return f;
  endfunction

  function automatic longint next_frame_start();
    longint start;
    start = cycle + 20;
    if (start < core_ready_cycle)
      start = core_ready_cycle;
    if (start < frame_end + FRAME_GAP)
      start = frame_end + FRAME_GAP;
    return start;
  endfunction

  task automatic wait_frame_done();
    while (frame_busy || frame_queue.size() > 0)
      @(posedge clk_core);
  endtask

  task automatic wait_records_done();
    longint deadline;
    deadline = cycle + 4 * FRAME_PERIOD;
    while (record_expectations.size() > 0 || packet_open) begin
      @(posedge clk_core);
      if (cycle > deadline)
        fail($sformatf("%0d records still missing", record_expectations.size()));
    end
  endtask

  task automatic wait_record_draining(longint after, int words);
    longint deadline;
    deadline = cycle + 3 * FRAME_PERIOD;
    do begin
      step();
      if (cycle > deadline)
        fail("no record was being sent during the next frame");
    end while (!(cycle > after && frame_busy && packet_open && packet_words[0][31:28] == 4'h1
                 && packet_words.size() >= words));
  endtask

  task automatic wait_words_accepted(longint count);
    while (command_words_accepted < count) begin
      @(posedge clk_cmd);
      #0.5;
    end
  endtask

  // Unused register bits are written as ones, since they must read back as zeros.
  task automatic write_test_settings();
    logic [31:0] rings;
    logic [31:0] segments;
    write_register(ADDR_CENTER, TEST_CENTER | ~CENTER_BITS);
    write_register(ADDR_RING_WIDTH, 32'hFFFF_FFFA);
    write_register(ADDR_WINDOW, 32'hFFFF_F001);
    write_register(ADDR_TRACK_RINGS, 32'hFFFF_ECE3);
    write_register(ADDR_TRACK_GAIN, 32'hFF05_FF00);
    write_register(ADDR_TRACK_MIN, 32'hF000_1234);
    for (int m = 0; m < num_masks; m++) begin
      rings = {19'h7FFFF, 5'((3 * m + 9) % 32), 3'b111, 5'(2 * m)};
      segments = {16'hFFFF, 16'hA5C3 ^ 16'(m * 16'h1111)};
      write_register(ADDR_MASK_BASE + 8'(2 * m), rings);
      write_register(ADDR_MASK_BASE + 8'(2 * m + 1), segments);
    end
  endtask

  task automatic reset_then_read_id();
    logic [31:0] value;
    fork
      pulse_reset(1'b1, 1'b0, RESET_NS);
      begin
        #(RESET_NS / 2.0);
        request_read(ADDR_ID);
      end
    join
    ready_mode = 1;
    take_reply(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads 0x%08h after a cut, expected 0x%08h", value, ID_VALUE));
  endtask

  // CUT
  task automatic cut_record(int words, bit stalled, int variant);
    frame_t f;
    longint deadline;
    int     cuts;
    f = bench_frame(next_frame_start(), variant);
    frame_queue.push_back(f);
    deadline = f.start + FRAME_WORDS + 4000;
    do begin
      step();
      if (cycle > deadline)
        fail($sformatf("record never reached %0d words", words));
    end while (!(packet_open && packet_words[0][31:28] == 4'h1 && packet_words.size() == words));
    if (packet_words[0][15:0] != 16'd0)
      fail($sformatf("record header 0x%08h, expected frame 0", packet_words[0]));

    if (stalled) begin
      ready_mode = 2;
      out_ready = 1'b0;
      step();
      if (!out_valid)
        fail($sformatf("no record word waiting after %0d words", words));
    end

    cuts = cut_packets;
    #(random_real(0.1, core_period - 1.0));
    $display("[%0t] core reset after %0d record words", $realtime, words);
    reset_then_read_id();
    if (cut_packets != cuts + 1)
      fail("the cut record was not dropped by the reply's header");
  endtask

  task automatic cut_reply();
    longint deadline;
    int     cuts;
    ready_mode = 2;
    out_ready = 1'b0;
    request_read(ADDR_ID);
    deadline = cycle + 2000;
    do begin
      step();
      if (cycle > deadline)
        fail("reply header never offered");
    end while (!(out_valid && out_first && out_data[31:28] == 4'h2));

    out_ready = 1'b1;
    step();
    out_ready = 1'b0;
    if (!(packet_open && packet_words.size() == 1))
      fail("reply header not taken alone");
    step();
    step();
    if (!out_valid || out_first)
      fail("reply data word not waiting");

    cuts = cut_packets;
    #(random_real(0.1, core_period - 1.0));
    $display("[%0t] core reset after a reply header", $realtime);
    reset_then_read_id();
    if (cut_packets != cuts + 1)
      fail("the cut reply was not dropped by the next header");
  endtask

  // RECORD PENDING
  task automatic wait_cycle(longint target);
    while (cycle < target)
      step();
  endtask

  task automatic wait_record_words(int number, int words);
    longint deadline;
    deadline = cycle + 3 * FRAME_PERIOD;
    do begin
      step();
      if (cycle > deadline)
        fail($sformatf("record of frame %0d never reached %0d words", number, words));
    end while (!(packet_open && packet_words[0][31:28] == 4'h1 && int'(packet_words[0][15:0]) == number
                 && packet_words.size() >= words));
  endtask

  task automatic start_three_frames(int variant, output frame_t frames[3], output int first);
    logic [31:0] count;
    logic [31:0] center;
    wait_records_done();
    ready_mode = 2;
    out_ready = 1'b1;
    read_register(ADDR_FRAME_COUNT, count);
    first = int'(count);
    center = register_shadow[ADDR_CENTER];
    frames[0] = bench_frame(next_frame_start(), variant);
    for (int k = 1; k < 3; k++)
      frames[k] = bench_frame(frames[k - 1].start + FRAME_PERIOD, variant + k);
    for (int k = 0; k < 3; k++)
      frame_queue.push_back(frames[k]);
    expect_record(frames[0], first, center, center, 1'b0);
    expect_record(frames[1], first + 1, center, center, 1'b0);
  endtask

  task automatic finish_three_frames(frame_t last, int first, logic [31:0] dropped, string when);
    wait_frame_done();
    repeat (1000) step();
    if (!out_valid || out_ready)
      fail($sformatf("%s: no record word waiting at the end of the last frame", when));
    out_ready = 1'b1;
    wait_records_done();
    expect_register(ADDR_DROPPED, dropped + 1, {"DROPPED ", when});
    expect_register(ADDR_FRAME_COUNT, 32'(first + 3), {"FRAME_COUNT ", when});
  endtask

  // The second record is loaded while the output still shows the last word of the first one
  // with out_valid low, and out_ready falls after 100 of its words, so it is still pending
  // when the third frame ends.
  task automatic drop_behind_partial_record();
    frame_t      frames[3];
    int          first;
    logic [31:0] dropped;
    string       when;
    when = "after a record stalled in its middle";
    read_register(ADDR_DROPPED, dropped);
    start_three_frames(50, frames, first);
    wait_record_words(first + 1, 100);
    out_ready = 1'b0;
    finish_three_frames(frames[2], first, dropped, when);
  endtask

  // A reply waits at the output while the second record is loaded behind it. Only the two
  // reply words are then taken, so the record is still pending when the third frame ends.
  task automatic drop_behind_reply();
    frame_t      frames[3];
    int          first;
    logic [31:0] dropped;
    logic [31:0] value;
    string       when;
    when = "after a record queued behind a reply";
    read_register(ADDR_DROPPED, dropped);
    start_three_frames(53, frames, first);
    wait_cycle(frames[1].start + FRAME_WORDS + 100);
    out_ready = 1'b0;
    request_read(ADDR_ID);
    wait_cycle(frames[1].start + FRAME_WORDS + 800);
    if (!(out_valid && out_first && out_data[31:28] == 4'h2))
      fail($sformatf("%s: no reply waiting at the output", when));

    out_ready = 1'b1;
    step();
    step();
    out_ready = 1'b0;
    if (!(out_valid && out_first && out_data[31:28] == 4'h1 && int'(out_data[15:0]) == first + 1))
      fail($sformatf("%s: record header not waiting after the reply", when));
    take_reply(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("%s: ID reads 0x%08h", when, value));
    finish_three_frames(frames[2], first, dropped, when);
  endtask

  // Four reads with out_ready low leave two replies in the output buffer, the third in the
  // reply slot and the fourth in the command FIFO. The fourth then executes a fixed number
  // of cycles after out_ready rises, which places it on any chosen cycle near the record load.
  // Returns whether the fourth reply left before the record.
  task automatic reply_against_record(longint offset, output bit reply_first);
    frame_t      f;
    logic [31:0] count;
    logic [31:0] center;
    int          record_index;
    int          replies;
    reply_t      reply;
    wait_records_done();
    ready_mode = 2;
    out_ready = 1'b1;
    read_register(ADDR_FRAME_COUNT, count);
    center = register_shadow[ADDR_CENTER];
    f = bench_frame(next_frame_start(), 60 + int'(offset % 7));
    frame_queue.push_back(f);
    expect_record(f, int'(count), center, center, 1'b0);

    wait_cycle(f.start + 4000);
    out_ready = 1'b0;
    repeat (4)
      request_read(ADDR_ID);
    wait_frame_done();
    header_log.delete();
    wait_cycle(frame_end + offset);
    out_ready = 1'b1;
    wait_records_done();
    repeat (20) step();

    if (reply_queue.size() != 4)
      fail($sformatf("%0d replies to four reads around the record load", reply_queue.size()));
    while (reply_queue.size() > 0) begin
      reply = reply_queue.pop_front();
      if (reply.address != ADDR_ID || reply.value != ID_VALUE)
        fail($sformatf("reply 0x%02h 0x%08h to an ID read", reply.address, reply.value));
    end
    record_index = -1;
    replies = 0;
    reply_first = 1'b0;
    foreach (header_log[i]) begin
      if (header_log[i][31:28] == 4'h1 && record_index < 0)
        record_index = i;
      if (header_log[i][31:28] == 4'h2) begin
        replies++;
        if (replies == 4)
          reply_first = record_index < 0;
      end
    end
    if (header_log.size() != 5 || record_index < 0)
      fail($sformatf("%0d packets around the record load, record at %0d", header_log.size(), record_index));
  endtask

  // The record load lies between 512 and 700 cycles after the last word, so the fourth read
  // is first at 400 and last at 720. Bisection then probes the last offset at which the read
  // still goes first, which is the one where both start in the same cycle.
  task automatic reply_record_search();
    longint early;
    longint late;
    longint middle;
    bit     reply_first;
    early = 400;
    late = 720;
    reply_against_record(early, reply_first);
    if (!reply_first)
      fail($sformatf("record before the reply with out_ready rising %0d cycles after the last word", early));
    reply_against_record(late, reply_first);
    if (reply_first)
      fail($sformatf("reply before the record with out_ready rising %0d cycles after the last word", late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      reply_against_record(middle, reply_first);
      if (reply_first)
        early = middle;
      else
        late = middle;
    end
    $display("[%0t] reply and record: the reply is last to go first with out_ready rising %0d cycles after the last word",
             $realtime, early);
  endtask

  task automatic run_cut();
    frame_t f;
    load_case();
    initial_reset(RESET_NS + 50.0, RESET_NS + 31.0);
    start_run();
    play_case();

    leave_case();
    watchdog_ns = $realtime + 1.5e6;
    pulse_reset(1'b1, 1'b0, RESET_NS);

    // cuts
    cut_record(100, 1'b0, 0);
    cut_record(record_length - 2, 1'b1, 1);
    cut_record(record_length - 1, 1'b1, 2);
    cut_reply();

    // uncut record
    f = bench_frame(next_frame_start(), 3);
    frame_queue.push_back(f);
    expect_record(f, 0, CENTER_RESET, CENTER_RESET, 1'b0);
    wait_records_done();
    expect_register(ADDR_FRAME_COUNT, 32'd1, "FRAME_COUNT");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    if (cut_packets != 4)
      fail($sformatf("%0d packets dropped, expected 4", cut_packets));

    // record pending at packet boundaries
    watchdog_ns = $realtime + 3.0e6;
    drop_behind_partial_record();
    drop_behind_reply();
    reply_record_search();
    $display("[%0t] cut: %0d packets cut and dropped, %0d records checked", $realtime, cut_packets,
             records_checked);
  endtask

  // RESETS
  task automatic expect_counters(logic [31:0] frames, string when);
    expect_register(ADDR_FRAME_COUNT, frames, {"FRAME_COUNT ", when});
    expect_register(ADDR_ABANDONED, 32'd0, {"ABANDONED ", when});
    expect_register(ADDR_IGNORED, 32'd0, {"IGNORED ", when});
    expect_register(ADDR_DROPPED, 32'd0, {"DROPPED ", when});
  endtask

  task automatic reset_during_frame();
    frame_t      f;
    int          remaining;
    logic [31:0] stray;
    f = bench_frame(next_frame_start(), 4);
    frame_queue.push_back(f);
    do
      step();
    while (!(frame_busy && frame_word >= 3000));
    #(random_real(0.1, core_period - 1.0));
    pulse_reset(1'b1, 1'b0, RESET_NS);

    // The word offered at the edge before the release is taken after it, hence the +1.
    remaining = f.len - frame_word + 1;
    wait_frame_done();
    repeat (20) @(posedge clk_core);
    check_configuration("after a core reset during a frame");
    expect_counters(32'd0, "after a core reset during a frame");
    read_register(ADDR_STRAY_WORDS, stray);
    if (int'(stray) > remaining || int'(stray) < remaining - 8)
      fail($sformatf("STRAY_WORDS %0d after a cut frame, %0d words followed the release", stray, remaining));

    f = bench_frame(next_frame_start(), 5);
    frame_queue.push_back(f);
    expect_record(f, 0, CENTER_RESET, CENTER_RESET, 1'b0);
    wait_records_done();
  endtask

  task automatic reset_during_pass();
    frame_t f;
    write_test_settings();
    wait_commands_done();
    f = bench_frame(next_frame_start(), 6);
    frame_queue.push_back(f);
    wait_frame_done();
    repeat (150) @(posedge clk_core);
    #(random_real(0.1, core_period - 1.0));
    pulse_reset(1'b1, 1'b0, RESET_NS);
    check_configuration("after a core reset during a pass");
    expect_counters(32'd0, "after a core reset during a pass");
  endtask

  // The next frame after the reset must fill the banks exactly, wherever the pass was cut.
  task automatic reset_then_clean_frame(int after);
    frame_t f;
    string  when;
    when = $sformatf("after a core reset %0d cycles after the last word", after);
    write_test_settings();
    wait_commands_done();
    f = bench_frame(next_frame_start(), 70 + after % 11);
    frame_queue.push_back(f);
    wait_frame_done();
    repeat (after) @(posedge clk_core);
    #(random_real(0.1, core_period - 1.0));
    pulse_reset(1'b1, 1'b0, RESET_NS);
    check_configuration(when);
    expect_counters(32'd0, when);

    f = bench_frame(next_frame_start(), 80 + after % 13);
    frame_queue.push_back(f);
    expect_record(f, 0, CENTER_RESET, CENTER_RESET, 1'b0);
    wait_records_done();
  endtask

  // Frame 1 is in progress and frame 0's record is being sent when a CENTER write is cut
  // after two words. The write offered across the release lands in frame 1, so its update
  // is discarded, and frame 2 is dark, so its tracker holds.
  task automatic command_reset_during_transfer();
    frame_t      f0;
    frame_t      f1;
    frame_t      f2;
    logic [31:0] center;
    center = 32'h0123_0321;
    write_test_settings();
    wait_commands_done();
    f0 = bench_frame(next_frame_start(), 7);
    f1 = bench_frame(f0.start + FRAME_PERIOD, 8);
    frame_queue.push_back(f0);
    frame_queue.push_back(f1);
    expect_record(f0, 0, TEST_CENTER, TEST_CENTER, 1'b0);
    expect_record(f1, 1, TEST_CENTER, center, 1'b1);
    wait_record_draining(f1.start, 20);

    write_register(ADDR_CENTER, CENTER_SHIFT);
    wait_words_accepted(command_words_accepted + 2);
    #(random_real(0.2, cmd_period - 3.0));
    fork
      pulse_reset(1'b0, 1'b1, RESET_NS);
      begin
        #(RESET_NS / 2.0);
        write_register(ADDR_CENTER, center);
      end
    join
    wait_commands_done();
    check_configuration("after a command reset during a transfer");
    if (!frame_busy || cycle >= f1.start + FRAME_WORDS)
      fail("frame 1 ended before the command reset checks");

    f2 = bench_frame(f1.start + FRAME_PERIOD, 9);
    f2.a = 0;
    f2.b = 0;
    f2.mask = 0;
    frame_queue.push_back(f2);
    expect_record(f2, 2, center, center, 1'b0);
    wait_records_done();
  endtask

  // Word 0 of a short frame is sampled at the given clk_core edge after the release of
  // rst_core_n, and a CENTER write is offered from inside the reset on.
  task automatic frame_marker_after_reset(int edge_number);
    frame_t      marker;
    frame_t      f;
    logic [31:0] center;
    logic [31:0] frames;
    logic [31:0] ignored;
    realtime     release_time;
    center = {6'd0, 10'(300 + 40 * edge_number), 6'd0, 10'(700 - 30 * edge_number)};
    wait_records_done();
    write_register(ADDR_TRACK_MIN, 32'h0000_0777);
    wait_commands_done();

    @(posedge clk_core);
    #(random_real(1.0, core_period - 1.0));
    release_time = $realtime + RESET_NS;
    fork
      pulse_reset(1'b1, 1'b0, RESET_NS);
      begin
        #(RESET_NS / 2.0);
        write_register(ADDR_CENTER, center);
      end
      begin
        @(negedge clk_core);
        while ($realtime + core_low + core_period < release_time)
          @(negedge clk_core);
        marker = bench_frame(cycle + edge_number - 1, 10 + edge_number);
        marker.len = 256;
        frame_queue.push_back(marker);
      end
    join

    wait_frame_done();
    read_register(ADDR_FRAME_COUNT, frames);
    read_register(ADDR_IGNORED, ignored);
    $display("[%0t] frame marker at edge %0d after the release: FRAME_COUNT %0d, IGNORED %0d", $realtime,
             edge_number, frames, ignored);
    if (frames != ignored || frames > 1)
      fail($sformatf("FRAME_COUNT %0d and IGNORED %0d after a marker during the clear", frames, ignored));
    expect_register(ADDR_ABANDONED, 32'd0, "ABANDONED");
    if (cycle >= core_ready_cycle - 20)
      fail("counter reads ran past the end of the clear");

    f = bench_frame(core_ready_cycle, 20 + edge_number);
    frame_queue.push_back(f);
    expect_record(f, int'(frames), center, center, 1'b0);
    check_configuration($sformatf("after a core reset with a marker at edge %0d", edge_number));
    wait_records_done();
  endtask

  task automatic both_resets_in_traffic();
    frame_t      f0;
    frame_t      f1;
    frame_t      f;
    logic [31:0] center;
    logic [31:0] frames;
    int          cuts;
    center = 32'h0077_0111;
    wait_records_done();
    write_test_settings();
    wait_commands_done();
    read_register(ADDR_FRAME_COUNT, frames);
    f0 = bench_frame(next_frame_start(), 30);
    f1 = bench_frame(f0.start + FRAME_PERIOD, 31);
    frame_queue.push_back(f0);
    frame_queue.push_back(f1);
    expect_record(f0, int'(frames), TEST_CENTER, TEST_CENTER, 1'b0);
    wait_record_draining(f1.start, 20);

    write_register(ADDR_CENTER, CENTER_SHIFT);
    wait_words_accepted(command_words_accepted + 2);
    #(random_real(0.2, cmd_period - 3.0));
    cuts = cut_packets;
    fork
      pulse_reset(1'b1, 1'b1, RESET_NS);
      begin
        #(RESET_NS / 2.0);
        write_register(ADDR_CENTER, center);
      end
    join
    wait_commands_done();
    check_configuration("after both resets");
    expect_counters(32'd0, "after both resets");
    if (cut_packets != cuts + 1)
      fail("the record cut by both resets was not dropped");

    wait_frame_done();
    f = bench_frame(next_frame_start(), 32);
    frame_queue.push_back(f);
    expect_record(f, 0, center, center, 1'b0);
    wait_records_done();
  endtask

  // Three reads with out_ready low fill the output buffer (two replies) and the reply
  // slot, so the three writes pushed behind them wait in the command FIFO until the reset
  // flushes them. The shadow is left alone because none of the writes may ever land.
  task automatic queued_packets_flushed(bit core);
    longint deadline;
    string  when;
    when = core ? "core reset with packets queued" : "command reset with packets queued";
    wait_records_done();
    ready_mode = 2;
    out_ready = 1'b0;
    request_read(ADDR_ID);
    request_read(ADDR_ID);
    request_read(ADDR_ID);
    push_command({4'h1, 4'h0, ADDR_TRACK_MIN}, 0);
    push_command(16'h0000, 0);
    push_command(16'h0BAD, 0);
    push_command({4'h1, 4'h0, ADDR_RING_WIDTH}, 0);
    push_command(16'h0000, 0);
    push_command(16'h0005, 0);
    push_command({4'h1, 4'h0, ADDR_WINDOW}, 0);
    push_command(16'h0000, 0);
    push_command(16'h0077, 0);
    deadline = cycle + 2000;
    while (command_queue.size() > 0 || cmd_valid) begin
      @(posedge clk_cmd);
      if (cycle > deadline)
        fail($sformatf("%s: command FIFO stopped taking packets", when));
    end
    repeat (60) @(posedge clk_core);
    #(random_real(0.1, core_period - 1.0));
    pulse_reset(core, !core, RESET_NS);
    ready_mode = 1;

    if (!core) begin
      repeat (400) @(posedge clk_core);
      if (reply_queue.size() != 3)
        fail($sformatf("%s: %0d replies to three reads", when, reply_queue.size()));
      foreach (reply_queue[i])
        if (reply_queue[i].address != ADDR_ID || reply_queue[i].value != ID_VALUE)
          fail($sformatf("%s: reply 0x%02h 0x%08h", when, reply_queue[i].address, reply_queue[i].value));
      reply_queue.delete();
    end
    check_configuration(when);
  endtask

  // One reset per step, at a random point in the step-th cycle of the chosen clock after
  // a CENTER write header is offered. Steps are logged as o (old value), n (written) or
  // r (reset value). The first and last steps must fall outside the transfer, which shows
  // that the sweep spans it. The extra ID reads move the FIFO pointers to a different
  // position at every step.
  task automatic transfer_reset_sweep(bit core, bit core_clock, int steps);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] check;
    string       where;
    string       outcomes;
    string       sweep;
    sweep = $sformatf("%s reset over %s cycles", core ? "core" : "command", core_clock ? "clk_core" : "clk_cmd");
    outcomes = "";
    for (int index = 0; index < steps; index++) begin
      where = $sformatf("%s reset in %s cycle %0d of a write", core ? "core" : "command",
                        core_clock ? "clk_core" : "clk_cmd", index);
      if (core || index == 0)
        write_test_settings();
      write_register(ADDR_CENTER, {6'd0, 10'(100 + index), 6'd0, 10'(900 - index)});
      repeat (index % 8)
        expect_register(ADDR_ID, ID_VALUE, "ID");
      wait_commands_done();
      previous = core ? CENTER_RESET : register_shadow[ADDR_CENTER];

      @(negedge clk_cmd);
      write_register(ADDR_CENTER, CENTER_SHIFT);
      @(posedge clk_cmd);
      if (core_clock)
        repeat (index) @(posedge clk_core);
      else
        repeat (index) @(posedge clk_cmd);
      #(random_real(0.2, (core_clock ? core_period : cmd_period) - 0.2));
      pulse_reset(core, !core, RESET_NS);

      read_register(ADDR_CENTER, value);
      if (value == (CENTER_SHIFT & CENTER_BITS))
        outcomes = {outcomes, "n"};
      else if (value == previous)
        outcomes = {outcomes, core ? "r" : "o"};
      else
        fail($sformatf("%s: CENTER reads 0x%08h, expected 0x%08h or 0x%08h", where, value, previous,
                       CENTER_SHIFT & CENTER_BITS));
      check = {6'd0, 10'(500 + 7 * index), 6'd0, 10'(200 + 3 * index)};
      write_register(ADDR_CENTER, check);
      check_configuration(where);
    end

    $display("[%0t] %s: %s", $realtime, sweep, outcomes);
    if (outcomes[0] != (core ? "n" : "o") || outcomes[steps - 1] != (core ? "r" : "n"))
      fail($sformatf("%s does not span the whole write transfer: %s", sweep, outcomes));
  endtask

  // SCAN CAPTURE
  // scan_mode only changes while both resets are held.
  task automatic change_scan_mode(bit value);
    wait_records_done();
    wait_commands_done();
    @(negedge clk_core);
    #(random_real(0.5, core_period / 2.0 - 0.5));
    fork
      pulse_reset(1'b1, 1'b1, RESET_NS);
      begin
        #(RESET_NS / 2.0);
        scan_mode = value;
      end
    join
  endtask

  task automatic expect_status(logic [31:0] value, string when);
    expect_register(ADDR_STATUS, value, {"STATUS ", when});
  endtask

  // With scan_mode high and scan_en low the resets come straight from their pins and the
  // SRAM enables are held off. No frame is driven, because nothing would be binned.
  task automatic scan_capture();
    logic [31:0] value;
    longint      deadline;
    string       when;
    when = "in scan capture";
    change_scan_mode(1'b1);
    ready_mode = 1;
    expect_status(32'h0000_0001, "during the clear in scan capture");
    expect_register(ADDR_ID, ID_VALUE, {"ID ", when});
    expect_register(ADDR_PARAMS, {4'd0, 12'(record_length), 4'd0, 4'd8, 3'd0, 5'(num_masks)}, {"PARAMS ", when});
    check_configuration({"reset values ", when});
    expect_counters(32'd0, when);
    wait_cycle(core_ready_cycle);
    expect_status(32'd0, {"after the clear ", when});
    write_test_settings();
    wait_commands_done();
    check_configuration({"settings ", when});

    // command reset in the middle of a CENTER write
    push_command({4'h1, 4'h0, ADDR_CENTER}, 0);
    push_command(CENTER_SHIFT[31:16], 0);
    push_command(CENTER_SHIFT[15:0], 0);
    wait_words_accepted(command_words_accepted + 2);
    #(random_real(0.2, cmd_period - 3.0));
    fork
      pulse_reset(1'b0, 1'b1, RESET_NS);
      begin
        #0.01;
        if (cmd_ready)
          fail($sformatf("cmd_ready high right after rst_cmd_n was asserted %s", when));
      end
    join
    deadline = cycle + 100;
    while (!cmd_ready) begin
      step();
      if (cycle > deadline)
        fail($sformatf("cmd_ready still low 100 cycles after rst_cmd_n was released %s", when));
    end
    check_configuration({"after a command reset ", when});
    expect_status(32'h0000_0010, {"after a command reset ", when});

    // core reset with a reply waiting at the output
    ready_mode = 2;
    out_ready = 1'b0;
    request_read(ADDR_FRAME_COUNT);
    deadline = cycle + 2000;
    while (!out_valid) begin
      step();
      if (cycle > deadline)
        fail($sformatf("reply never offered %s", when));
    end
    #(random_real(0.1, core_period - 1.0));
    pulse_reset(1'b1, 1'b0, RESET_NS);
    out_ready = 1'b1;
    ready_mode = 1;
    expect_status(32'h0000_0001, {"during the clear after a core reset ", when});
    check_configuration({"after a core reset ", when});
    read_register(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads 0x%08h after a core reset %s", value, when));
    wait_cycle(core_ready_cycle);

    change_scan_mode(1'b0);
  endtask

  task automatic run_resets();
    frame_t      f;
    logic [31:0] frames;
    load_case();

    // random start, checked during the clear so that the case starts on time
    pixel_garbage = 1'b1;
    command_garbage = 1'b1;
    ready_mode = 1;
    initial_reset(RESET_NS, RESET_NS);
    ready_mode = 0;
    start_run();
    replies_to_queue = 1'b1;
    check_configuration("after the first reset");
    expect_counters(32'd0, "after the first reset");
    if (cycle >= cycle_zero - 10)
      fail("reset value reads did not finish within the clear after reset");
    play_case();

    leave_case();
    watchdog_ns = $realtime + 3.5e6;

    // writes that must be ignored
    write_register(ADDR_ID, 32'h1234_5678);
    write_register(ADDR_PARAMS, 32'hFFFF_FFFF);
    write_register(ADDR_FRAME_COUNT, 32'h0000_0055);
    write_register(8'h07, 32'hFFFF_FFFF);
    write_register(8'h40, 32'hFFFF_FFFF);
    write_test_settings();
    wait_commands_done();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_PARAMS, {4'd0, 12'(record_length), 4'd0, 4'd8, 3'd0, 5'(num_masks)}, "PARAMS");
    expect_register(8'h07, 32'd0, "unmapped 0x07");
    expect_register(8'h40, 32'd0, "unmapped 0x40");
    if (num_masks < 16)
      expect_register(ADDR_MASK_BASE + 8'(2 * num_masks), 32'd0, "mask register above NUM_MASKS");
    check_configuration("after configuration");

    // resets in traffic
    command_gaps = 1'b1;
    reset_during_frame();
    reset_during_pass();
    command_reset_during_transfer();
    for (int edge_number = 1; edge_number <= 4; edge_number++)
      frame_marker_after_reset(edge_number);
    both_resets_in_traffic();

    // resets in every cycle of a write
    command_gaps = 1'b0;
    transfer_reset_sweep(1'b0, 1'b0, 9);
    transfer_reset_sweep(1'b0, 1'b1, 26);
    transfer_reset_sweep(1'b1, 1'b0, 9);
    transfer_reset_sweep(1'b1, 1'b1, 26);

    // clean frame at the end
    write_test_settings();
    wait_commands_done();
    read_register(ADDR_FRAME_COUNT, frames);
    f = bench_frame(next_frame_start(), 40);
    frame_queue.push_back(f);
    expect_record(f, int'(frames), TEST_CENTER, TEST_CENTER, 1'b0);
    wait_records_done();

    // queued packets
    queued_packets_flushed(1'b0);
    queued_packets_flushed(1'b1);

    // resets in every stage of a pass
    watchdog_ns = $realtime + 2.0e6;
    foreach (PASS_RESETS[i])
      reset_then_clean_frame(PASS_RESETS[i]);

    // scan capture, then a clean frame in function mode
    scan_capture();
    f = bench_frame(next_frame_start(), 41);
    frame_queue.push_back(f);
    expect_record(f, 0, CENTER_RESET, CENTER_RESET, 1'b0);
    wait_records_done();
    $display("[%0t] resets: %0d records checked, %0d cut packets dropped", $realtime, records_checked,
             cut_packets);
  endtask

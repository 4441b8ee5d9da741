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

  // READY TIME
  localparam int READY_EARLIEST = 550;
  localparam int READY_LATEST   = 700;

  // A normal frame, then a two-word marker frame whose word 0 is sampled the given number of
  // edges after the normal frame's last word. Word 1 carries a misplaced line marker, so a
  // taken marker frame is abandoned at once and an ignored one leaves only IGNORED behind.
  task automatic ready_trial(int offset, output bit taken);
    frame_t      f;
    frame_t      marker;
    logic [31:0] center;
    logic [31:0] frames_before;
    logic [31:0] ignored_before;
    logic [31:0] abandoned_before;
    logic [31:0] frames;
    logic [31:0] ignored;
    logic [31:0] abandoned;
    longint      achieved;
    string       when;
    when = $sformatf("frame marker %0d cycles after the last word", offset);
    wait_records_done();
    read_register(ADDR_FRAME_COUNT, frames_before);
    read_register(ADDR_IGNORED, ignored_before);
    read_register(ADDR_ABANDONED, abandoned_before);
    center = register_shadow[ADDR_CENTER];

    f = bench_frame(next_frame_start(), 90 + offset % 9);
    marker = bench_frame(f.start + FRAME_WORDS - 1 + offset, 99);
    marker.len = 2;
    marker.badline = 1;
    frame_queue.push_back(f);
    frame_queue.push_back(marker);
    expect_record(f, int'(frames_before), center, center, 1'b0);
    wait_frame_done();
    achieved = frame_starts[frame_starts.size() - 1] - (frame_starts[frame_starts.size() - 2] + FRAME_WORDS - 1);
    if (achieved != offset)
      fail($sformatf("%s: the marker was driven %0d cycles after the last word", when, achieved));

    repeat (10) step();
    read_register(ADDR_FRAME_COUNT, frames);
    read_register(ADDR_IGNORED, ignored);
    read_register(ADDR_ABANDONED, abandoned);
    if (frames != frames_before + 2)
      fail($sformatf("%s: FRAME_COUNT went from %0d to %0d, expected two more", when, frames_before, frames));
    taken = ignored == ignored_before;
    if (taken && abandoned != abandoned_before + 1)
      fail($sformatf("%s: not ignored (IGNORED %0d) but ABANDONED went from %0d to %0d", when, ignored,
                     abandoned_before, abandoned));
    if (!taken && (ignored != ignored_before + 1 || abandoned != abandoned_before))
      fail($sformatf("%s: IGNORED went from %0d to %0d and ABANDONED from %0d to %0d", when, ignored_before,
                     ignored, abandoned_before, abandoned));
    if (taken)
      $display("[%0t] %s: taken", $realtime, when);
    else
      $display("[%0t] %s: ignored", $realtime, when);
    wait_records_done();
  endtask

  // The block must ignore a marker at the earliest offset and take one at the latest. Since
  // it stays ready once it is ready, bisection then finds the first offset that is taken.
  task automatic ready_search();
    int early;
    int late;
    int middle;
    bit taken;
    early = READY_EARLIEST;
    late = READY_LATEST;
    ready_trial(late, taken);
    if (!taken)
      fail($sformatf("frame marker %0d cycles after a normal frame's last word was ignored", late));
    ready_trial(early, taken);
    if (taken)
      fail($sformatf("frame marker %0d cycles after a normal frame's last word was taken", early));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      ready_trial(middle, taken);
      if (taken)
        late = middle;
      else
        early = middle;
    end
    $display("[%0t] ready time: a frame marker %0d cycles after the last word is ignored, one %0d cycles after it is taken",
             $realtime, early, late);
    $display("FIGURE ready_cycles %0d", late);
  endtask

  task automatic run_framing();
    run_case();
    leave_case();
    watchdog_ns = $realtime + 1.5e6;
    ready_search();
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

  // CENTER SWEEP
  localparam int          SWEEP_GAP   = 900;
  localparam int          FAR_GAP     = 2400;
  localparam int          SWEEP_LEAD  = 150;
  localparam logic [31:0] SWEEP_RINGS = 32'h0000_1801;   // rings 1 to 24
  localparam logic [31:0] SWEEP_GAIN  = 32'h0006_0030;   // G 48, M 6

  typedef enum int {
    PLAIN,
    AT_WORD0,
    AT_UPDATE
  } sweep_kind_t;

  typedef enum int {
    USED_BY_FRAME,
    DISCARDED,
    AFTER_UPDATE,
    HOST_IN_WORD1,
    OUTCOMES
  } outcome_t;

  typedef struct packed {
    int          group;         // 0 word 0, 1 far from both, 2 update
    int          frame;
    int          kind;
    int          offset;        // achieved, in clk_core edges
    logic [31:0] host;
  } sweep_trial_t;

  sweep_trial_t sweep_trials[$];
  longint       sweep_last_start = 0;
  int           sweep_frames = 0;
  bit           readback_due = 1'b0;
  int           readback_frames[$];
  logic [31:0]  readbacks[int];
  logic [31:0]  update_hosts[int];    // host value written near the update of that frame
  logic [31:0]  logged_word1[int];
  logic [31:0]  logged_center[int];
  logic [31:0]  logged_tracker[int];  // word 1 that a kept update gives

  // The tracker is modelled from the record's own bins, because the gain is not zero here.
  function automatic logic [31:0] tracker_word(logic [31:0] center);
    longint bin;
    longint total;
    longint sum_x;
    longint sum_y;
    longint step_x;
    longint step_y;
    longint x;
    longint y;
    longint gain;
    longint limit;
    int     ring;
    int     segment;
    bit     held;
    gain = longint'(register_shadow[ADDR_TRACK_GAIN][7:0]);
    limit = longint'(register_shadow[ADDR_TRACK_GAIN][23:16]);
    total = 0;
    sum_x = 0;
    sum_y = 0;
    for (int b = 0; b < 512; b++) begin
      ring = b / 16;
      segment = b % 16;
      if (ring < int'(register_shadow[ADDR_TRACK_RINGS][4:0]) || ring > int'(register_shadow[ADDR_TRACK_RINGS][12:8]))
        continue;
      bin = longint'(packet_words[4 + 2 * num_masks + b]);
      total += bin;
      sum_x += (segment < 4 || segment >= 12) ? bin : -bin;
      sum_y += (segment < 8) ? bin : -bin;
    end
    held = total == 0 || total < longint'(register_shadow[ADDR_TRACK_MIN][27:0]);
    x = longint'(center[9:0]);
    y = longint'(center[25:16]);
    if (!held) begin
      step_x = (gain * (sum_x < 0 ? -sum_x : sum_x)) / total;
      step_y = (gain * (sum_y < 0 ? -sum_y : sum_y)) / total;
      step_x = (step_x > limit) ? limit : step_x;
      step_y = (step_y > limit) ? limit : step_y;
      x += (sum_x < 0) ? -step_x : step_x;
      y -= (sum_y < 0) ? -step_y : step_y;
      x = (x < 0) ? 0 : (x > 1023) ? 1023 : x;
      y = (y < 0) ? 0 : (y > 1023) ? 1023 : y;
    end
    return {register_shadow[ADDR_WINDOW][11:0] == 12'd0, held, 4'd0, 10'(y), 6'd0, 10'(x)};
  endfunction

  task automatic log_record();
    int number;
    number = int'(packet_words[0][15:0]);
    logged_word1[number] = packet_words[1];
    logged_center[number] = packet_words[2];
    logged_tracker[number] = tracker_word(packet_words[2]);
  endtask

  // EDGE PREDICTION
  // Core edges are exact. Command edges are predicted from the mean period measured so
  // far, and their jitter can still move a prediction by one count, so every trial records
  // the offset it achieved. Times are rounded with $floor because a cast to longint rounds
  // a half up, which made the core period 8334 ps.
  function automatic longint count_at(longint time_ps);
    longint period_ps;
    period_ps = longint'($floor((core_high + core_low) * 1000.0 + 0.5));
    return core_edge_count + (time_ps - core_edge_ps) / period_ps;
  endfunction

  function automatic longint cmd_edge_count(int number);
    real period_ps;
    period_ps = real'(cmd_edge_ps - cmd_first_ps) / real'(cmd_edges - 1);
    return count_at(cmd_edge_ps + longint'($floor(real'(number) * period_ps + 0.5)));
  endfunction

  function automatic int first_edge_from(longint target, int number);
    while (cmd_edge_count(number) < target)
      number++;
    return number;
  endfunction

  function automatic int nearest_edge(longint target);
    int     best;
    longint count;
    longint distance;
    longint best_distance;
    best = 5;
    best_distance = 64'h7FFF_FFFF;
    for (int number = 5; cmd_edge_count(number - 1) <= target + 4; number++) begin
      count = cmd_edge_count(number);
      distance = (count > target) ? count - target : target - count;
      if (distance < best_distance) begin
        best = number;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // The header is offered at edge number - 3, so the last data word is taken at edge number.
  task automatic push_sweep_write(logic [31:0] host, int number, output longint last_word);
    longint start;
    if (command_queue.size() > 0 || cmd_valid)
      fail("command stream busy when a sweep write is placed");
    start = cmd_edge_count(number - 3) - 1;
    push_command({4'h1, 4'h0, ADDR_CENTER}, start);
    push_command(host[31:16], start);
    push_command(host[15:0], start);
    last_word = command_words_accepted + 3;
  endtask

  // TRIALS
  function automatic frame_t sweep_frame_data(int number);
    frame_t f;
    f = bench_frame(0, number);
    f.x0 = 520;
    f.y0 = 500;
    f.rad = 220;
    f.a = 300;
    f.b = 2;
    f.mask = 0;
    return f;
  endfunction

  // Host values alternate between two regions far from the disc and from each other, so a
  // trial's value never equals the center that it replaces.
  function automatic logic [31:0] sweep_host(int trial);
    int x;
    int y;
    x = (trial % 2 == 0) ? 300 + (trial * 7) % 16 : 724 + (trial * 5) % 16;
    y = (trial % 4 < 2) ? 700 + (trial * 3) % 16 : 320 + (trial * 11) % 16;
    return {6'd0, 10'(y), 6'd0, 10'(x)};
  endfunction

  task automatic collect_readbacks();
    reply_t reply;
    while (readback_frames.size() > 0 && reply_queue.size() > 0) begin
      reply = reply_queue.pop_front();
      if (reply.address != ADDR_CENTER)
        fail($sformatf("reply for 0x%02h during the center sweep", reply.address));
      readbacks[readback_frames.pop_front()] = reply.value;
    end
  endtask

  // Drives the next frame. With a write, its last command word is taken at the given offset
  // in clk_core edges from the edge that puts word 0 (AT_WORD0) or word 8191 (AT_UPDATE) on
  // the pins. The frame start is chosen to match a predicted clk_cmd edge. CENTER is read
  // 100 cycles into the frame after a trial.
  task automatic sweep_frame(sweep_kind_t kind, int offset, int gap, int group);
    frame_t       f;
    sweep_trial_t trial;
    longint       earliest;
    longint       reference;
    longint       lead;
    longint       target;
    longint       last_word;
    int           number;
    bit           placed;

    reference = (kind == AT_UPDATE) ? FRAME_WORDS : 1;
    lead = (kind == AT_WORD0 && offset < 0) ? SWEEP_LEAD - offset : SWEEP_LEAD;
    earliest = sweep_last_start + FRAME_WORDS - 1 + gap;
    wait_cycle(earliest - lead);
    if (earliest < cycle + lead)
      earliest = cycle + lead;

    f = sweep_frame_data(sweep_frames);
    f.start = earliest;
    if (kind != PLAIN) begin
      number = first_edge_from(earliest + reference + offset, 6);
      target = cmd_edge_count(number);
      f.start = target - reference - offset;
    end
    frame_queue.push_back(f);
    sweep_last_start = f.start;

    placed = 1'b0;
    if (kind != PLAIN && cmd_edge_count(number - 3) < f.start + 100) begin
      push_sweep_write(sweep_host(sweep_trials.size()), number, last_word);
      placed = 1'b1;
    end
    if (readback_due) begin
      push_command({4'h2, 4'h0, ADDR_CENTER}, f.start + 100);
      readback_frames.push_back(sweep_frames);
      readback_due = 1'b0;
    end
    if (kind != PLAIN && !placed) begin
      wait_cycle(target - 150);
      number = nearest_edge(target);
      push_sweep_write(sweep_host(sweep_trials.size()), number, last_word);
    end

    if (kind != PLAIN) begin
      while (command_words_accepted < last_word)
        step();
      trial.group = group;
      trial.frame = sweep_frames;
      trial.kind = int'(kind);
      trial.offset = int'(command_accept_cycles[last_word] - (f.start + reference));
      trial.host = sweep_host(sweep_trials.size());
      if (kind == AT_UPDATE)
        update_hosts[sweep_frames] = trial.host;
      sweep_trials.push_back(trial);
      readback_due = 1'b1;
    end
    sweep_frames++;
    collect_readbacks();
  endtask

  task automatic wait_sweep_done();
    longint deadline;
    deadline = cycle + 3 * FRAME_PERIOD;
    while (!logged_word1.exists(sweep_frames - 1) || readback_frames.size() > 0 || packet_open) begin
      step();
      collect_readbacks();
      if (cycle > deadline) begin
        fail($sformatf("center sweep: record of frame %0d or %0d CENTER reads missing", sweep_frames - 1,
                       readback_frames.size()));
        return;
      end
    end
  endtask

  // The host value must never be lost. Either frame N was binned with it (and the tracker
  // then moved on from it), or frame N kept the old center and frame N+1 is binned with the
  // host value, because the update was discarded or came before the write.
  task automatic check_sweep_trial(sweep_trial_t trial, output outcome_t outcome);
    int          n;
    logic [31:0] host;
    logic [31:0] old;
    logic [31:0] word1;
    logic [31:0] kept;
    logic [31:0] discarded;
    string       name;
    n = trial.frame;
    host = trial.host & CENTER_BITS;
    name = $sformatf("center sweep, frame %0d, %s offset %0d", n, trial.kind == int'(AT_UPDATE) ? "update" : "word 0",
                     trial.offset);
    outcome = OUTCOMES;
    if (!logged_word1.exists(n) || !logged_word1.exists(n + 1) || !logged_word1.exists(n - 1)
        || !readbacks.exists(n + 1)) begin
      fail($sformatf("%s: records of frames %0d to %0d or the CENTER read missing", name, n - 1, n + 1));
      return;
    end
    old = update_hosts.exists(n - 1) ? update_hosts[n - 1] & CENTER_BITS : logged_word1[n - 1] & CENTER_BITS;
    word1 = logged_word1[n];
    kept = logged_tracker[n];
    discarded = (kept & 32'hC000_0000) | 32'h2000_0000 | host;
    if ((kept & CENTER_BITS) == logged_center[n])
      fail($sformatf("%s: the tracker did not move the center 0x%08h", name, logged_center[n]));
    if (readbacks[n + 1] != logged_center[n + 1])
      fail($sformatf("%s: CENTER read 0x%08h in frame %0d, which is binned with 0x%08h", name, readbacks[n + 1],
                     n + 1, logged_center[n + 1]));

    if (logged_center[n] == host) begin
      outcome = USED_BY_FRAME;
      if (word1 != kept)
        fail($sformatf("%s: binned with the host value, word 1 is 0x%08h, expected 0x%08h", name, word1, kept));
      if (logged_center[n + 1] != (kept & CENTER_BITS))
        fail($sformatf("%s: frame %0d binned with 0x%08h, expected the update 0x%08h", name, n + 1,
                       logged_center[n + 1], kept & CENTER_BITS));
      return;
    end

    if (logged_center[n] != old) begin
      fail($sformatf("%s: frame center 0x%08h, neither the old 0x%08h nor the host value 0x%08h", name,
                     logged_center[n], old, host));
      return;
    end
    if (word1 == discarded)
      outcome = DISCARDED;
    else if (word1 == kept && readbacks[n + 1] == host)
      outcome = AFTER_UPDATE;
    else if (word1 == ((kept & 32'hC000_0000) | host) && readbacks[n + 1] == host)
      outcome = HOST_IN_WORD1;
    else
      fail($sformatf("%s: old center kept, word 1 is 0x%08h (update 0x%08h), CENTER reads 0x%08h, host value 0x%08h",
                     name, word1, kept, readbacks[n + 1], host));
    if (logged_center[n + 1] != host)
      fail($sformatf("%s: host value 0x%08h lost, frame %0d binned with 0x%08h", name, host, n + 1,
                     logged_center[n + 1]));
  endtask

  function automatic string outcome_letter(outcome_t outcome);
    case (outcome)
      USED_BY_FRAME: return "N";
      DISCARDED: return "D";
      AFTER_UPDATE: return "A";
      HOST_IN_WORD1: return "H";
      default: return "?";
    endcase
  endfunction

  // Prints offset:outcome for a group and returns the count of each outcome.
  task automatic report_group(int group, string title, output int counts[OUTCOMES]);
    outcome_t outcome;
    string    line;
    for (int k = 0; k < OUTCOMES; k++)
      counts[k] = 0;
    line = "";
    foreach (sweep_trials[i]) begin
      if (sweep_trials[i].group != group)
        continue;
      check_sweep_trial(sweep_trials[i], outcome);
      if (outcome != OUTCOMES)
        counts[outcome]++;
      line = {line, $sformatf(" %0d:%s", sweep_trials[i].offset, outcome_letter(outcome))};
    end
    $display("[%0t] %s:%s", $realtime, title, line);
    $display("[%0t] %s: %0d used by frame N, %0d used from frame N+1 (%0d update discarded, %0d written after the update, %0d written after the update with the host value in word 1)",
             $realtime, title, counts[USED_BY_FRAME], counts[DISCARDED] + counts[AFTER_UPDATE] + counts[HOST_IN_WORD1],
             counts[DISCARDED], counts[AFTER_UPDATE], counts[HOST_IN_WORD1]);
  endtask

  function automatic bit offsets_reached(int group, int first, int last, output int missing);
    bit seen;
    for (int offset = first; offset <= last; offset++) begin
      seen = 1'b0;
      foreach (sweep_trials[i])
        if (sweep_trials[i].group == group && sweep_trials[i].offset == offset)
          seen = 1'b1;
      if (!seen) begin
        missing = offset;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // SWEEP RUN
  task automatic run_center_sweep();
    int     counts[OUTCOMES];
    int     missing;
    int     tries;
    int     discarded_offset;
    int     after_offset;
    int     coarse_first;
    int     coarse_last;

    record_log_mode = 1'b1;
    log_accept_cycles = 1'b1;
    watchdog_ns = $realtime + 9.0e6;
    pulse_reset(1'b1, 1'b0, RESET_NS);
    write_register(ADDR_TRACK_RINGS, SWEEP_RINGS);
    write_register(ADDR_TRACK_GAIN, SWEEP_GAIN);
    wait_commands_done();
    sweep_last_start = core_ready_cycle + 20 - (FRAME_WORDS - 1 + SWEEP_GAP);
    sweep_frame(PLAIN, 0, SWEEP_GAP, 0);

    // word 0
    for (int offset = -6; offset <= 6; offset++) begin
      sweep_frame(AT_WORD0, offset, SWEEP_GAP, 0);
      sweep_frame(PLAIN, 0, SWEEP_GAP, 0);
    end
    tries = 0;
    while (!offsets_reached(0, -6, 6, missing) && tries < 4) begin
      sweep_frame(AT_WORD0, missing, SWEEP_GAP, 0);
      sweep_frame(PLAIN, 0, SWEEP_GAP, 0);
      tries++;
    end

    // far from both boundaries
    sweep_frame(AT_WORD0, 4000, SWEEP_GAP, 1);
    sweep_frame(PLAIN, 0, SWEEP_GAP, 1);
    sweep_frame(AT_WORD0, -1200, FAR_GAP, 1);
    sweep_frame(PLAIN, 0, SWEEP_GAP, 1);

    // update, coarse
    coarse_first = sweep_frames;
    for (int offset = 480; offset <= 736; offset += 16)
      sweep_frame(AT_UPDATE, offset, SWEEP_GAP, 2);
    coarse_last = sweep_frames - 1;
    while (!logged_word1.exists(coarse_last))
      step();
    discarded_offset = 0;
    after_offset = 0;
    foreach (sweep_trials[i])
      if (sweep_trials[i].group == 2) begin
        if (logged_word1[sweep_trials[i].frame][29])
          discarded_offset = sweep_trials[i].offset;
        else if (after_offset == 0 && discarded_offset != 0)
          after_offset = sweep_trials[i].offset;
      end
    if (discarded_offset == 0 || after_offset == 0 || !logged_word1[coarse_first][29] || logged_word1[coarse_last][29])
      fail($sformatf("center sweep: host flag at the update does not change inside the window (last discarded %0d, first kept %0d)",
                     discarded_offset, after_offset));

    // update, every cycle around the change
    for (int offset = discarded_offset - 2; offset <= after_offset + 2; offset++)
      if (offset != discarded_offset && offset != after_offset)
        sweep_frame(AT_UPDATE, offset, SWEEP_GAP, 2);
    tries = 0;
    while (!offsets_reached(2, discarded_offset - 2, after_offset + 2, missing) && tries < 4) begin
      sweep_frame(AT_UPDATE, missing, SWEEP_GAP, 2);
      tries++;
    end
    sweep_frame(PLAIN, 0, SWEEP_GAP, 2);
    wait_sweep_done();

    // verdicts
    report_group(0, "center sweep at word 0", counts);
    if (!offsets_reached(0, -6, 6, missing))
      fail($sformatf("center sweep at word 0: offset %0d never reached", missing));
    if (counts[USED_BY_FRAME] == 0 || counts[DISCARDED] + counts[AFTER_UPDATE] + counts[HOST_IN_WORD1] == 0)
      fail("center sweep at word 0 does not straddle the shadow copy");
    report_group(1, "center writes far from both boundaries", counts);
    if (counts[USED_BY_FRAME] != 1 || counts[DISCARDED] != 1)
      fail("center writes far from both boundaries: expected one used by frame N and one discarded update");
    report_group(2, "center sweep at the update", counts);
    if (!offsets_reached(2, discarded_offset - 2, after_offset + 2, missing))
      fail($sformatf("center sweep at the update: offset %0d never reached", missing));
    if (counts[DISCARDED] == 0 || counts[AFTER_UPDATE] + counts[HOST_IN_WORD1] == 0 || counts[USED_BY_FRAME] != 0)
      fail("center sweep at the update does not straddle the tracker's update");
    $display("[%0t] center sweep: %0d trials over %0d frames", $realtime, sweep_trials.size(), sweep_frames);
  endtask

  task automatic run_center();
    run_case();
    leave_case();
    run_center_sweep();
  endtask

module vdi_internal_checks;

  localparam int LANES = 8;

  int  failures = 0;
  bit  armed = 1'b0;
  longint gate_cycles = 0;
  longint scan_cycles = 0;
  longint bank_cycles = 0;
  longint bank_reads = 0;
  longint skipped_reads = 0;
  longint reset_cycles = 0;
  longint reset_entries = 0;

  task automatic report(string message);
    failures++;
    if (failures <= 10)
      $display("[%0t] INTERNAL FAIL %s", $realtime, message);
    vdi_tb.fail({"internal check: ", message});
  endtask

  // The gate latches and the reset flops take their first values at the first edges.
  initial begin
    repeat (3) @(posedge vdi_tb.clk_core);
    armed = 1'b1;
  end

  // GATED CLOCKS
  // The enable and the test pins are sampled at the core edge, where the gate's latch closes,
  // and the gated edges are counted at the falling edge that follows.
  logic [LANES:0] gate_enable;
  logic [LANES:0] gate_expected = '0;
  int             gate_edges [LANES+1];
  int             gate_counted [LANES+1];
  bit             scan_on;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    assign gate_enable[lane] = vdi_tb.dut.lane_enable;
    initial gate_edges[lane] = 0;
    always @(posedge vdi_tb.dut.g_lane[lane].lane_clk)
      gate_edges[lane]++;
  end

  assign gate_enable[LANES] = vdi_tb.dut.update_enable || vdi_tb.dut.clearing;
  initial gate_edges[LANES] = 0;
  always @(posedge vdi_tb.dut.update_clk)
    gate_edges[LANES]++;

  always @(posedge vdi_tb.clk_core) begin
    scan_on = vdi_tb.scan_en || vdi_tb.scan_mode;
    for (int gate = 0; gate <= LANES; gate++)
      gate_expected[gate] = gate_enable[gate] || scan_on;
  end

  always @(negedge vdi_tb.clk_core) begin
    if (armed) begin
      for (int gate = 0; gate <= LANES; gate++) begin
        if (gate_edges[gate] - gate_counted[gate] != (gate_expected[gate] ? 1 : 0))
          report($sformatf("%s clock gave %0d edges in a core cycle, enable %0d, scan_en %0d, scan_mode %0d",
                           gate == LANES ? "update" : $sformatf("lane %0d", gate),
                           gate_edges[gate] - gate_counted[gate], gate_enable[gate], vdi_tb.scan_en,
                           vdi_tb.scan_mode));
      end
      gate_cycles++;
      if (scan_on)
        scan_cycles++;
    end
    for (int gate = 0; gate <= LANES; gate++)
      gate_counted[gate] = gate_edges[gate];
  end

  // BANK ENABLES
  // A reference of the read rule of the bin update pipeline, one slot per core cycle, taken
  // at the falling edge where the lane outputs and the sweep commands are stable.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_bank
    bit         slot_pixel = 1'b0;
    bit         slot_clear = 1'b0;
    bit         slot_fetch = 1'b0;
    bit         slot_tag = 1'b0;
    logic [8:0] slot_address = '0;
    bit         previous_valid = 1'b0;
    bit         earlier_valid = 1'b0;
    logic [8:0] previous_bin = '0;
    logic [8:0] earlier_bin = '0;
    bit [1:0]   write_pipe = '0;
    bit         read_wanted;
    bit         write_wanted;
    bit         matched;

    always @(negedge vdi_tb.clk_core) begin
      if (armed) begin
        matched = slot_pixel && ((previous_valid && slot_address == previous_bin)
                                 || (earlier_valid && slot_address == earlier_bin));
        read_wanted = ((slot_pixel && !matched) || slot_fetch) && !vdi_tb.scan_mode && vdi_tb.dut.core_rst_n;
        write_wanted = write_pipe[1] && !vdi_tb.scan_mode && vdi_tb.dut.core_rst_n;
        if (vdi_tb.dut.g_lane[lane].update.bank.memory.A_MEN !== read_wanted)
          report($sformatf("lane %0d bank A_MEN %0b, expected %0b (pixel %0b, matched %0b, fetch %0b)", lane,
                           vdi_tb.dut.g_lane[lane].update.bank.memory.A_MEN, read_wanted, slot_pixel, matched,
                           slot_fetch));
        if (read_wanted && vdi_tb.dut.g_lane[lane].update.bank.memory.A_ADDR !== slot_address)
          report($sformatf("lane %0d bank reads 0x%03h, expected 0x%03h", lane,
                           vdi_tb.dut.g_lane[lane].update.bank.memory.A_ADDR, slot_address));
        if (vdi_tb.dut.g_lane[lane].update.bank.memory.B_MEN !== write_wanted)
          report($sformatf("lane %0d bank B_MEN %0b, expected %0b", lane,
                           vdi_tb.dut.g_lane[lane].update.bank.memory.B_MEN, write_wanted));
        if (lane == 0)
          bank_cycles++;
        if (read_wanted)
          bank_reads++;
        if (matched)
          skipped_reads++;
      end

      if (!vdi_tb.dut.core_rst_n) begin
        previous_valid = 1'b0;
        earlier_valid = 1'b0;
        write_pipe = '0;
      end else if (slot_clear || slot_tag) begin
        previous_valid = 1'b0;
        earlier_valid = 1'b0;
      end else if (slot_pixel) begin
        earlier_valid = previous_valid;
        earlier_bin = previous_bin;
        previous_valid = 1'b1;
        previous_bin = slot_address;
      end
      if (vdi_tb.dut.core_rst_n)
        write_pipe = {write_pipe[0], slot_pixel || slot_clear};

      slot_pixel = vdi_tb.dut.core_rst_n && vdi_tb.dut.g_lane[lane].pixel_valid
                   && vdi_tb.dut.g_lane[lane].pixel_inside;
      slot_clear = vdi_tb.dut.core_rst_n && vdi_tb.dut.sweep_valid && !vdi_tb.dut.sweep_tag;
      slot_fetch = slot_clear && vdi_tb.dut.sweep_fetch;
      slot_tag = vdi_tb.dut.core_rst_n && vdi_tb.dut.sweep_valid && vdi_tb.dut.sweep_tag;
      slot_address = vdi_tb.dut.sweep_valid ? vdi_tb.dut.sweep_address : vdi_tb.dut.g_lane[lane].pixel_bin;
    end
  end

  // CORE RESET
  // Every control register of the pass sequencer, the sweep commands, the pixel input and
  // the bin update pipelines reads its reset value from the assertion of rst_core_n on.
  logic [LANES-1:0] lane_clean;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    assign lane_clean[lane] =
        {vdi_tb.dut.g_lane[lane].geometry.valid_pipe,
         vdi_tb.dut.g_lane[lane].update.read_pixel, vdi_tb.dut.g_lane[lane].update.read_clear,
         vdi_tb.dut.g_lane[lane].update.read_fetch, vdi_tb.dut.g_lane[lane].update.read_tag,
         vdi_tb.dut.g_lane[lane].update.previous_valid, vdi_tb.dut.g_lane[lane].update.earlier_valid,
         vdi_tb.dut.g_lane[lane].update.access_pixel, vdi_tb.dut.g_lane[lane].update.access_clear,
         vdi_tb.dut.g_lane[lane].update.access_fetch, vdi_tb.dut.g_lane[lane].update.access_tag,
         vdi_tb.dut.g_lane[lane].update.access_previous, vdi_tb.dut.g_lane[lane].update.access_earlier,
         vdi_tb.dut.g_lane[lane].update.write_pixel, vdi_tb.dut.g_lane[lane].update.write_clear,
         vdi_tb.dut.g_lane[lane].update.write_fetch, vdi_tb.dut.g_lane[lane].update.write_tag,
         vdi_tb.dut.g_lane[lane].update.write_previous, vdi_tb.dut.g_lane[lane].update.write_earlier,
         vdi_tb.dut.g_lane[lane].update.outside_sum} == '0;
  end

  function automatic bit core_clean();
    return lane_clean == '1
        && vdi_tb.dut.combine.state == 3'd0
        && {vdi_tb.dut.combine.step, vdi_tb.dut.combine.abandoned, vdi_tb.dut.combine.pass_normal,
            vdi_tb.dut.combine.pass_start, vdi_tb.dut.combine.update_enable, vdi_tb.dut.combine.record_load,
            vdi_tb.dut.combine.pass_done, vdi_tb.dut.combine.dropped_count,
            vdi_tb.dut.combine.command_valid, vdi_tb.dut.combine.command_fetch,
            vdi_tb.dut.combine.command_tag, vdi_tb.dut.combine.command_address,
            vdi_tb.dut.combine.sweep_valid, vdi_tb.dut.combine.sweep_fetch, vdi_tb.dut.combine.sweep_tag,
            vdi_tb.dut.combine.sweep_address, vdi_tb.dut.combine.valid_delay, vdi_tb.dut.combine.root_slot,
            vdi_tb.dut.combine.rec_frame_number, vdi_tb.dut.combine.rec_outside,
            vdi_tb.dut.combine.rec_host, vdi_tb.dut.combine.track_seen} == '0
        && {vdi_tb.dut.pixels.in_valid, vdi_tb.dut.pixels.in_frame, vdi_tb.dut.pixels.in_line,
            vdi_tb.dut.pixels.active, vdi_tb.dut.pixels.expected, vdi_tb.dut.pixels.pending,
            vdi_tb.dut.pixels.frame_count, vdi_tb.dut.pixels.ignored_count,
            vdi_tb.dut.pixels.abandoned_count, vdi_tb.dut.pixels.stray_count,
            vdi_tb.dut.pixels.taken_number, vdi_tb.dut.pixels.delay1_valid, vdi_tb.dut.pixels.delay1_start,
            vdi_tb.dut.pixels.delay1_end, vdi_tb.dut.pixels.delay1_abandon, vdi_tb.dut.pixels.delay2_valid,
            vdi_tb.dut.pixels.delay2_start, vdi_tb.dut.pixels.delay2_end, vdi_tb.dut.pixels.delay2_abandon,
            vdi_tb.dut.pixels.word_valid, vdi_tb.dut.pixels.frame_end, vdi_tb.dut.pixels.frame_abandon,
            vdi_tb.dut.pixels.frame_number, vdi_tb.dut.lane_drain} == '0;
  endfunction

  always @(negedge vdi_tb.rst_core_n) begin
    #0.001;
    if (!vdi_tb.dut.core_rst_n) begin
      reset_entries++;
      if (!core_clean())
        report("control registers not at their reset values right after rst_core_n was asserted");
    end
  end

  always @(negedge vdi_tb.clk_core) begin
    if (armed && !vdi_tb.dut.core_rst_n) begin
      reset_cycles++;
      if (!core_clean())
        report("control registers not at their reset values while the core reset is asserted");
    end
  end

  // VERDICT
  final begin
    $display("INTERNAL gate cycles %0d (%0d with a test pin high), bank cycles %0d (%0d reads, %0d skipped on a match), reset cycles %0d, reset entries %0d",
             gate_cycles, scan_cycles, bank_cycles, bank_reads, skipped_reads, reset_cycles, reset_entries);
    if (failures == 0 && (gate_cycles == 0 || bank_reads == 0 || skipped_reads == 0 || reset_cycles == 0
                          || (vdi_tb.test_name == "resets" && (reset_entries == 0 || scan_cycles == 0))))
      $display("INTERNAL FAIL a check was never exercised");
    else if (failures == 0)
      $display("INTERNAL PASS");
  end

endmodule

bind vdi_tb vdi_internal_checks internal_checks ();

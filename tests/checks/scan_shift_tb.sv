// Shift of random streams through every scan chain of a gate-level netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int COMMAND_CHAIN = 12;
  localparam int LONGEST = 1000;
  localparam real HALF_NS = 10.0;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_cmd = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cmd_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  vdi dut (.*);

  // CLOCKS
  // Both run at the 50 MHz of shift, clk_cmd a quarter period behind.
  always #(HALF_NS) clk_core = ~clk_core;

  initial begin
    #(HALF_NS / 2);
    forever #(HALF_NS) clk_cmd = ~clk_cmd;
  end

  // STREAMS
  // Inputs change on the falling edge of their chain's clock and are
  // sampled with scan_out on the rising edge. Chain 12 shifts on clk_cmd.
  localparam int DEPTH = 4 * LONGEST;
  logic [CHAINS-1:0] core_sent [DEPTH];
  logic [CHAINS-1:0] core_seen [DEPTH];
  logic [CHAINS-1:0] command_sent [DEPTH];
  logic [CHAINS-1:0] command_seen [DEPTH];
  int core_samples = 0;
  int command_samples = 0;
  logic [31:0] core_state = 32'h9E37_79B9;
  logic [31:0] command_state = 32'h7F4A_7C15;

  function automatic logic [31:0] shuffle(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  always @(negedge clk_core) begin
    core_state = shuffle(core_state);
    scan_in[COMMAND_CHAIN-1:0] <= core_state[COMMAND_CHAIN-1:0];
  end

  always @(negedge clk_cmd) begin
    command_state = shuffle(command_state);
    scan_in[COMMAND_CHAIN] <= command_state[0];
  end

  always @(posedge clk_core)
    if (core_samples < DEPTH) begin
      core_sent[core_samples] = scan_in;
      core_seen[core_samples] = scan_out;
      core_samples++;
    end

  always @(posedge clk_cmd)
    if (command_samples < DEPTH) begin
      command_sent[command_samples] = scan_in;
      command_seen[command_samples] = scan_out;
      command_samples++;
    end

  function automatic logic sent_bit(int chain, int cycle);
    return chain == COMMAND_CHAIN ? command_sent[cycle][chain] : core_sent[cycle][chain];
  endfunction

  function automatic logic seen_bit(int chain, int cycle);
    return chain == COMMAND_CHAIN ? command_seen[cycle][chain] : core_seen[cycle][chain];
  endfunction

  function automatic int samples(int chain);
    return chain == COMMAND_CHAIN ? command_samples : core_samples;
  endfunction

  // LENGTH
  // Returns the delay in clocks at which the output repeats the input over
  // the whole window after LONGEST, or 0 if there is none.
  // match is declared ahead of the loop, because Icarus 13 crashes on an
  // initialized declaration inside a loop of an automatic function.
  function automatic int chain_length(int chain);
    bit match;
    for (int delay = 1; delay < LONGEST; delay++) begin
      match = 1'b1;
      for (int cycle = LONGEST; cycle < samples(chain); cycle++)
        if (seen_bit(chain, cycle) !== sent_bit(chain, cycle - delay)) begin
          match = 1'b0;
          break;
        end
      if (match)
        return delay;
    end
    return 0;
  endfunction

  // SEQUENCE
  int cycles = 2 * LONGEST;
  int flops = 0;
  int total = 0;
  string failed = "";

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2 * LONGEST;
    if (!$value$plusargs("flops=%d", flops))
      flops = 0;
    if (cycles > DEPTH - 2)
      cycles = DEPTH - 2;

    repeat (cycles) @(posedge clk_core);
    #(HALF_NS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      logic value;
      length = chain_length(chain);
      unknown = 0;
      // The bit is copied first, because Icarus 13 takes $isunknown of a
      // function result as unknown.
      for (int cycle = LONGEST; cycle < samples(chain); cycle++) begin
        value = seen_bit(chain, cycle);
        if ($isunknown(value))
          unknown++;
      end
      $display("chain %2d  %s  %4d flops  %0d samples, %0d unknown after %0d", chain,
               chain == COMMAND_CHAIN ? "clk_cmd " : "clk_core", length, samples(chain), unknown, LONGEST);
      if (length == 0)
        failed = {failed, $sformatf(" chain %0d", chain)};
      total += length;
    end

    $display("flops on chains %0d, scan flops in the netlist %0d", total, flops);
    if (failed != "")
      $display("SCAN_SHIFT FAIL no shift through:%s", failed);
    else if (total != flops)
      $display("SCAN_SHIFT FAIL %0d flops on chains, %0d in the netlist", total, flops);
    else
      $display("SCAN_SHIFT PASS %0d cycles", cycles);
    $finish;
  end

endmodule

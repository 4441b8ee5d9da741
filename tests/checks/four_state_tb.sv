// Four-state check of the top's control outputs after reset and one register read.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_NS = 4.1665;
  localparam real COMMAND_HALF_NS = 12.5;
  localparam real RESET_NS = 200.0;
  localparam logic [15:0] READ_ID = 16'h2000;
  localparam logic [31:0] REPLY_HEADER = 32'h2002_0000;
  localparam logic [31:0] ID_VALUE = 32'h5644_4901;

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
  logic        out_ready = 1'b1;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [15:0] cmd_data = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  vdi dut (.*);

  // CLOCKS
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #3.0;
    forever #(COMMAND_HALF_NS) clk_cmd = ~clk_cmd;
  end

  // MONITOR
  // Outputs are sampled on both edges of either clock once both resets are
  // released. Each entry counts the samples and the ones that held X or Z.
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"out_valid", "out_first", "out_last", "cmd_ready", "scan_out",
                             "out_data"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_unknown [OUTPUTS];
  bit    watching = 1'b0;

  task automatic sample(int index, logic [31:0] value, bit enabled);
    if (!enabled)
      return;
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(clk_core or clk_cmd) begin
    if (watching) begin
      sample(0, 32'(out_valid), 1'b1);
      sample(1, 32'(out_first), 1'b1);
      sample(2, 32'(out_last), 1'b1);
      sample(3, 32'(cmd_ready), 1'b1);
      sample(4, 32'(scan_out), 1'b1);
      sample(5, out_data, out_valid === 1'b1);
    end
  end

  // REPLY CAPTURE
  logic [31:0] reply [$];

  always @(posedge clk_core)
    if (watching && out_valid === 1'b1 && out_ready)
      reply.push_back(out_data);

  // SEQUENCE
  int cycles = 4000;
  string failed = "";

  // WATCHDOG
  // A control output that stays unknown can keep the command side from ever
  // taking a word, so the run ends with a verdict after twice its length.
  initial begin
    #1.0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    #(RESET_NS + 4.0 * CORE_HALF_NS * (cycles + 1000));
    $display("FOUR_STATE FAIL unknown or missing after reset: watchdog, the run did not end");
    $finish;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    foreach (first_unknown[i])
      first_unknown[i] = 0.0;

    // The resets fall 1 ns in rather than start low, because a reset that is
    // low from time 0 gives no negedge and leaves every flop X until a clock.
    #1.0;
    rst_core_n = 1'b0;
    rst_cmd_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_cmd_n = 1'b1;
    watching = 1'b1;

    // Read ID once the command side takes words.
    do @(posedge clk_cmd); while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b1;
    cmd_data <= READ_ID;
    do @(posedge clk_cmd); while (cmd_ready !== 1'b1);
    cmd_valid <= 1'b0;

    repeat (cycles) @(posedge clk_core);
    watching = 1'b0;

    // REPORT
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0)
        $display("%-10s samples %6d  X or Z 0", names[i], samples[i]);
      else
        $display("%-10s samples %6d  X or Z %0d, first at %0.3f ns", names[i], samples[i],
                 unknown[i], first_unknown[i]);
      if (samples[i] == 0 || unknown[i] != 0)
        failed = {failed, " ", names[i]};
    end

    if (reply.size() == 2 && reply[0] === REPLY_HEADER && reply[1] === ID_VALUE) begin
      $display("reply      0x%08h 0x%08h", reply[0], reply[1]);
    end else begin
      $display("reply      %0d words, expected 0x%08h 0x%08h", reply.size(), REPLY_HEADER, ID_VALUE);
      foreach (reply[i])
        $display("reply word %0d 0x%08h", i, reply[i]);
      failed = {failed, " reply"};
    end

    if (failed == "")
      $display("FOUR_STATE PASS %0d cycles", cycles);
    else
      $display("FOUR_STATE FAIL unknown or missing after reset:%s", failed);
    $finish;
  end

endmodule

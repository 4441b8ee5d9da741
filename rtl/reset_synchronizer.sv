// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      stage <= 1'b0;
    end else begin
      meta <= 1'b1;
      stage <= meta;
    end
  end

  // Scan takes the reset straight from the pin so the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : stage;

endmodule

// Two-port 512x32 SRAM with port A for reads and port B for writes.
module bank_sram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic read_access;
  logic write_access;

  // The enables stay off in scan because the macro is not part of a chain.
  assign read_access = read_enable && !scan_mode;
  assign write_access = write_enable && !scan_mode;

  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (read_access),
    .A_WEN       (1'b0),
    .A_REN       (read_access),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_access),
    .B_WEN       (write_access),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SAME-EDGE CHECK
  // The macro defines no result for a read and a write of one address on
  // the same edge, so the pipelines upstream must never produce one.
  always_ff @(posedge clk) begin
    if (read_access && write_access) begin
      assert (read_address != write_address);
    end
  end

endmodule

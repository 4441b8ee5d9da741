// Read-modify-write of one lane's bin counts, with the sweep that reads and clears them.
module bin_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        pixel_valid,
  input  logic        pixel_inside,   // ring 0 to 31
  input  logic [8:0]  pixel_bin,
  input  logic [11:0] pixel_count,
  input  logic        sweep_valid,    // writes zero to the bin two cycles after its read
  input  logic        sweep_fetch,    // reads the bin for the adder tree
  input  logic        sweep_tag,      // outside sum slot, no bank access
  input  logic [8:0]  sweep_address,
  output logic [24:0] bin_sum
);

  // A lane adds at most 8192 counts of 4095, which stays below 2^25.
  localparam int SUM_WIDTH = 25;

  // READ STAGE
  logic                 read_pixel;
  logic                 read_clear;
  logic                 read_fetch;
  logic                 read_tag;
  logic [8:0]           read_address;
  logic [11:0]          read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pixel <= 1'b0;
      read_clear <= 1'b0;
      read_fetch <= 1'b0;
      read_tag <= 1'b0;
    end else begin
      read_pixel <= pixel_valid && pixel_inside;
      read_clear <= sweep_valid && !sweep_tag;
      read_fetch <= sweep_valid && sweep_fetch && !sweep_tag;
      read_tag <= sweep_valid && sweep_tag;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= sweep_valid ? sweep_address : pixel_bin;
    read_count <= pixel_count;
  end

  // PREVIOUS SLOTS
  // Only pixel slots inside ring 31 enter the history. A sweep empties it,
  // because the sums left in S1 and S2 belong to the frame just cleared.
  logic                 previous_valid;
  logic                 earlier_valid;
  logic [8:0]           previous_bin;
  logic [8:0]           earlier_bin;
  logic                 match_previous;
  logic                 match_earlier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      earlier_valid <= 1'b0;
    end else if (read_clear || read_tag) begin
      previous_valid <= 1'b0;
      earlier_valid <= 1'b0;
    end else if (read_pixel) begin
      previous_valid <= 1'b1;
      earlier_valid <= previous_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pixel) begin
      previous_bin <= read_address;
      earlier_bin <= previous_bin;
    end
  end

  assign match_previous = previous_valid && (read_address == previous_bin);
  assign match_earlier = earlier_valid && (read_address == earlier_bin);

  // BANK
  logic                 read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          read_data;      // bits 31:25 stay zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 write_enable;
  logic [8:0]           write_address;
  logic [31:0]          write_data;

  // A slot that matches either previous slot takes its operand from S1 or
  // S2, and skipping its read also avoids meeting the write two slots back.
  assign read_enable = (read_pixel && !match_previous && !match_earlier) || read_fetch;

  bank_sram bank (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ACCESS STAGE
  logic                 access_pixel;
  logic                 access_clear;
  logic                 access_fetch;
  logic                 access_tag;
  logic                 access_previous;
  logic                 access_earlier;
  logic [8:0]           access_address;
  logic [11:0]          access_count;
  logic [SUM_WIDTH-1:0] data_register;  // A_DOUT captured at the pins

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pixel <= 1'b0;
      access_clear <= 1'b0;
      access_fetch <= 1'b0;
      access_tag <= 1'b0;
      access_previous <= 1'b0;
      access_earlier <= 1'b0;
    end else begin
      access_pixel <= read_pixel;
      access_clear <= read_clear;
      access_fetch <= read_fetch;
      access_tag <= read_tag;
      access_previous <= read_pixel && match_previous;
      access_earlier <= read_pixel && match_earlier && !match_previous;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= read_address;
    access_count <= read_count;
    data_register <= read_data[SUM_WIDTH-1:0];
  end

  // WRITE STAGE
  logic                 write_pixel;
  logic                 write_clear;
  logic                 write_fetch;
  logic                 write_tag;
  logic                 write_previous;
  logic                 write_earlier;
  logic [11:0]          write_count;
  logic [SUM_WIDTH-1:0] sum_previous;   // S1
  logic [SUM_WIDTH-1:0] sum_earlier;    // S2
  logic [SUM_WIDTH-1:0] operand;
  logic [SUM_WIDTH-1:0] sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pixel <= 1'b0;
      write_clear <= 1'b0;
      write_fetch <= 1'b0;
      write_tag <= 1'b0;
      write_previous <= 1'b0;
      write_earlier <= 1'b0;
    end else begin
      write_pixel <= access_pixel;
      write_clear <= access_clear;
      write_fetch <= access_fetch;
      write_tag <= access_tag;
      write_previous <= access_previous;
      write_earlier <= access_earlier;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= access_address;
    write_count <= access_count;
  end

  always_comb begin
    if (write_previous) begin
      operand = sum_previous;
    end else if (write_earlier) begin
      operand = sum_earlier;
    end else begin
      operand = data_register;
    end
  end

  assign sum = operand + SUM_WIDTH'(write_count);

  always_ff @(posedge clk) begin
    if (write_pixel) begin
      sum_previous <= sum;
      sum_earlier <= sum_previous;
    end
  end

  assign write_enable = write_pixel || write_clear;
  assign write_data = {{(32 - SUM_WIDTH){1'b0}}, sum & {SUM_WIDTH{write_pixel}}};

  // OUTSIDE SUM
  logic [SUM_WIDTH-1:0] outside_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outside_sum <= '0;
    end else if (write_tag) begin
      outside_sum <= '0;
    end else if (pixel_valid && !pixel_inside) begin
      outside_sum <= outside_sum + SUM_WIDTH'(pixel_count);
    end
  end

  // TREE INPUT
  // Zero outside the sweep keeps the adder tree quiet while pixels are binned.
  // The register lets the leg to the pair adder, up to half a bank pitch
  // away, take a whole cycle.
  always_ff @(posedge clk) begin
    if (write_tag) begin
      bin_sum <= outside_sum;
    end else if (write_fetch) begin
      bin_sum <= data_register;
    end else begin
      bin_sum <= '0;
    end
  end

  // PIPELINE CHECKS
  // A sweep may only follow the last pixel slot once that slot has left the
  // access stage, and pixels never enter while a sweep is in flight.
  always_ff @(posedge clk) begin
    if (!scan_mode) begin
      assert (!(sweep_valid && (pixel_valid || read_pixel || access_pixel)));
      assert (!(pixel_valid && (read_clear || read_tag || access_clear || access_tag || write_clear || write_tag)));
    end
  end

endmodule

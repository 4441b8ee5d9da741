// Window sums of the virtual detector masks over the bins of normal passes.
module mask_integrator #(
  parameter int NUM_MASKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pass_start,
  input  logic                    bin_valid,
  input  logic                    bin_last,
  input  logic [8:0]              bin_index,
  input  logic [27:0]             bin_sum,
  input  logic [NUM_MASKS*5-1:0]  mask_inner,
  input  logic [NUM_MASKS*5-1:0]  mask_outer,
  input  logic [NUM_MASKS*16-1:0] mask_segments,
  input  logic [11:0]             window_length,  // length minus 1
  output logic [NUM_MASKS*40-1:0] window_sums,
  output logic                    window_end
);

  // SETTINGS COPY
  logic [4:0]  inner [NUM_MASKS];
  logic [4:0]  outer [NUM_MASKS];
  logic [15:0] segments [NUM_MASKS];

  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int m = 0; m < NUM_MASKS; m++) begin
        inner[m] <= mask_inner[m*5 +: 5];
        outer[m] <= mask_outer[m*5 +: 5];
        segments[m] <= mask_segments[m*16 +: 16];
      end
    end
  end

  // MEMBERSHIP
  logic [4:0]           ring;
  logic [3:0]           segment;
  logic [NUM_MASKS-1:0] member;
  logic                 member_last;
  logic [27:0]          member_sum;

  assign ring = bin_index[8:4];
  assign segment = bin_index[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= '0;
      member_last <= 1'b0;
    end else begin
      for (int m = 0; m < NUM_MASKS; m++) begin
        member[m] <= bin_valid && (ring >= inner[m]) && (ring <= outer[m]) && segments[m][segment];
      end
      member_last <= bin_last;
    end
  end

  always_ff @(posedge clk) begin
    member_sum <= bin_sum;
  end

  // WINDOW
  // A frame fits in 28 bits, so the bins add straight into the 40-bit sums,
  // which the first frame of a window clears at its pass start. The carry
  // out of bit 27 reaches the upper bits one cycle later to keep the adder
  // short, and the sums settle one cycle after the last bin.
  logic        window_open;
  logic [11:0] window_limit;
  logic [11:0] window_frames;  // frames before this one in the window
  logic        window_full;

  assign window_full = (window_frames == window_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_limit <= 12'd0;
      window_frames <= 12'd0;
      window_end <= 1'b0;
    end else if (pass_start && !window_open) begin
      window_limit <= window_length;
      window_frames <= 12'd0;
    end else if (member_last) begin
      window_end <= window_full;
      window_open <= !window_full;
      window_frames <= window_frames + 12'd1;
    end
  end

  for (genvar m = 0; m < NUM_MASKS; m++) begin : g_sum
    logic [27:0] low;
    logic [11:0] high;
    logic        carry;
    logic [28:0] low_sum;

    assign low_sum = {1'b0, low} + {1'b0, member_sum};

    always_ff @(posedge clk) begin
      if (pass_start && !window_open) begin
        low <= 28'd0;
        high <= 12'd0;
        carry <= 1'b0;
      end else begin
        if (member[m]) begin
          low <= low_sum[27:0];
        end
        carry <= member[m] && low_sum[28];
        high <= high + 12'(carry);
      end
    end

    assign window_sums[m*40 +: 40] = {high, low};
  end

endmodule

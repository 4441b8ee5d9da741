// Radial bin of one pixel column per word, nine cycles after the word.
module geometry_lane #(
  parameter logic [2:0] LANE = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [12:0] word_index,
  input  logic [11:0] word_count,
  input  logic [9:0]  center_x,
  input  logic [9:0]  center_y,
  input  logic [3:0]  ring_width,    // 1 to 8 pixels
  output logic        pixel_valid,
  output logic        pixel_inside,  // ring 0 to 31
  output logic [8:0]  pixel_bin,
  output logic [11:0] pixel_count
);

  // tan(22.5 deg) with 16 fractional bits
  localparam logic [14:0] TANGENT = 15'd27146;

  localparam int LATENCY = 9;

  // One restoring square root step, which brings down two radicand bits
  // and tries the next root bit.
  function automatic logic [16:0] root_step(input logic [7:0] root,
                                            input logic [8:0] remainder,
                                            input logic [1:0] bits);
    logic [10:0] widened;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] trial;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  next_root;
    logic [8:0]  next_remainder;

    widened = {remainder, bits};
    trial = widened - {1'b0, root, 2'b01};
    if (!trial[10]) begin
      next_root = {root[6:0], 1'b1};
      next_remainder = trial[8:0];
    end else begin
      next_root = {root[6:0], 1'b0};
      next_remainder = widened[8:0];
    end
    return {next_root, next_remainder};
  endfunction

  // One restoring division step for quotient bit SHIFT of root / width
  function automatic logic [8:0] divide_step(input logic [7:0] remainder,
                                             input logic [3:0] width,
                                             input int shift);
    logic [7:0] scaled;
    logic       taken;

    scaled = 8'({width, 4'd0} >> (4 - shift));
    taken = (remainder >= scaled);
    if (taken) begin
      return {1'b1, remainder - scaled};
    end
    return {1'b0, remainder};
  endfunction

  // VALID AND COUNT PIPELINE
  logic [LATENCY-1:0] valid_pipe;
  logic [11:0]        count_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    count_pipe[0] <= word_count;
    for (int stage = 1; stage < LATENCY; stage++) begin
      count_pipe[stage] <= count_pipe[stage-1];
    end
  end

  assign pixel_valid = valid_pipe[LATENCY-1];
  assign pixel_count = count_pipe[LATENCY-1];

  // OFFSETS
  logic [10:0] offset_x;
  logic [10:0] offset_y;
  logic [9:0]  s1_abs_x;
  logic [9:0]  s1_abs_y;
  logic        s1_x_negative;
  logic        s1_x_zero;
  logic        s1_dy_negative;
  logic        s1_dy_zero;

  // dx = 4c + 2 - cx and dy = 4r + 2 - cy in quarter pixels
  assign offset_x = {1'b0, word_index[4:0], LANE, 2'b10} - {1'b0, center_x};
  assign offset_y = {1'b0, word_index[12:5], 2'b10} - {1'b0, center_y};

  always_ff @(posedge clk) begin
    s1_abs_x <= offset_x[10] ? 10'(-offset_x) : offset_x[9:0];
    s1_abs_y <= offset_y[10] ? 10'(-offset_y) : offset_y[9:0];
    s1_x_negative <= offset_x[10];
    s1_x_zero <= (offset_x == 11'd0);
    s1_dy_negative <= offset_y[10];
    s1_dy_zero <= (offset_y == 11'd0);
  end

  // SQUARES AND QUADRANT
  // Each offset splits into 5-bit halves, (32h + l)^2 = 1024hh + 64hl + ll,
  // and hh and ll do not overlap.
  logic [9:0]  x_high;
  logic [9:0]  x_cross;
  logic [9:0]  x_low;
  logic [9:0]  y_high;
  logic [9:0]  y_cross;
  logic [9:0]  y_low;
  logic [19:0] s2_x_square;
  logic [19:0] s2_y_square;
  logic        x_positive;
  logic        y_positive;
  logic        y_negative;
  logic [1:0]  quadrant;
  logic        swap;
  logic [9:0]  fold_u;
  logic [9:0]  fold_v;
  logic        v_below_u;
  logic [1:0]  s2_quadrant;
  logic        s2_origin;
  logic        s2_v_below_u;
  logic [9:0]  s2_small;
  logic [9:0]  s2_large;

  assign x_high = s1_abs_x[9:5] * s1_abs_x[9:5];
  assign x_cross = s1_abs_x[9:5] * s1_abs_x[4:0];
  assign x_low = s1_abs_x[4:0] * s1_abs_x[4:0];
  assign y_high = s1_abs_y[9:5] * s1_abs_y[9:5];
  assign y_cross = s1_abs_y[9:5] * s1_abs_y[4:0];
  assign y_low = s1_abs_y[4:0] * s1_abs_y[4:0];

  always_ff @(posedge clk) begin
    s2_x_square <= {x_high, x_low} + {4'd0, x_cross, 6'd0};
    s2_y_square <= {y_high, y_low} + {4'd0, y_cross, 6'd0};
  end

  // X = dx and Y = -dy, so Y is positive when dy is negative
  assign x_positive = !s1_x_negative && !s1_x_zero;
  assign y_positive = s1_dy_negative;
  assign y_negative = !s1_dy_negative && !s1_dy_zero;

  always_comb begin
    if (x_positive && !y_negative) begin
      quadrant = 2'd0;
    end else if (!x_positive && y_positive) begin
      quadrant = 2'd1;
    end else if (s1_x_negative && !y_positive) begin
      quadrant = 2'd2;
    end else begin
      quadrant = 2'd3;
    end
  end

  // Quadrants 1 and 3 fold as (|Y|, |X|), quadrants 0 and 2 as (|X|, |Y|).
  assign swap = quadrant[0];
  assign fold_u = swap ? s1_abs_y : s1_abs_x;
  assign fold_v = swap ? s1_abs_x : s1_abs_y;
  assign v_below_u = (fold_v < fold_u);

  always_ff @(posedge clk) begin
    s2_quadrant <= quadrant;
    s2_origin <= s1_x_zero && s1_dy_zero;
    s2_v_below_u <= v_below_u;
    s2_small <= v_below_u ? fold_v : fold_u;
    s2_large <= v_below_u ? fold_u : fold_v;
  end

  // SQUARE SUM AND TANGENT PRODUCT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] square_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        s3_far;
  logic [15:0] s3_radicand;
  logic [1:0]  s3_quadrant;
  logic        s3_origin;
  logic        s3_v_below_u;
  logic [9:0]  s3_small;
  logic [24:0] s3_product;

  assign square_sum = 21'(s2_x_square) + 21'(s2_y_square);

  // Only floor(rad / 4) = isqrt(sum / 16) is needed, and a sum of 2^20 or
  // more gives rad / 4 >= 256, which is outside ring 31 for every width.
  always_ff @(posedge clk) begin
    s3_far <= square_sum[20];
    s3_radicand <= square_sum[19:4];
    s3_quadrant <= s2_quadrant;
    s3_origin <= s2_origin;
    s3_v_below_u <= s2_v_below_u;
    s3_small <= s2_small;
    s3_product <= s2_large * TANGENT;
  end

  // SEGMENT AND FIRST ROOT BITS
  logic [25:0] scaled_small;
  logic        small_at_least;
  logic        small_at_most;
  logic [1:0]  sub_segment;
  logic [3:0]  segment_pipe [4:8];
  logic [16:0] root_1;
  logic [16:0] root_2;
  logic [7:0]  s4_root;
  logic [8:0]  s4_remainder;
  logic [11:0] s4_radicand;
  logic        s4_far;

  assign scaled_small = {s3_small, 16'd0};
  assign small_at_least = (scaled_small >= 26'(s3_product));
  assign small_at_most = (scaled_small <= 26'(s3_product));

  // A pixel on the 22.5 degree line goes to sub-segment 1 and one on the
  // 67.5 degree line to 3, the counterclockwise neighbors.
  always_comb begin
    if (s3_v_below_u) begin
      sub_segment = small_at_least ? 2'd1 : 2'd0;
    end else begin
      sub_segment = small_at_most ? 2'd3 : 2'd2;
    end
  end

  assign root_1 = root_step(8'd0, 9'd0, s3_radicand[15:14]);
  assign root_2 = root_step(root_1[16:9], root_1[8:0], s3_radicand[13:12]);

  always_ff @(posedge clk) begin
    segment_pipe[4] <= s3_origin ? 4'd0 : {s3_quadrant, sub_segment};
    s4_root <= root_2[16:9];
    s4_remainder <= root_2[8:0];
    s4_radicand <= s3_radicand[11:0];
    s4_far <= s3_far;
  end

  // REMAINING ROOT BITS
  logic [16:0] root_3;
  logic [16:0] root_4;
  logic [7:0]  s5_root;
  logic [8:0]  s5_remainder;
  logic [7:0]  s5_radicand;
  logic        s5_far;

  assign root_3 = root_step(s4_root, s4_remainder, s4_radicand[11:10]);
  assign root_4 = root_step(root_3[16:9], root_3[8:0], s4_radicand[9:8]);

  always_ff @(posedge clk) begin
    s5_root <= root_4[16:9];
    s5_remainder <= root_4[8:0];
    s5_radicand <= s4_radicand[7:0];
    s5_far <= s4_far;
  end

  logic [16:0] root_5;
  logic [16:0] root_6;
  logic [7:0]  s6_root;
  logic [8:0]  s6_remainder;
  logic [3:0]  s6_radicand;
  logic        s6_far;

  assign root_5 = root_step(s5_root, s5_remainder, s5_radicand[7:6]);
  assign root_6 = root_step(root_5[16:9], root_5[8:0], s5_radicand[5:4]);

  always_ff @(posedge clk) begin
    s6_root <= root_6[16:9];
    s6_remainder <= root_6[8:0];
    s6_radicand <= s5_radicand[3:0];
    s6_far <= s5_far;
  end

  logic [16:0] root_7;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] root_8;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  s7_quarter_radius;
  logic        s7_far;

  assign root_7 = root_step(s6_root, s6_remainder, s6_radicand[3:2]);
  assign root_8 = root_step(root_7[16:9], root_7[8:0], s6_radicand[1:0]);

  always_ff @(posedge clk) begin
    s7_quarter_radius <= root_8[16:9];
    s7_far <= s6_far;
  end

  // RING OVERFLOW AND HIGH QUOTIENT BITS
  logic [8:0]  divide_4;
  logic [8:0]  divide_3;
  logic [8:0]  divide_2;
  logic        s8_outside;
  logic [2:0]  s8_ring_high;
  logic [7:0]  s8_remainder;

  // ring >= 32 exactly when floor(rad / 4) >= 32 w
  assign divide_4 = divide_step(s7_quarter_radius, ring_width, 4);
  assign divide_3 = divide_step(divide_4[7:0], ring_width, 3);
  assign divide_2 = divide_step(divide_3[7:0], ring_width, 2);

  always_ff @(posedge clk) begin
    s8_outside <= s7_far || ({1'b0, s7_quarter_radius[7:5]} >= ring_width);
    s8_ring_high <= {divide_4[8], divide_3[8], divide_2[8]};
    s8_remainder <= divide_2[7:0];
  end

  // LOW QUOTIENT BITS AND BIN
  logic [8:0]  divide_1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  divide_0;
  /* verilator lint_on UNUSEDSIGNAL */

  assign divide_1 = divide_step(s8_remainder, ring_width, 1);
  assign divide_0 = divide_step(divide_1[7:0], ring_width, 0);

  always_ff @(posedge clk) begin
    pixel_inside <= !s8_outside;
    pixel_bin <= {s8_ring_high, divide_1[8], divide_0[8], segment_pipe[8]};
  end

  // SEGMENT DELAY
  always_ff @(posedge clk) begin
    for (int stage = 5; stage <= 8; stage++) begin
      segment_pipe[stage] <= segment_pipe[stage-1];
    end
  end

endmodule

// Beam center update from the annulus half-plane sums of a normal pass.
module center_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        bin_valid,
  input  logic        bin_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  bin_index,      // the half planes need only segment bits 3:2
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [27:0] bin_sum,
  input  logic [4:0]  track_inner,
  input  logic [4:0]  track_outer,
  input  logic [7:0]  track_gain,
  input  logic [7:0]  track_step_limit,
  input  logic [27:0] track_min,
  input  logic [9:0]  frame_center_x,
  input  logic [9:0]  frame_center_y,
  output logic        track_update,
  output logic [9:0]  track_center_x,
  output logic [9:0]  track_center_y,
  output logic        held
);

  // SETTINGS COPY
  logic [4:0]  inner;
  logic [4:0]  outer;
  logic [7:0]  gain;
  logic [7:0]  step_limit;
  logic [27:0] minimum;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      inner <= track_inner;
      outer <= track_outer;
      gain <= track_gain;
      step_limit <= track_step_limit;
      minimum <= track_min;
    end
  end

  // ANNULUS SUMS
  logic [4:0]         ring;
  logic [1:0]         quarter;
  logic               member;
  logic               member_last;
  logic               right_half;
  logic               upper_half;
  logic [27:0]        member_sum;
  logic               sums_ready;
  logic [27:0]        total;
  logic signed [28:0] sum_x;
  logic signed [28:0] sum_y;
  logic signed [28:0] signed_sum;

  assign ring = bin_index[8:4];
  assign quarter = bin_index[3:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= 1'b0;
      member_last <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      member <= bin_valid && (ring >= inner) && (ring <= outer);
      member_last <= bin_last;
      sums_ready <= member_last;
    end
  end

  // Segments 0 to 3 and 12 to 15 are right of center, 0 to 7 above it.
  always_ff @(posedge clk) begin
    right_half <= (quarter[1] == quarter[0]);
    upper_half <= !quarter[1];
    member_sum <= bin_sum;
  end

  assign signed_sum = signed'({1'b0, member_sum});

`ifdef VDI_GRADE_MHZ
  // The faster grade signs each axis's addend a stage earlier, so that the
  // half-plane selects no longer fan out into the adders.
  logic signed [28:0] addend_x;
  logic signed [28:0] addend_y;

  always_ff @(posedge clk) begin
    addend_x <= (quarter[1] == quarter[0]) ? signed'({1'b0, bin_sum}) : -signed'({1'b0, bin_sum});
    addend_y <= !quarter[1] ? signed'({1'b0, bin_sum}) : -signed'({1'b0, bin_sum});
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      total <= 28'd0;
      sum_x <= '0;
      sum_y <= '0;
    end else if (member) begin
      total <= total + member_sum;
      sum_x <= sum_x + addend_x;
      sum_y <= sum_y + addend_y;
    end
  end
`else
  always_ff @(posedge clk) begin
    if (pass_start) begin
      total <= 28'd0;
      sum_x <= '0;
      sum_y <= '0;
    end else if (member) begin
      total <= total + member_sum;
      sum_x <= right_half ? sum_x + signed_sum : sum_x - signed_sum;
      sum_y <= upper_half ? sum_y + signed_sum : sum_y - signed_sum;
    end
  end
`endif

  // STEP SEQUENCER
  // Each axis takes eight shift-and-add cycles for G * |sum|, then one
  // cycle for the overflow test and eight restoring division steps by T.
  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    DIVIDE,
    STEP
  } state_t;

  state_t      state;
  logic        axis_y;
  logic [3:0]  count;
  logic [27:0] magnitude;
  logic        negative;
  logic        zero;
  logic [35:0] product;
  logic [28:0] partial;
  logic [27:0] remainder;
  logic [7:0]  quotient;
  logic        saturated;
  logic [7:0]  step_x;
  logic        negative_x;
  logic [7:0]  dividend_low;
  logic [28:0] widened;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] difference;       // bit 28 is zero whenever the step subtracts
  /* verilator lint_on UNUSEDSIGNAL */
  logic        subtract;
  logic [7:0]  step_value;

  // The gain bits are taken least significant first. Each one adds into the
  // upper part before the product shifts right, which keeps the adder at 29
  // bits.
  assign partial = {1'b0, product[35:8]} + (gain[3'd7 - count[2:0]] ? {1'b0, magnitude} : 29'd0);

  assign dividend_low = product[7:0];
  assign widened = {remainder, dividend_low[count[2:0]]};
  assign difference = {1'b0, widened} - {2'b0, total};
  assign subtract = !difference[29];

  // A quotient of 256 or more always exceeds the 8-bit step limit.
  always_comb begin
    if (zero) begin
      step_value = 8'd0;
    end else if (saturated || (quotient > step_limit)) begin
      step_value = step_limit;
    end else begin
      step_value = quotient;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis_y <= 1'b0;
      count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (sums_ready) begin
            axis_y <= 1'b0;
            count <= 4'd7;
            state <= MULTIPLY;
          end
        end

        MULTIPLY: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            count <= 4'd8;
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= STEP;
          end
        end

        STEP: begin
          if (axis_y) begin
            state <= IDLE;
          end else begin
            axis_y <= 1'b1;
            count <= 4'd7;
            state <= MULTIPLY;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The multiply and divide registers are data only and are loaded before
  // each use.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        magnitude <= sum_x[28] ? 28'(-sum_x) : sum_x[27:0];
        negative <= sum_x[28];
        zero <= (sum_x == '0);
        product <= 36'd0;
      end

      MULTIPLY: begin
        product <= {partial, product[7:1]};
      end

      DIVIDE: begin
        if (count == 4'd8) begin
          remainder <= product[35:8];
          saturated <= (product[35:8] >= total);
          quotient <= 8'd0;
        end else if (subtract) begin
          remainder <= difference[27:0];
          quotient <= {quotient[6:0], 1'b1};
        end else begin
          remainder <= widened[27:0];
          quotient <= {quotient[6:0], 1'b0};
        end
      end

      STEP: begin
        step_x <= step_value;
        negative_x <= negative;
        magnitude <= sum_y[28] ? 28'(-sum_y) : sum_y[27:0];
        negative <= sum_y[28];
        zero <= (sum_y == '0);
        product <= 36'd0;
      end

      default: begin
      end
    endcase
  end

  // NEW CENTER
  // Rows grow downward while Y counts toward row 0, so the y step is
  // subtracted.
  logic signed [11:0] moved_x;
  logic signed [11:0] moved_y;
  logic               update_now;

  assign moved_x = negative_x ? 12'(frame_center_x) - 12'(step_x) : 12'(frame_center_x) + 12'(step_x);
  assign moved_y = negative ? 12'(frame_center_y) + 12'(step_value) : 12'(frame_center_y) - 12'(step_value);
  assign update_now = (state == STEP) && axis_y;

  // An empty annulus holds the center even with TRACK_MIN at zero.
  logic hold_center;

  assign hold_center = (total < minimum) || (total == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_update <= 1'b0;
      track_center_x <= 10'd0;
      track_center_y <= 10'd0;
      held <= 1'b0;
    end else begin
      track_update <= update_now;
      if (update_now) begin
        held <= hold_center;
        if (hold_center) begin
          track_center_x <= frame_center_x;
          track_center_y <= frame_center_y;
        end else begin
          track_center_x <= clamp(moved_x);
          track_center_y <= clamp(moved_y);
        end
      end
    end
  end

  function automatic logic [9:0] clamp(input logic signed [11:0] value);
    if (value < 0) begin
      return 10'd0;
    end
    if (value > 12'sd1023) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

endmodule

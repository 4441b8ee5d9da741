// Pass sequencer, lane adder tree and result writes between frames.
module combine_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic         frame_end,
  input  logic         frame_abandon,
  input  logic [15:0]  frame_number,
  input  logic         record_pending,
  output logic         sweep_valid,
  output logic         sweep_fetch,
  output logic         sweep_tag,
  output logic [8:0]   sweep_address,
  input  logic [199:0] lane_sums,         // lane k in bits 25k+24:25k
  output logic         result_write,
  output logic [8:0]   result_address,
  output logic [31:0]  result_data,
  output logic         update_enable,     // clock enable of the mask integrator and tracker
  output logic         pass_start,
  output logic         bin_valid,
  output logic         bin_last,
  output logic [8:0]   bin_index,
  output logic [27:0]  bin_sum,
  input  logic         track_update,
  input  logic         host_flag,
  input  logic         exec_write,
  input  logic [7:0]   exec_addr,
  output logic         clearing,
  output logic         pass_busy,
  output logic         pass_done,
  output logic [15:0]  dropped_count,
  output logic         record_load,
  output logic [15:0]  rec_frame_number,
  output logic         rec_host,
  output logic [31:0]  rec_outside
);

  localparam logic [7:0] CENTER_ADDRESS = 8'h04;

  // The first sweep command reaches the banks 13 cycles after the last
  // word, one cycle later than the lane and bank pipelines require.
  localparam logic [9:0] DRAIN_LAST = 10'd9;

  // Bin 511 leaves the root at step 9 of FINISH and the tracker strobes its
  // update 39 cycles later. The record is loaded after that strobe, with one
  // cycle spare.
  localparam logic [9:0] FINISH_LAST = 10'd49;

  localparam logic [9:0] CLEAR_LAST = 10'd522;  // result write of bin 511
  localparam logic [9:0] TAG_SLOT = 10'd512;
  localparam int ROOT_DELAY = 9;                 // sweep register to root register

  // SEQUENCER
  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    DRAIN,
    SWEEP,
    FINISH
  } state_t;

  state_t      state;
  logic [9:0]  step;
  logic        abandoned;
  logic        pass_normal;
  logic        track_seen;
  logic        finish_record;

  assign finish_record = (state == FINISH) && (step == FINISH_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      step <= 10'd0;
      abandoned <= 1'b0;
      pass_normal <= 1'b0;
      pass_start <= 1'b0;
      update_enable <= 1'b0;
      dropped_count <= 16'd0;
      record_load <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      record_load <= 1'b0;
      pass_done <= 1'b0;

      case (state)
        CLEAR: begin
          step <= step + 10'd1;
          if (step == CLEAR_LAST) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          step <= 10'd0;
          if ((word_valid && frame_end) || frame_abandon) begin
            abandoned <= frame_abandon;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          step <= step + 10'd1;
          if (step == DRAIN_LAST) begin
            step <= 10'd0;
            state <= SWEEP;
            if (!abandoned && !record_pending) begin
              pass_normal <= 1'b1;
              pass_start <= 1'b1;
              update_enable <= 1'b1;
            end
            if (!abandoned && record_pending) begin
              dropped_count <= dropped_count + 16'd1;
            end
          end
        end

        SWEEP: begin
          step <= step + 10'd1;
          if (step == TAG_SLOT) begin
            step <= 10'd0;
            state <= FINISH;
          end
        end

        FINISH: begin
          step <= step + 10'd1;
          if (finish_record) begin
            record_load <= pass_normal;
          end
          if (step == FINISH_LAST + 10'd1) begin
            state <= IDLE;
            pass_done <= 1'b1;
            pass_normal <= 1'b0;
            update_enable <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign clearing = (state == CLEAR);
  assign pass_busy = (state == DRAIN) || (state == SWEEP) || (state == FINISH);

  // SWEEP COMMANDS
  // The second register stage retimes the broadcast on its way along the
  // strip, and every bank sees it on the same edge.
  logic        command_valid;
  logic        command_fetch;
  logic        command_tag;
  logic [8:0]  command_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_fetch <= 1'b0;
      command_tag <= 1'b0;
      command_address <= 9'd0;
      sweep_valid <= 1'b0;
      sweep_fetch <= 1'b0;
      sweep_tag <= 1'b0;
      sweep_address <= 9'd0;
    end else begin
      command_valid <= ((state == CLEAR) && !step[9]) || (state == SWEEP);
      command_fetch <= (state == SWEEP) && pass_normal && !step[9];
      command_tag <= (state == SWEEP) && step[9];
      command_address <= step[8:0];
      sweep_valid <= command_valid;
      sweep_fetch <= command_fetch;
      sweep_tag <= command_tag;
      sweep_address <= command_address;
    end
  end

  // ADDER TREE
  // Pairs sit beside their banks, and one extra register on every leg above
  // them covers the run along the strip.
  logic [24:0] lane_sum [8];
  logic [25:0] pair_sum [4];
  logic [25:0] pair_leg [4];
  logic [26:0] quad_sum [2];
  logic [26:0] quad_leg [2];
  logic [27:0] root_sum;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_sum[lane] = lane_sums[lane*25 +: 25];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= 26'(lane_sum[2*pair]) + 26'(lane_sum[2*pair+1]);
      pair_leg[pair] <= pair_sum[pair];
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_sum[quad] <= 27'(pair_leg[2*quad]) + 27'(pair_leg[2*quad+1]);
      quad_leg[quad] <= quad_sum[quad];
    end
    root_sum <= 28'(quad_leg[0]) + 28'(quad_leg[1]);
  end

  // ROOT ALIGNMENT
  logic [ROOT_DELAY-1:0] valid_delay;
  logic                  root_valid;
  logic [9:0]            root_slot;
  logic                  root_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      root_slot <= 10'd0;
    end else begin
      valid_delay <= {valid_delay[ROOT_DELAY-2:0], sweep_valid};
      root_slot <= root_valid ? root_slot + 10'd1 : 10'd0;
    end
  end

  assign root_valid = valid_delay[ROOT_DELAY-1];
  assign root_bin = root_valid && !root_slot[9];

  // RESULT SRAM AND BIN STREAM
  assign result_write = root_bin && (pass_normal || clearing);
  assign result_address = root_slot[8:0];
  assign result_data = {4'd0, clearing ? 28'd0 : root_sum};

  assign bin_valid = root_bin && pass_normal;
  assign bin_last = bin_valid && (root_slot[8:0] == 9'd511);
  assign bin_index = root_slot[8:0];
  assign bin_sum = root_sum;

  // RECORD VALUES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_frame_number <= 16'd0;
      rec_outside <= 32'd0;
      rec_host <= 1'b0;
      track_seen <= 1'b0;
    end else begin
      if (word_valid && frame_end) begin
        rec_frame_number <= frame_number;
      end

      if (root_valid && root_slot[9] && pass_normal) begin
        rec_outside <= {4'd0, root_sum};
      end

      // The update is lost when the host flag is set or a CENTER write
      // executes in the same cycle.
      if (track_update) begin
        rec_host <= host_flag || (exec_write && (exec_addr == CENTER_ADDRESS));
      end

      if (pass_start) begin
        track_seen <= 1'b0;
      end else if (track_update) begin
        track_seen <= 1'b1;
      end
    end
  end

  // SEQUENCE CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((word_valid && frame_end) || frame_abandon) || (state == IDLE));
      assert (!(finish_record && pass_normal) || track_seen);
    end
  end

endmodule

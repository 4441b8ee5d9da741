// Annular virtual detector integrator with radial binning and beam tracking.
// The build of the 135 MHz grade defines VDI_GRADE_MHZ as 135. Without it
// this is the 120 MHz design of release 1.0, and its text elaborates as
// before, so that its netlist stays unchanged.
module vdi #(
  parameter int NUM_MASKS = 4
) (
  input  logic        clk_core,
  input  logic        clk_cmd,
  input  logic        rst_core_n,
  input  logic        rst_cmd_n,
  input  logic        pix_valid,
  input  logic        pix_frame,
  input  logic        pix_line,
  input  logic [95:0] pix_count,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [15:0] cmd_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] scan_in,        // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0] scan_out
);

  logic test_enable;

  assign test_enable = scan_en || scan_mode;
  assign scan_out = 13'd0;

  // CORE RESET
  logic core_rst_n;

  reset_synchronizer core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // COMMANDS
  logic        exec_write;
  logic        exec_read;
  logic [7:0]  exec_addr;
  logic [31:0] exec_wdata;
  logic        reply_free;

  command_interface commands (
    .clk_cmd        (clk_cmd),
    .clk_core       (clk_core),
    .rst_cmd_pin_n  (rst_cmd_n),
    .rst_core_pin_n (rst_core_n),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .exec_write     (exec_write),
    .exec_read      (exec_read),
    .exec_addr      (exec_addr),
    .exec_wdata     (exec_wdata),
    .reply_free     (reply_free)
  );

  // REGISTERS
  logic [31:0]              register_data;
  logic [9:0]               frame_center_x;
  logic [9:0]               frame_center_y;
  logic [2:0]               frame_ring_width;
  logic [NUM_MASKS*5-1:0]   mask_inner;
  logic [NUM_MASKS*5-1:0]   mask_outer;
  logic [NUM_MASKS*16-1:0]  mask_segments;
  logic [11:0]              window_length;
  logic [4:0]               track_inner;
  logic [4:0]               track_outer;
  logic [7:0]               track_gain;
  logic [7:0]               track_step_limit;
  logic [27:0]              track_min;
  logic                     track_update;
  logic [9:0]               track_center_x;
  logic [9:0]               track_center_y;
  logic [9:0]               center_x;
  logic [9:0]               center_y;
  logic                     host_flag;
  logic [15:0]              frame_count;
  logic [15:0]              abandoned_count;
  logic [15:0]              ignored_count;
  logic [15:0]              dropped_count;
  logic [15:0]              stray_count;
  logic                     clearing;
  logic                     frame_active;
  logic                     pass_busy;
  logic                     pass_done;
  logic                     record_pending;
  logic                     frame_start;

  register_file #(
    .NUM_MASKS (NUM_MASKS)
  ) registers (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .exec_write       (exec_write),
    .exec_read        (exec_read),
    .exec_addr        (exec_addr),
    .exec_wdata       (exec_wdata),
    .read_data        (register_data),
    .frame_start      (frame_start),
    .frame_center_x   (frame_center_x),
    .frame_center_y   (frame_center_y),
    .frame_ring_width (frame_ring_width),
    .mask_inner       (mask_inner),
    .mask_outer       (mask_outer),
    .mask_segments    (mask_segments),
    .window_length    (window_length),
    .track_inner      (track_inner),
    .track_outer      (track_outer),
    .track_gain       (track_gain),
    .track_step_limit (track_step_limit),
    .track_min        (track_min),
    .track_update     (track_update),
    .track_center_x   (track_center_x),
    .track_center_y   (track_center_y),
    .center_x         (center_x),
    .center_y         (center_y),
    .host_flag        (host_flag),
    .frame_count      (frame_count),
    .abandoned_count  (abandoned_count),
    .ignored_count    (ignored_count),
    .dropped_count    (dropped_count),
    .stray_count      (stray_count),
    .status           ({1'b0, record_pending, pass_busy, frame_active, clearing})
  );

  // PIXEL INPUT
  logic        word_valid;
  logic [12:0] word_index;
  logic [95:0] word_count;
  logic        frame_end;
  logic        frame_abandon;
  logic [15:0] frame_number;

  pixel_input pixels (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .pix_valid       (pix_valid),
    .pix_frame       (pix_frame),
    .pix_line        (pix_line),
    .pix_count       (pix_count),
    .clearing        (clearing),
    .pass_done       (pass_done),
    .frame_start     (frame_start),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_count      (word_count),
    .frame_end       (frame_end),
    .frame_abandon   (frame_abandon),
    .frame_active    (frame_active),
    .frame_number    (frame_number),
    .frame_count     (frame_count),
    .abandoned_count (abandoned_count),
    .ignored_count   (ignored_count),
    .stray_count     (stray_count)
  );

  // FRAME CENTER TO THE LANES
  // Two stages match the three-cycle word delay of the pixel input, so
  // word 0 meets the new shadow copy. The ring width leaves the first stage
  // in pixels rather than minus one.
  logic [9:0] center_x_stage;
  logic [9:0] center_y_stage;
  logic [3:0] ring_width_stage;
  logic [9:0] lane_center_x;
  logic [9:0] lane_center_y;
  logic [3:0] lane_ring_width;

  always_ff @(posedge clk_core) begin
    center_x_stage <= frame_center_x;
    center_y_stage <= frame_center_y;
    ring_width_stage <= {1'b0, frame_ring_width} + 4'd1;
    lane_center_x <= center_x_stage;
    lane_center_y <= center_y_stage;
    lane_ring_width <= ring_width_stage;
  end

  // LANE CLOCK ENABLE
  // The lanes run while words arrive and for ten cycles after the last one,
  // which clears the valid bit out of their nine stages. They also run during
  // reset and the clear after it, so every stage starts from a known state.
  logic [3:0] lane_drain;
  logic       lane_enable;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_drain <= 4'd0;
    end else if (word_valid) begin
      lane_drain <= 4'd10;
    end else if (lane_drain != 4'd0) begin
      lane_drain <= lane_drain - 4'd1;
    end
  end

  assign lane_enable = word_valid || (lane_drain != 4'd0) || clearing;

  // LANES
  logic         sweep_valid;
  logic         sweep_fetch;
  logic         sweep_tag;
  logic [8:0]   sweep_address;
  logic [199:0] lane_sums;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        lane_clk;
    logic        pixel_valid;
    logic        pixel_inside;
    logic [8:0]  pixel_bin;
    logic [11:0] pixel_count;

`ifdef VDI_GRADE_MHZ
    // FRAME CENTER COPY
    // In the faster grade each lane loads its own second stage from the
    // shared first one, with the same timing, so that no register drives
    // lanes at both ends of the strip. Keep stops synthesis from merging the
    // eight equal copies.
    logic [9:0]  copy_center_x;
    logic [9:0]  copy_center_y;
    logic [3:0]  copy_ring_width;

    (* keep *) always_ff @(posedge clk_core) begin
      copy_center_x <= center_x_stage;
      copy_center_y <= center_y_stage;
      copy_ring_width <= ring_width_stage;
    end
`endif

    clock_gate lane_clock (
      .clk         (clk_core),
      .enable      (lane_enable),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    geometry_lane #(
      .LANE (3'(lane))
    ) geometry (
      .clk          (lane_clk),
      .rst_n        (core_rst_n),
      .word_valid   (word_valid),
      .word_index   (word_index),
      .word_count   (word_count[12*lane +: 12]),
`ifdef VDI_GRADE_MHZ
      .center_x     (copy_center_x),
      .center_y     (copy_center_y),
      .ring_width   (copy_ring_width),
`else
      .center_x     (lane_center_x),
      .center_y     (lane_center_y),
      .ring_width   (lane_ring_width),
`endif
      .pixel_valid  (pixel_valid),
      .pixel_inside (pixel_inside),
      .pixel_bin    (pixel_bin),
      .pixel_count  (pixel_count)
    );

    bin_update update (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_mode     (scan_mode),
      .pixel_valid   (pixel_valid),
      .pixel_inside  (pixel_inside),
      .pixel_bin     (pixel_bin),
      .pixel_count   (pixel_count),
      .sweep_valid   (sweep_valid),
      .sweep_fetch    (sweep_fetch),
      .sweep_tag     (sweep_tag),
      .sweep_address (sweep_address),
      .bin_sum       (lane_sums[25*lane +: 25])
    );
  end

  // COMBINE
  logic        result_write;
  logic [8:0]  result_write_address;
  logic [31:0] result_write_data;
  logic        update_enable;
  logic        pass_start;
  logic        bin_valid;
  logic        bin_last;
  logic [8:0]  bin_index;
  logic [27:0] bin_sum;
  logic        record_load;
  logic [15:0] rec_frame_number;
  logic        rec_host;
  logic [31:0] rec_outside;

  combine_unit combine (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .word_valid       (word_valid),
    .frame_end        (frame_end),
    .frame_abandon    (frame_abandon),
    .frame_number     (frame_number),
    .record_pending   (record_pending),
    .sweep_valid      (sweep_valid),
    .sweep_fetch       (sweep_fetch),
    .sweep_tag        (sweep_tag),
    .sweep_address    (sweep_address),
    .lane_sums        (lane_sums),
    .result_write     (result_write),
    .result_address   (result_write_address),
    .result_data      (result_write_data),
    .update_enable    (update_enable),
    .pass_start       (pass_start),
    .bin_valid        (bin_valid),
    .bin_last         (bin_last),
    .bin_index        (bin_index),
    .bin_sum          (bin_sum),
    .track_update     (track_update),
    .host_flag        (host_flag),
    .exec_write       (exec_write),
    .exec_addr        (exec_addr),
    .clearing         (clearing),
    .pass_busy        (pass_busy),
    .pass_done        (pass_done),
    .dropped_count    (dropped_count),
    .record_load      (record_load),
    .rec_frame_number (rec_frame_number),
    .rec_host         (rec_host),
    .rec_outside      (rec_outside)
  );

  // RESULT SRAM
  logic        result_read;
  logic [8:0]  result_read_address;
  logic [31:0] result_read_data;

  bank_sram result_bank (
    .clk           (clk_core),
    .scan_mode     (scan_mode),
    .read_enable   (result_read),
    .read_address  (result_read_address),
    .read_data     (result_read_data),
    .write_enable  (result_write),
    .write_address (result_write_address),
    .write_data    (result_write_data)
  );

  // MASKS AND TRACKER
  logic                    update_clk;
  logic [NUM_MASKS*40-1:0] window_sums;
  logic                    window_end;
  logic                    held;

  // Open during reset and the clear too, like the lane clocks.
  clock_gate update_clock (
    .clk         (clk_core),
    .enable      (update_enable || clearing),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  mask_integrator #(
    .NUM_MASKS (NUM_MASKS)
  ) masks (
    .clk           (update_clk),
    .rst_n         (core_rst_n),
    .pass_start    (pass_start),
    .bin_valid     (bin_valid),
    .bin_last      (bin_last),
    .bin_index     (bin_index),
    .bin_sum       (bin_sum),
    .mask_inner    (mask_inner),
    .mask_outer    (mask_outer),
    .mask_segments (mask_segments),
    .window_length (window_length),
    .window_sums   (window_sums),
    .window_end    (window_end)
  );

  center_tracker tracker (
    .clk              (update_clk),
    .rst_n            (core_rst_n),
    .pass_start       (pass_start),
    .bin_valid        (bin_valid),
    .bin_last         (bin_last),
    .bin_index        (bin_index),
    .bin_sum          (bin_sum),
    .track_inner      (track_inner),
    .track_outer      (track_outer),
    .track_gain       (track_gain),
    .track_step_limit (track_step_limit),
    .track_min        (track_min),
    .frame_center_x   (lane_center_x),
    .frame_center_y   (lane_center_y),
    .track_update     (track_update),
    .track_center_x   (track_center_x),
    .track_center_y   (track_center_y),
    .held             (held)
  );

  // OUTPUT STREAM
  output_stream #(
    .NUM_MASKS (NUM_MASKS)
  ) stream (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_first          (out_first),
    .out_last           (out_last),
    .exec_read          (exec_read),
    .exec_addr          (exec_addr),
    .read_data          (register_data),
    .reply_free         (reply_free),
    .record_load        (record_load),
    .rec_frame_number   (rec_frame_number),
    .rec_window_end     (window_end),
    .rec_held           (held),
    .rec_host           (rec_host),
    .rec_center_x       (center_x),
    .rec_center_y       (center_y),
    .rec_frame_center_x (lane_center_x),
    .rec_frame_center_y (lane_center_y),
    .rec_outside        (rec_outside),
    .rec_mask_sums      (window_sums),
    .record_pending     (record_pending),
    .result_read        (result_read),
    .result_addr        (result_read_address),
    .result_data        (result_read_data)
  );

endmodule

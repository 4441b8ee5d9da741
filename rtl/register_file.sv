// Configuration and status registers with the per-frame shadow copy of the beam center.
module register_file #(
  parameter int NUM_MASKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    exec_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    exec_read,
  input  logic [7:0]              exec_addr,
  input  logic [31:0]             exec_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             read_data,
  input  logic                    frame_start,
  output logic [9:0]              frame_center_x,
  output logic [9:0]              frame_center_y,
  output logic [2:0]              frame_ring_width,
  output logic [NUM_MASKS*5-1:0]  mask_inner,
  output logic [NUM_MASKS*5-1:0]  mask_outer,
  output logic [NUM_MASKS*16-1:0] mask_segments,
  output logic [11:0]             window_length,
  output logic [4:0]              track_inner,
  output logic [4:0]              track_outer,
  output logic [7:0]              track_gain,
  output logic [7:0]              track_step_limit,
  output logic [27:0]             track_min,
  input  logic                    track_update,
  input  logic [9:0]              track_center_x,
  input  logic [9:0]              track_center_y,
  output logic [9:0]              center_x,
  output logic [9:0]              center_y,
  output logic                    host_flag,
  input  logic [15:0]             frame_count,
  input  logic [15:0]             abandoned_count,
  input  logic [15:0]             ignored_count,
  input  logic [15:0]             dropped_count,
  input  logic [15:0]             stray_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]              status
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PARAMS = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h03;
  localparam logic [7:0] ADDR_CENTER = 8'h04;
  localparam logic [7:0] ADDR_RING_WIDTH = 8'h05;
  localparam logic [7:0] ADDR_WINDOW = 8'h06;
  localparam logic [7:0] ADDR_TRACK_RINGS = 8'h08;
  localparam logic [7:0] ADDR_TRACK_GAIN = 8'h09;
  localparam logic [7:0] ADDR_TRACK_MIN = 8'h0A;
  localparam logic [7:0] ADDR_ABANDONED = 8'h10;
  localparam logic [7:0] ADDR_IGNORED = 8'h11;
  localparam logic [7:0] ADDR_DROPPED = 8'h12;
  localparam logic [7:0] ADDR_STRAY_WORDS = 8'h13;
  localparam int MASK_BASE = 'h20;

  localparam logic [11:0] RECORD_LENGTH = 12'(516 + 2 * NUM_MASKS);
  localparam logic [31:0] ID_VALUE = 32'h5644_4901;
  localparam logic [31:0] PARAMS_VALUE = {4'd0, RECORD_LENGTH, 4'd0, 4'd8, 3'd0, 5'(NUM_MASKS)};

  // WRITE DECODE
  logic center_write;
  logic ring_width_write;
  logic window_write;
  logic track_rings_write;
  logic track_gain_write;
  logic track_min_write;

  assign center_write = exec_write && (exec_addr == ADDR_CENTER);
  assign ring_width_write = exec_write && (exec_addr == ADDR_RING_WIDTH);
  assign window_write = exec_write && (exec_addr == ADDR_WINDOW);
  assign track_rings_write = exec_write && (exec_addr == ADDR_TRACK_RINGS);
  assign track_gain_write = exec_write && (exec_addr == ADDR_TRACK_GAIN);
  assign track_min_write = exec_write && (exec_addr == ADDR_TRACK_MIN);

  // BEAM CENTER AND HOST FLAG
  // A host write in the tracker's update cycle wins, and one in the word-0
  // cycle still sets the flag after the clear.
  logic [2:0] ring_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_x <= 10'd512;
      center_y <= 10'd512;
      host_flag <= 1'b0;
    end else begin
      if (center_write) begin
        center_x <= exec_wdata[9:0];
        center_y <= exec_wdata[25:16];
      end else if (track_update && !host_flag) begin
        center_x <= track_center_x;
        center_y <= track_center_y;
      end

      if (center_write) begin
        host_flag <= 1'b1;
      end else if (frame_start) begin
        host_flag <= 1'b0;
      end
    end
  end

  // FRAME SHADOW COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_center_x <= 10'd512;
      frame_center_y <= 10'd512;
      frame_ring_width <= 3'd3;
    end else if (frame_start) begin
      frame_center_x <= center_x;
      frame_center_y <= center_y;
      frame_ring_width <= ring_width;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_width <= 3'd3;
      window_length <= 12'd0;
      track_inner <= 5'd0;
      track_outer <= 5'd31;
      track_gain <= 8'd0;
      track_step_limit <= 8'd8;
      track_min <= 28'd1;
    end else begin
      if (ring_width_write) begin
        ring_width <= exec_wdata[2:0];
      end

      if (window_write) begin
        window_length <= exec_wdata[11:0];
      end

      if (track_rings_write) begin
        track_inner <= exec_wdata[4:0];
        track_outer <= exec_wdata[12:8];
      end

      if (track_gain_write) begin
        track_gain <= exec_wdata[7:0];
        track_step_limit <= exec_wdata[23:16];
      end

      if (track_min_write) begin
        track_min <= exec_wdata[27:0];
      end
    end
  end

  // MASK REGISTERS
  for (genvar m = 0; m < NUM_MASKS; m++) begin : g_mask
    localparam logic [7:0] ADDR_RINGS = 8'(MASK_BASE + 2 * m);
    localparam logic [7:0] ADDR_SEGMENTS = 8'(MASK_BASE + 2 * m + 1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_inner[m*5 +: 5] <= 5'd0;
        mask_outer[m*5 +: 5] <= 5'd31;
        mask_segments[m*16 +: 16] <= 16'hFFFF;
      end else begin
        if (exec_write && (exec_addr == ADDR_RINGS)) begin
          mask_inner[m*5 +: 5] <= exec_wdata[4:0];
          mask_outer[m*5 +: 5] <= exec_wdata[12:8];
        end

        if (exec_write && (exec_addr == ADDR_SEGMENTS)) begin
          mask_segments[m*16 +: 16] <= exec_wdata[15:0];
        end
      end
    end
  end

  // READ MULTIPLEXER
  // The value is driven for every address, so exec_read is not needed here.
  always_comb begin
    read_data = 32'd0;
    case (exec_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_PARAMS: read_data = PARAMS_VALUE;
      ADDR_STATUS: read_data = {27'd0, host_flag, status[3:0]};
      ADDR_FRAME_COUNT: read_data = {16'd0, frame_count};
      ADDR_CENTER: read_data = {6'd0, center_y, 6'd0, center_x};
      ADDR_RING_WIDTH: read_data = {29'd0, ring_width};
      ADDR_WINDOW: read_data = {20'd0, window_length};
      ADDR_TRACK_RINGS: read_data = {19'd0, track_outer, 3'd0, track_inner};
      ADDR_TRACK_GAIN: read_data = {8'd0, track_step_limit, 8'd0, track_gain};
      ADDR_TRACK_MIN: read_data = {4'd0, track_min};
      ADDR_ABANDONED: read_data = {16'd0, abandoned_count};
      ADDR_IGNORED: read_data = {16'd0, ignored_count};
      ADDR_DROPPED: read_data = {16'd0, dropped_count};
      ADDR_STRAY_WORDS: read_data = {16'd0, stray_count};
      default: begin
        for (int m = 0; m < NUM_MASKS; m++) begin
          if (exec_addr == 8'(MASK_BASE + 2 * m)) begin
            read_data = {19'd0, mask_outer[m*5 +: 5], 3'd0, mask_inner[m*5 +: 5]};
          end
          if (exec_addr == 8'(MASK_BASE + 2 * m + 1)) begin
            read_data = {16'd0, mask_segments[m*16 +: 16]};
          end
        end
      end
    endcase
  end

endmodule

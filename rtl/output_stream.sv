// Output stream of frame records and read replies with result SRAM prefetch.
module output_stream #(
  parameter int NUM_MASKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [31:0]             out_data,
  output logic                    out_first,
  output logic                    out_last,
  input  logic                    exec_read,
  input  logic [7:0]              exec_addr,
  input  logic [31:0]             read_data,
  output logic                    reply_free,
  input  logic                    record_load,
  input  logic [15:0]             rec_frame_number,
  input  logic                    rec_window_end,
  input  logic                    rec_held,
  input  logic                    rec_host,
  input  logic [9:0]              rec_center_x,
  input  logic [9:0]              rec_center_y,
  input  logic [9:0]              rec_frame_center_x,
  input  logic [9:0]              rec_frame_center_y,
  input  logic [31:0]             rec_outside,
  input  logic [NUM_MASKS*40-1:0] rec_mask_sums,
  output logic                    record_pending,
  output logic                    result_read,
  output logic [8:0]              result_addr,
  input  logic [31:0]             result_data
);

  localparam int REGISTER_WORDS = 4 + 2 * NUM_MASKS;
  localparam logic [11:0] RECORD_LENGTH = 12'(REGISTER_WORDS + 512);
  localparam logic [9:0] LAST_REGISTER_WORD = 10'(REGISTER_WORDS - 1);
  localparam logic [3:0] TYPE_RECORD = 4'd1;
  localparam logic [3:0] TYPE_REPLY = 4'd2;
  localparam logic [2:0] DEPTH = 3'd4;

  // RECORD REGISTERS
  logic [15:0]              record_frame_number;
  logic [2:0]               record_flags;
  logic [9:0]               record_center_x;
  logic [9:0]               record_center_y;
  logic [9:0]               record_frame_center_x;
  logic [9:0]               record_frame_center_y;
  logic [31:0]              record_outside;
  logic [NUM_MASKS*40-1:0]  record_mask_sums;

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_frame_number <= rec_frame_number;
      record_flags <= {rec_window_end, rec_held, rec_host};
      record_center_x <= rec_center_x;
      record_center_y <= rec_center_y;
      record_frame_center_x <= rec_frame_center_x;
      record_frame_center_y <= rec_frame_center_y;
      record_outside <= rec_outside;
      record_mask_sums <= rec_mask_sums;
    end
  end

  // REPLY SLOT
  logic        reply_valid;
  logic [7:0]  reply_addr;
  logic [31:0] reply_data;

  always_ff @(posedge clk) begin
    if (exec_read) begin
      reply_addr <= exec_addr;
      reply_data <= read_data;
    end
  end

  assign reply_free = !reply_valid;

  // PACKET SEQUENCER
  // Words are issued ahead of the output. Occupancy counts issued words not
  // yet in the output register, which bounds the buffer below.
  logic       packet_active;
  logic       packet_record;
  logic       record_queued;    // loaded and not yet started
  logic       bin_phase;
  logic [9:0] word_number;
  logic [8:0] bin_address;
  logic [2:0] occupancy;
  logic       issue;
  logic       issue_last;
  logic       out_load;

  assign issue = packet_active && (occupancy != DEPTH);
  assign issue_last = packet_record ? (bin_phase && (bin_address == 9'd511)) : word_number[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_record <= 1'b0;
      record_queued <= 1'b0;
      bin_phase <= 1'b0;
      word_number <= 10'd0;
      bin_address <= 9'd0;
      reply_valid <= 1'b0;
    end else begin
      if (!packet_active) begin
        word_number <= 10'd0;
        bin_phase <= 1'b0;
        bin_address <= 9'd0;
        if (reply_valid) begin
          packet_active <= 1'b1;
          packet_record <= 1'b0;
        end else if (record_queued) begin
          packet_active <= 1'b1;
          packet_record <= 1'b1;
          record_queued <= 1'b0;
        end
      end else if (issue) begin
        word_number <= word_number + 10'd1;
        if (bin_phase) begin
          bin_address <= bin_address + 9'd1;
        end
        if (packet_record && (word_number == LAST_REGISTER_WORD)) begin
          bin_phase <= 1'b1;
        end
        if (issue_last) begin
          packet_active <= 1'b0;
          if (!packet_record) begin
            reply_valid <= 1'b0;
          end
        end
      end

      if (record_load) begin
        record_queued <= 1'b1;
      end

      if (exec_read) begin
        reply_valid <= 1'b1;
      end
    end
  end

  assign result_read = issue && bin_phase;
  assign result_addr = bin_address;

  // WORD SELECT
  logic [31:0] issue_word;

  always_comb begin
    issue_word = 32'd0;
    if (!packet_record) begin
      issue_word = word_number[0] ? reply_data : {TYPE_REPLY, 12'd2, 8'd0, reply_addr};
    end else begin
      case (word_number)
        10'd0: issue_word = {TYPE_RECORD, RECORD_LENGTH, record_frame_number};
        10'd1: issue_word = {record_flags, 3'd0, record_center_y, 6'd0, record_center_x};
        10'd2: issue_word = {6'd0, record_frame_center_y, 6'd0, record_frame_center_x};
        10'd3: issue_word = record_outside;
        default: begin
          for (int m = 0; m < NUM_MASKS; m++) begin
            if (word_number == 10'(4 + 2 * m)) begin
              issue_word = record_mask_sums[m*40 +: 32];
            end
            if (word_number == 10'(5 + 2 * m)) begin
              issue_word = {24'd0, record_mask_sums[m*40+32 +: 8]};
            end
          end
        end
      endcase
    end
  end

  // READ PIPELINE
  // SRAM data arrives late in the cycle after the read, so it is captured
  // every cycle without an enable and selected one cycle later.
  logic        stage1_valid;
  logic        stage1_bin;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_record;
  logic [31:0] stage1_word;
  logic        stage2_valid;
  logic        stage2_bin;
  logic        stage2_first;
  logic        stage2_last;
  logic        stage2_record;
  logic [31:0] stage2_word;
  logic [31:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_bin <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_record <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_bin <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage2_record <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_bin <= bin_phase;
      stage1_first <= (word_number == 10'd0);
      stage1_last <= issue_last;
      stage1_record <= packet_record;
      stage2_valid <= stage1_valid;
      stage2_bin <= stage1_bin;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage2_record <= stage1_record;
    end
  end

  always_ff @(posedge clk) begin
    stage1_word <= issue_word;
    stage2_word <= stage1_word;
    pin_data <= result_data;
  end

  // BUFFER
  logic [34:0] buffer [4];      // {record, first, last, data}
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [2:0]  buffer_count;
  logic [34:0] buffer_head;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      buffer[buffer_write] <= {stage2_record, stage2_first, stage2_last, stage2_bin ? pin_data : stage2_word};
    end
  end

  assign buffer_head = buffer[buffer_read];
  assign out_load = (buffer_count != 3'd0) && (!out_valid || out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
      occupancy <= 3'd0;
    end else begin
      if (stage2_valid) begin
        buffer_write <= buffer_write + 2'd1;
      end

      if (out_load) begin
        buffer_read <= buffer_read + 2'd1;
      end

      buffer_count <= buffer_count + {2'd0, stage2_valid} - {2'd0, out_load};
      occupancy <= occupancy + {2'd0, issue} - {2'd0, out_load};
    end
  end

  // OUTPUT REGISTER
  logic out_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_record <= 1'b0;
      out_data <= 32'd0;
      record_pending <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
        out_record <= buffer_head[34];
        out_first <= buffer_head[33];
        out_last <= buffer_head[32];
        out_data <= buffer_head[31:0];
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end

      if (record_load) begin
        record_pending <= 1'b1;
      end else if (out_valid && out_ready && out_last && out_record) begin
        record_pending <= 1'b0;
      end
    end
  end

endmodule

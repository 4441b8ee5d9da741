// North pixel input with the framing checks and a fixed three-cycle word delay.
module pixel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_frame,
  input  logic        pix_line,
  input  logic [95:0] pix_count,
  input  logic        clearing,
  input  logic        pass_done,
  output logic        frame_start,
  output logic        word_valid,
  output logic [12:0] word_index,
  output logic [95:0] word_count,
  output logic        frame_end,
  output logic        frame_abandon,
  output logic        frame_active,
  output logic [15:0] frame_number,
  output logic [15:0] frame_count,
  output logic [15:0] abandoned_count,
  output logic [15:0] ignored_count,
  output logic [15:0] stray_count
);

  localparam logic [12:0] LAST_WORD = 13'd8191;

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_frame;
  logic        in_line;
  logic [95:0] in_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
      in_line <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_frame <= pix_frame;
      in_line <= pix_line;
    end
  end

  always_ff @(posedge clk) begin
    in_count <= pix_count;
  end

  // FRAMING CHECK
  logic        active;
  logic        pending;       // waiting for the pass of the last ended frame
  logic [12:0] expected;      // index of the next word, 0 while no frame is active
  logic        ready;
  logic        new_marker;
  logic        take;
  logic        ignore;
  logic        line_wanted;
  logic        first_good;
  logic        word_good;
  logic        bin_word;
  logic        abandon;
  logic        complete;

  assign ready = !clearing && !pending;
  assign new_marker = in_valid && in_frame && !active;
  assign take = new_marker && ready;
  assign ignore = new_marker && !ready;
  assign line_wanted = (expected[4:0] == 5'd0);
  assign first_good = take && in_line;
  assign word_good = in_valid && active && !in_frame && (in_line == line_wanted);
  assign bin_word = first_good || word_good;
  assign abandon = (take && !in_line) || (in_valid && active && !word_good);
  assign complete = word_good && (expected == LAST_WORD);

  assign frame_start = first_good;
  assign frame_active = active;

  // FRAME STATE
  // The word counter wraps from 8191 back to 0 on the last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      expected <= 13'd0;
      pending <= 1'b0;
    end else begin
      if (first_good) begin
        active <= 1'b1;
      end else if (complete || abandon) begin
        active <= 1'b0;
      end

      if (bin_word) begin
        expected <= expected + 13'd1;
      end else if (abandon) begin
        expected <= 13'd0;
      end

      if (complete || abandon) begin
        pending <= 1'b1;
      end else if (pass_done) begin
        pending <= 1'b0;
      end
    end
  end

  // COUNTERS
  logic [15:0] taken_number;  // number of the last frame with frame_start

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      ignored_count <= 16'd0;
      abandoned_count <= 16'd0;
      stray_count <= 16'd0;
      taken_number <= 16'd0;
    end else begin
      if (new_marker) begin
        frame_count <= frame_count + 16'd1;
      end

      if (ignore) begin
        ignored_count <= ignored_count + 16'd1;
      end

      if (abandon) begin
        abandoned_count <= abandoned_count + 16'd1;
      end

      if (in_valid && !bin_word) begin
        stray_count <= stray_count + 16'd1;
      end

      if (first_good) begin
        taken_number <= frame_count;
      end
    end
  end

  // WORD DELAY
  logic        delay1_valid;
  logic        delay1_start;
  logic        delay1_end;
  logic        delay1_abandon;
  logic [12:0] delay1_index;
  logic [95:0] delay1_count;
  logic        delay2_valid;
  logic        delay2_start;
  logic        delay2_end;
  logic        delay2_abandon;
  logic [12:0] delay2_index;
  logic [95:0] delay2_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_valid <= 1'b0;
      delay1_start <= 1'b0;
      delay1_end <= 1'b0;
      delay1_abandon <= 1'b0;
      delay2_valid <= 1'b0;
      delay2_start <= 1'b0;
      delay2_end <= 1'b0;
      delay2_abandon <= 1'b0;
      word_valid <= 1'b0;
      frame_end <= 1'b0;
      frame_abandon <= 1'b0;
      frame_number <= 16'd0;
    end else begin
      delay1_valid <= bin_word;
      delay1_start <= first_good;
      delay1_end <= complete;
      delay1_abandon <= abandon;

      delay2_valid <= delay1_valid;
      delay2_start <= delay1_start;
      delay2_end <= delay1_end;
      delay2_abandon <= delay1_abandon;

      word_valid <= delay2_valid;
      frame_end <= delay2_end;
      frame_abandon <= delay2_abandon;

      if (delay2_start) begin
        frame_number <= taken_number;
      end
    end
  end

  always_ff @(posedge clk) begin
    delay1_index <= expected;
    delay1_count <= in_count;
    delay2_index <= delay1_index;
    delay2_count <= delay1_count;
    word_index <= delay2_index;
    word_count <= delay2_count;
  end

endmodule

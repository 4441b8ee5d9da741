// Four-entry clock-crossing FIFO with Gray pointers that are never reset asynchronously.
module async_fifo #(
  parameter int WIDTH = 41
) (
  input  logic             write_clk,
  input  logic             write_rst_n,   // withholds publication of a slot written near its assertion
  input  logic             write_clear,   // synchronous pointer clear
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_hold,     // no pops, the read pointer follows the write pointer
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    logic [2:0] value;
    value[2] = gray[2];
    value[1] = gray[2] ^ gray[1];
    value[0] = gray[2] ^ gray[1] ^ gray[0];
    return value;
  endfunction

  // STORAGE
  logic [WIDTH-1:0] slots [4];
  logic [2:0]       write_count;      // slots written, binary
  logic [2:0]       read_pointer;     // Gray

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      slots[write_count[1:0]] <= write_data;
    end
  end

  // WRITE SIDE
  // A slot is published one edge after it is written. The publish flag is
  // reset with the assembler, so a slot written as the reset asserts is never
  // published, and the pointer moves by one Gray bit through an AND gate only.
  logic [2:0] write_pointer;          // published, Gray
  logic       publish;
  logic [2:0] write_flip;
  logic [2:0] read_pointer_synced;
  logic [2:0] read_count_synced;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_count <= 3'd0;
    end else if (write_enable) begin
      write_count <= write_count + 3'd1;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      publish <= 1'b0;
    end else begin
      publish <= write_enable && !write_clear;
    end
  end

  assign write_flip = (to_gray(write_count) ^ write_pointer) & {3{publish}};

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer ^ write_flip;
    end
  end

  synchronizer #(.WIDTH(3)) read_pointer_sync (
    .clk   (write_clk),
    .rst_n (1'b1),
    .d     (read_pointer),
    .q     (read_pointer_synced)
  );

  assign read_count_synced = to_binary(read_pointer_synced);
  assign write_full = (write_count - read_count_synced) == 3'd4;

  // READ SIDE
  // The read pointer has no reset. While held it copies the synchronized
  // write pointer, so the FIFO comes out of any reset empty.
  logic [2:0] write_pointer_synced;
  logic [2:0] read_count;
  logic [2:0] read_flip;

  synchronizer #(.WIDTH(3)) write_pointer_sync (
    .clk   (read_clk),
    .rst_n (1'b1),
    .d     (write_pointer),
    .q     (write_pointer_synced)
  );

  assign read_count = to_binary(read_pointer);
  assign read_valid = !read_hold && (read_pointer != write_pointer_synced);
  assign read_data = slots[read_count[1:0]];
  assign read_flip = (to_gray(read_count + 3'd1) ^ read_pointer) & {3{read_enable && read_valid}};

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_pointer <= write_pointer_synced;
    end else begin
      read_pointer <= read_pointer ^ read_flip;
    end
  end

endmodule

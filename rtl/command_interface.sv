// Command packet assembler, packet FIFO into the core clock and decoder.
module command_interface (
  input  logic        clk_cmd,
  input  logic        clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_cmd_pin_n,    // also sampled as data by plain synchronizers
  input  logic        rst_core_pin_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [15:0] cmd_data,
  output logic        exec_write,
  output logic        exec_read,
  output logic [7:0]  exec_addr,
  output logic [31:0] exec_wdata,
  input  logic        reply_free
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;

  // COMMAND CLOCK RESETS
  logic cmd_rst_n;          // assembler reset
  logic cmd_run;            // command reset released, plain synchronizer
  logic core_run_cmd;       // core reset released, seen on clk_cmd

  reset_synchronizer cmd_reset_sync (
    .clk       (clk_cmd),
    .rst_in_n  (rst_cmd_pin_n),
    .scan_mode (scan_mode),
    .rst_out_n (cmd_rst_n)
  );

  synchronizer cmd_run_sync (
    .clk   (clk_cmd),
    .rst_n (1'b1),
    .d     (rst_cmd_pin_n),
    .q     (cmd_run)
  );

  synchronizer core_run_cmd_sync (
    .clk   (clk_cmd),
    .rst_n (cmd_rst_n),
    .d     (rst_core_pin_n),
    .q     (core_run_cmd)
  );

  // ASSEMBLER
  logic        fifo_full;
  logic        accept;
  logic [1:0]  word_phase;  // 0 header, 1 data bits 31:16, 2 data bits 15:0
  logic [7:0]  packet_addr;
  logic [15:0] data_high;
  logic        push;
  logic [40:0] push_packet;

  assign cmd_ready = cmd_rst_n && cmd_run && core_run_cmd && !fifo_full;
  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk_cmd or negedge cmd_rst_n) begin
    if (!cmd_rst_n) begin
      word_phase <= 2'd0;
    end else if (accept) begin
      case (word_phase)
        2'd0: word_phase <= (cmd_data[15:12] == OPCODE_WRITE) ? 2'd1 : 2'd0;
        2'd1: word_phase <= 2'd2;
        default: word_phase <= 2'd0;
      endcase
    end
  end

  always_ff @(posedge clk_cmd) begin
    if (accept && (word_phase == 2'd0)) begin
      packet_addr <= cmd_data[7:0];
    end

    if (accept && (word_phase == 2'd1)) begin
      data_high <= cmd_data;
    end
  end

  // Other opcodes are taken as one-word packets and never pushed.
  assign push = accept && (((word_phase == 2'd0) && (cmd_data[15:12] == OPCODE_READ)) || (word_phase == 2'd2));

  always_comb begin
    if (word_phase == 2'd2) begin
      push_packet = {1'b1, packet_addr, data_high, cmd_data};
    end else begin
      push_packet = {1'b0, cmd_data[7:0], 32'd0};
    end
  end

  // PACKET FIFO
  logic        core_hold;
  logic        pop;
  logic        head_valid;
  logic [40:0] head_packet;

  async_fifo #(.WIDTH(41)) packet_fifo (
    .write_clk    (clk_cmd),
    .write_rst_n  (cmd_rst_n),
    .write_clear  (!cmd_run),
    .write_enable (push),
    .write_data   (push_packet),
    .write_full   (fifo_full),
    .read_clk     (clk_core),
    .read_hold    (core_hold),
    .read_enable  (pop),
    .read_valid   (head_valid),
    .read_data    (head_packet)
  );

  // CORE CLOCK HOLD
  // Both resets reach the read side through plain synchronizers, so the read
  // pointer never changes asynchronously.
  logic cmd_run_core;
  logic core_run_core;

  synchronizer cmd_run_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_cmd_pin_n),
    .q     (cmd_run_core)
  );

  synchronizer core_run_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_pin_n),
    .q     (core_run_core)
  );

  assign core_hold = !cmd_run_core || !core_run_core;

  // DECODER
  // core_rst_n only blocks pops here. The pointer logic takes it through a
  // single-bit Gray step, so its asynchronous assertion cannot corrupt the pointer.
  assign pop = head_valid && reply_free && core_rst_n;
  assign exec_write = pop && head_packet[40];
  assign exec_read = pop && !head_packet[40];
  assign exec_addr = head_packet[39:32];
  assign exec_wdata = head_packet[31:0];

endmodule

// Two-flop synchronizer model whose first stage may take a changing bit one edge late.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] late;    // bit held back at the last edge
  logic [31:0]      state;

  // Every instance draws from its own stream, seeded from +seed and its own path.
  initial begin
    int    seed;
    string path;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    path = $sformatf("%m");
    state = 32'h811C_9DC5 ^ (32'(seed) * 32'h9E37_79B1);
    for (int i = 0; i < path.len(); i++)
      state = (state ^ 32'(path[i])) * 32'h0100_0193;
    if (state == 0)
      state = 32'h2545_F491;
  end

  function automatic logic [31:0] next_state(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      late <= '0;
      q <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        state = next_state(state);
        if (d[i] != meta[i] && !late[i] && state[16]) begin
          late[i] <= 1'b1;
        end else begin
          meta[i] <= d[i];
          late[i] <= 1'b0;
        end
      end
      q <= meta;
    end
  end

endmodule

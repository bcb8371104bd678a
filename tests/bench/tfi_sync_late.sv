module tfi_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic             held;
  bit               random_delay = 1'b0;
  int unsigned      random_state;

  // The first stage may keep its old word for one more edge after its input changes,
  // never twice in a row. The whole word is held so that a Gray pointer only ever shows
  // a value that it had. Each instance seeds its own generator from its path, so the
  // bench's own random sequence is the same with the option on or off.
  initial begin
    int unsigned seed = 1;
    string path = $sformatf("%m");
    if ($test$plusargs("sync_random_delay")) begin
      random_delay = 1'b1;
      void'($value$plusargs("sync_random_delay=%d", seed));
    end
    random_state = seed * 32'h9E37_79B9;
    foreach (path[i])
      random_state = (random_state ^ int'(path[i])) * 32'h0100_0193;
    if (random_state == 0)
      random_state = 1;
  end

  function automatic bit late_draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      held <= 1'b0;
    end else begin
      if (random_delay && !held && d != stage1 && late_draw()) begin
        held <= 1'b1;
      end else begin
        stage1 <= d;
        held <= 1'b0;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule

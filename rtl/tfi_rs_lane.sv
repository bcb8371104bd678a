module tfi_rs_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        first,
  input  logic        code,
  input  logic [7:0]  symbol,

  output logic [31:0] parity
);

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    times_alpha = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] multiply(input logic [7:0] value, input logic [7:0] constant);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = value;
    for (int i = 0; i < 8; i++) begin
      if (constant[i]) begin
        product = product ^ power;
      end
      power = times_alpha(power);
    end
    return product;
  endfunction

  logic       parity_clk;
  logic       code_q;
  logic [7:0] state [4];
  logic [7:0] previous [4];
  logic [7:0] feedback;
  logic [7:0] c3_next [4];
  logic [7:0] c2_next [4];

  tfi_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  // code select, one copy per lane
  // each lane registers the code so that a copy drives only its own parity selects, and keep
  // stops synthesis from merging the copies back into one flop. the copy lags the code by a
  // cycle, which is safe because the code changes only when a pass starts, and that pass's
  // first symbol reaches the lanes four cycles later at the earliest
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_q <= 1'b0;
    end else begin
      code_q <= code;
    end
  end

  // a codeword starts from an all-zero remainder, so the old parity is
  // masked on its first symbol instead of being cleared in a separate cycle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      previous[i] = first ? 8'h00 : state[i];
    end
  end

  assign feedback = symbol ^ previous[3];

  // rs(8,6), generator 01 03 02, parity in the upper two symbols
  assign c3_next[3] = previous[2] ^ multiply(feedback, 8'h03);
  assign c3_next[2] = multiply(feedback, 8'h02);
  assign c3_next[1] = 8'h00;
  assign c3_next[0] = 8'h00;

  // rs(32,28), generator 01 0f 36 78 40
  assign c2_next[3] = previous[2] ^ multiply(feedback, 8'h0f);
  assign c2_next[2] = previous[1] ^ multiply(feedback, 8'h36);
  assign c2_next[1] = previous[0] ^ multiply(feedback, 8'h78);
  assign c2_next[0] = multiply(feedback, 8'h40);

  always_ff @(posedge parity_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        state[i] <= 8'h00;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        state[i] <= code_q ? c2_next[i] : c3_next[i];
      end
    end
  end

  assign parity = {state[3], state[2], state[1], state[0]};

endmodule

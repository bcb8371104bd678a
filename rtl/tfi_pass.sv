module tfi_pass #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             code,
  input  logic             issue,
  input  logic             issue_first,
  input  logic             issue_last,
  input  logic             write_advance,

  input  logic [7:0][63:0] bank_read_data,
  input  logic [7:0]       bank_read_pass,

  output logic             parity_ready,
  output logic [63:0]      write_data,
  output logic [7:0]       write_byte_enable
);

  // read pipeline flags, stage n lines up with cycle n after the grant
  logic             valid2;
  logic             first2;
  logic             last2;
  logic             valid3;
  logic             first3;
  logic             last3;
  logic             valid4;
  logic             last4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      first2 <= 1'b0;
      last2 <= 1'b0;
      valid3 <= 1'b0;
      first3 <= 1'b0;
      last3 <= 1'b0;
      valid4 <= 1'b0;
      last4 <= 1'b0;
      parity_ready <= 1'b0;
    end else begin
      valid2 <= issue;
      first2 <= issue_first;
      last2 <= issue_last;
      valid3 <= valid2;
      first3 <= first2;
      last3 <= last2;
      valid4 <= valid3;
      last4 <= last3;
      parity_ready <= valid4 & last4;
    end
  end

  // read word from the bank that holds the pass tag
  logic             data_clk;
  logic [63:0]      read_word;
  logic [63:0]      data;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < 8; b++) begin
      read_word = read_word | (bank_read_data[b] & {64{bank_read_pass[b]}});
    end
  end

  tfi_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= read_word;
  end

  // lanes
  logic [LANES-1:0][31:0] lane_parity;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic first4;

    // first-symbol flag, one copy per lane
    // a single flag drove the first-symbol select of all 256 parity flops inside the one-cycle
    // parity loop, so each lane takes its own copy; keep stops synthesis from merging them
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first4 <= 1'b0;
      end else begin
        first4 <= first3;
      end
    end

    tfi_rs_lane u_lane (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (valid4),
      .first   (first4),
      .code    (code),
      .symbol  (data[8*k +: 8]),
      .parity  (lane_parity[k])
    );
  end

  // parity holding register, written while the lanes take the next codeword; each lane's
  // register shifts up a symbol after every pass write, so the symbol to write is always its
  // upper byte and the write data leaves straight from flops
  logic                   hold_clk;
  logic [LANES-1:0][31:0] hold;

  tfi_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (parity_ready | write_advance),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int k = 0; k < LANES; k++) begin
      hold[k] <= parity_ready ? lane_parity[k] : {hold[k][23:0], 8'h00};
    end
  end

  // write j carries parity symbol 3 - j, the upper lane register byte first
  for (genvar k = 0; k < LANES; k++) begin : g_write
    assign write_data[8*k +: 8] = hold[k][31:24];
  end

  assign write_byte_enable = 8'hff;

endmodule

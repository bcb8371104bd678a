module tfi_head #(
  parameter int HEAD = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ch_hold,

  input  logic [7:0]  frame_tag,
  input  logic        slot_valid,
  input  logic [63:0] slot_word,
  output logic        take,

  output logic        push,
  output logic [9:0]  entry,
  input  logic        full,

  output logic        busy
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

  // rs(72,64) generator, coefficient of x^i in bits 8i + 7 to 8i
  localparam logic [63:0] C1_GENERATOR = 64'hff0b_5136_efad_c818;

  logic        half;
  logic [4:0]  row;
  logic [6:0]  symbol;
  logic [7:0]  tag;
  logic        word_valid;
  logic [63:0] word;
  logic [7:0]  parity [8];
  logic [7:0]  scramble;
  logic        out_valid;
  logic [1:0]  out_mark;
  logic [7:0]  out_symbol;

  logic        room;
  logic        in_data;
  logic        in_parity;
  logic        need_word;
  logic        step;
  logic        last_byte;
  logic        free;
  logic [2:0]  byte_index;
  logic [7:0]  data_byte;
  logic [7:0]  value;
  logic [1:0]  mark;
  logic        block_end;
  logic        frame_begin;

  assign room = ~out_valid | ~full;
  assign in_data = symbol >= 7'd4 && symbol <= 7'd67;
  assign in_parity = symbol >= 7'd68;
  assign need_word = in_data || symbol == 7'd0;
  assign step = room & (~need_word | word_valid) & ~ch_hold;
  assign last_byte = in_data && symbol[2:0] == 3'd3;
  assign free = step & last_byte;
  assign take = slot_valid & (~word_valid | free) & ~ch_hold;
  assign block_end = symbol == 7'd75;
  assign frame_begin = symbol == 7'd0 && row == 5'd0 && !half;

  // column 8w + k sits in bits 8k + 7 to 8k, and symbol 4 + 8w + k carries it
  assign byte_index = symbol[2:0] ^ 3'b100;
  assign data_byte = word[8 * byte_index +: 8];

  always_comb begin
    if (symbol == 7'd0) begin
      value = 8'hc7;
    end else if (symbol == 7'd1) begin
      value = 8'h5a;
    end else if (symbol == 7'd2) begin
      value = tag;
    end else if (symbol == 7'd3) begin
      value = {half, 2'(HEAD), row};
    end else if (in_data) begin
      value = data_byte;
    end else begin
      value = parity[7];
    end
  end

  always_comb begin
    if (symbol == 7'd0) begin
      mark = (row == 5'd0) ? 2'b10 : 2'b01;
    end else if (block_end && half && row == 5'd31) begin
      mark = 2'b11;
    end else begin
      mark = 2'b00;
    end
  end

  // block position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      row <= '0;
      symbol <= '0;
      tag <= '0;
      scramble <= '0;
    end else if (ch_hold) begin
      half <= 1'b0;
      row <= '0;
      symbol <= '0;
    end else if (step) begin
      if (block_end) begin
        symbol <= '0;
        row <= row + 5'd1;
        half <= half ^ (&row);
      end else begin
        symbol <= symbol + 7'd1;
      end
      if (frame_begin) begin
        tag <= frame_tag;
      end
      scramble <= (symbol <= 7'd1) ? 8'hff : times_alpha(scramble);
    end
  end

  // word register
  logic word_clk;

  tfi_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= slot_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (ch_hold) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take | (word_valid & ~free);
    end
  end

  // c1 encoder on the unscrambled data, shifted out as p_0 to p_7; the eight
  // shifts leave the remainder at zero for the next block, so only a hold clears it
  logic       parity_clk;
  logic [7:0] feedback;

  tfi_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      ((step & (in_data | in_parity)) | ch_hold),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  assign feedback = data_byte ^ parity[7];

  always_ff @(posedge parity_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        parity[i] <= 8'h00;
      end
    end else if (ch_hold) begin
      for (int i = 0; i < 8; i++) begin
        parity[i] <= 8'h00;
      end
    end else if (in_parity) begin
      parity[0] <= 8'h00;
      for (int i = 1; i < 8; i++) begin
        parity[i] <= parity[i - 1];
      end
    end else begin
      parity[0] <= multiply(feedback, C1_GENERATOR[7:0]);
      for (int i = 1; i < 8; i++) begin
        parity[i] <= parity[i - 1] ^ multiply(feedback, C1_GENERATOR[8*i +: 8]);
      end
    end
  end

  // output register in front of the fifo
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_mark <= '0;
      out_symbol <= '0;
    end else if (ch_hold) begin
      out_valid <= 1'b0;
    end else if (room) begin
      out_valid <= step;
      if (step) begin
        out_mark <= mark;
        out_symbol <= value ^ ((symbol >= 7'd2) ? scramble : 8'h00);
      end
    end
  end

  assign push = out_valid & ~full & ~ch_hold;
  assign entry = {out_mark, out_symbol};
  assign busy = ~frame_begin | word_valid | out_valid;

endmodule

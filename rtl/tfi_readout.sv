module tfi_readout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ch_hold,

  input  logic             read_start,
  input  logic             read_buffer,
  input  logic [7:0]       read_tag,
  input  logic [3:0]       read_head_buffer,
  output logic [3:0][7:0]  frame_tag,

  input  logic             issue,
  input  logic [1:0]       issue_head,
  input  logic [7:0][63:0] bank_read_data,
  input  logic [7:0]       bank_read_readout,

  output logic [3:0]       slot_valid,
  output logic [3:0][63:0] slot_word,
  input  logic [3:0]       take,
  output logic [3:0]       credit_return,

  input  logic [3:0]       head_busy,
  output logic             busy
);

  // tags of the frames in readout, and of the frame each head reads
  logic [7:0] buffer_tag [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_tag[0] <= '0;
      buffer_tag[1] <= '0;
      frame_tag <= '0;
    end else begin
      if (read_start) begin
        buffer_tag[read_buffer] <= read_tag;
      end
      for (int h = 0; h < 4; h++) begin
        frame_tag[h] <= buffer_tag[read_head_buffer[h]];
      end
    end
  end

  // head of each read in flight, in step with the bank owner tags
  logic       hold_seen;
  logic       valid2;
  logic [1:0] head2;
  logic       valid3;
  logic [1:0] head3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
      valid2 <= 1'b0;
      head2 <= '0;
      valid3 <= 1'b0;
      head3 <= '0;
    end else begin
      hold_seen <= ch_hold;
      // a read granted in the cycle that ch_hold rises is dropped here
      valid2 <= issue & ~ch_hold & ~hold_seen;
      head2 <= issue_head;
      valid3 <= valid2 & ~ch_hold;
      head3 <= head2;
    end
  end

  logic [63:0] read_word;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < 8; b++) begin
      read_word = read_word | (bank_read_data[b] & {64{bank_read_readout[b]}});
    end
  end

  // two word slots for each head
  logic [3:0]      arrive;
  logic [3:0]      slot_head;
  logic [3:0]      slot_tail;
  logic [3:0][1:0] slot_count;

  for (genvar h = 0; h < 4; h++) begin : g_head
    logic        slot0_clk;
    logic        slot1_clk;
    logic [63:0] slot0;
    logic [63:0] slot1;
    logic        leave;

    assign arrive[h] = valid3 && head3 == 2'(h) && !ch_hold;
    assign leave = take[h] & ~ch_hold;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_count[h] <= '0;
        slot_head[h] <= 1'b0;
        slot_tail[h] <= 1'b0;
        credit_return[h] <= 1'b0;
      end else if (ch_hold) begin
        slot_count[h] <= '0;
        slot_head[h] <= 1'b0;
        slot_tail[h] <= 1'b0;
        credit_return[h] <= 1'b0;
      end else begin
        slot_count[h] <= slot_count[h] + {1'b0, arrive[h]} - {1'b0, leave};
        if (arrive[h]) begin
          slot_tail[h] <= ~slot_tail[h];
        end
        if (leave) begin
          slot_head[h] <= ~slot_head[h];
        end
        credit_return[h] <= leave;
      end
    end

    tfi_clock_gate u_slot0_gate (
      .clk         (clk),
      .enable      (arrive[h] & ~slot_tail[h]),
      .test_enable (scan_en),
      .gated_clk   (slot0_clk)
    );

    tfi_clock_gate u_slot1_gate (
      .clk         (clk),
      .enable      (arrive[h] & slot_tail[h]),
      .test_enable (scan_en),
      .gated_clk   (slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
      slot0 <= read_word;
    end

    always_ff @(posedge slot1_clk) begin
      slot1 <= read_word;
    end

    assign slot_valid[h] = slot_count[h] != 2'd0;
    assign slot_word[h] = slot_head[h] ? slot1 : slot0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= issue | valid2 | valid3 | (|slot_valid) | (|head_busy);
    end
  end

endmodule

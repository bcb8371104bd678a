module tfi_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hf_valid,
  input  logic [73:0] hf_word,
  output logic        hf_pop,
  input  logic        host_hold,

  input  logic        fill_enable,
  input  logic        fill_buffer,
  output logic        fill_start,
  output logic [7:0]  fill_tag,
  output logic        fill_done,
  output logic        fill_cut,
  output logic        fill_error,
  output logic        fill_active,

  // write requester
  output logic        write_valid,
  output logic        write_buffer,
  output logic [63:0] write_data,
  input  logic        write_grant,
  input  logic        write_last
);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    DRAIN
  } fill_state_t;

  fill_state_t state;
  fill_state_t state_next;
  logic [10:0] count;
  logic [1:0]  settle;
  logic        cut_pending;
  logic        word_first;
  logic        word_last;
  logic [7:0]  word_tag;
  logic        offered;
  logic        room;
  logic        open;
  logic        accept;
  logic        drop;
  logic        bad_word;
  logic        cut;
  logic        error;

  assign word_first = hf_word[73];
  assign word_last = hf_word[72];
  assign word_tag = hf_word[71:64];
  assign offered = hf_valid & ~host_hold;

  logic [63:0] entry0;
  logic [63:0] entry1;
  logic        entry0_clk;
  logic        entry1_clk;
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;
  logic        enqueue;
  logic        flush;

  assign room = queue_count != 2'd2;
  assign bad_word = (word_tag != fill_tag) | (word_last != (count == 11'd1343));

  always_comb begin
    state_next = state;
    open = 1'b0;
    accept = 1'b0;
    drop = 1'b0;
    cut = 1'b0;
    error = 1'b0;
    case (state)
      IDLE: begin
        if (offered & ~word_first) begin
          drop = 1'b1;
          error = 1'b1;
        end else if (offered & fill_enable & settle == 2'd0) begin
          open = 1'b1;
          state_next = RECEIVE;
        end
      end
      RECEIVE: begin
        if (cut_pending) begin
          cut = 1'b1;
          error = 1'b1;
          state_next = IDLE;
        end else if (host_hold) begin
          cut = 1'b1;
          state_next = IDLE;
        end else if (offered & word_first) begin
          cut = 1'b1;
          error = 1'b1;
          state_next = IDLE;
        end else if (offered & room & bad_word) begin
          drop = 1'b1;
          cut = 1'b1;
          error = 1'b1;
          state_next = IDLE;
        end else if (offered & room) begin
          accept = 1'b1;
          if (word_last) begin
            state_next = DRAIN;
          end
        end
      end
      DRAIN: begin
        if (write_last) begin
          state_next = IDLE;
        end else if (host_hold) begin
          cut = 1'b1;
          state_next = IDLE;
        end else if (offered & ~word_first) begin
          drop = 1'b1;
          error = 1'b1;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign hf_pop = open | accept | drop;
  assign enqueue = accept | (open & ~word_last);
  assign flush = cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      settle <= '0;
      cut_pending <= 1'b0;
      fill_tag <= '0;
      write_buffer <= 1'b0;
      fill_start <= 1'b0;
      fill_done <= 1'b0;
      fill_cut <= 1'b0;
      fill_error <= 1'b0;
    end else begin
      state <= state_next;
      fill_start <= open;
      fill_done <= write_last & (state == DRAIN);
      fill_cut <= cut;
      fill_error <= error;
      if (open) begin
        count <= 11'd1;
        fill_tag <= word_tag;
        write_buffer <= fill_buffer;
      end else if (accept) begin
        count <= count + 11'd1;
      end
      // a first word that also carries last is cut one cycle after its start
      cut_pending <= open & word_last;
      if (cut | (write_last & (state == DRAIN))) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  assign fill_active = state != IDLE;

  // two-entry queue in front of the write requester, so that the pop depends
  // on registered state only and never waits on the bank grant
  logic queue_head;
  logic queue_tail;

  assign queue_write = enqueue & ~flush;
  assign queue_read = write_grant & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else if (flush) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_read};
      if (queue_write) begin
        queue_tail <= ~queue_tail;
      end
      if (queue_read) begin
        queue_head <= ~queue_head;
      end
    end
  end

  tfi_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (queue_write & ~queue_tail),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  tfi_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (queue_write & queue_tail),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= hf_word[63:0];
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= hf_word[63:0];
  end

  assign write_valid = queue_count != 2'd0;
  assign write_data = queue_head ? entry1 : entry0;

endmodule

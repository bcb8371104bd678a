module tfi_host_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        list_rst_n,
  input  logic        hold,
  input  logic        clear,

  input  logic        host_valid,
  input  logic [63:0] host_data,
  input  logic [7:0]  host_tag,
  input  logic        host_first,
  input  logic        host_last,
  output logic        host_ready,
  output logic        host_done,
  output logic [7:0]  host_done_tag,
  output logic        host_done_cut,

  output logic        hf_push,
  output logic [73:0] hf_write_data,
  input  logic [4:0]  hf_free,

  input  logic        report_toggle,
  input  logic [9:0]  report_msg,
  output logic        report_ack_toggle
);

  localparam logic [1:0] KIND_HOLD = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  logic        word_valid;
  logic        word_ready;
  logic        word_first;
  logic        word_last;
  logic [7:0]  word_tag;
  logic [63:0] word_data;
  logic        word_taken;
  logic        word_adds;

  logic [3:0]  entry_valid;
  logic [7:0]  entry_tag [4];
  logic [3:0]  entry_held;
  logic [3:0]  entry_free;
  logic [3:0]  entry_new;
  logic [3:0]  entry_removed;
  logic [2:0]  free_entries;
  logic [3:0]  done_entry;

  logic        report_toggle_sync;
  logic        report_seen;
  logic        acknowledge_pending;
  logic        message;
  logic [1:0]  message_kind;
  logic [7:0]  message_tag;
  logic [3:0]  message_match;
  logic [3:0]  message_entry;
  logic        message_report;

  logic        resync;
  logic        ending;
  logic [3:0]  cut_candidates;
  logic [3:0]  cut_entry;
  logic        cut_report;
  logic        end_done;
  logic [3:0]  report_entry;
  logic [7:0]  report_tag;
  logic        fifo_room;
  logic        list_room;

  // input pin registers, reset only with the tag list so that a first word
  // taken just before a host reset is still listed and reported
  always_ff @(posedge clk or negedge list_rst_n) begin
    if (!list_rst_n) begin
      word_valid <= 1'b0;
      word_ready <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_tag <= '0;
      word_data <= '0;
    end else begin
      word_valid <= host_valid;
      word_ready <= host_ready;
      word_first <= host_first;
      word_last <= host_last;
      word_tag <= host_tag;
      word_data <= host_data;
    end
  end

  assign word_taken = word_valid & word_ready;
  assign word_adds = word_taken & word_first;
  assign hf_push = word_taken & ~hold;
  assign hf_write_data = {word_first, word_last, word_tag, word_data};

  // tag list
  assign entry_free = ~entry_valid;
  assign entry_new = entry_free & ~(entry_free - 4'd1) & {4{word_adds}};
  assign entry_removed = done_entry & {4{host_done}};
  assign free_entries = 3'(entry_free[0]) + 3'(entry_free[1]) + 3'(entry_free[2]) + 3'(entry_free[3]);

  always_ff @(posedge clk or negedge list_rst_n) begin
    if (!list_rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < 4; i++) begin
        entry_tag[i] <= '0;
      end
    end else begin
      entry_valid <= (entry_valid & ~entry_removed) | entry_new;
      for (int i = 0; i < 4; i++) begin
        if (entry_new[i]) begin
          entry_tag[i] <= word_tag;
        end
      end
    end
  end

  // report receiver
  tfi_sync u_report_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (report_toggle),
    .q     (report_toggle_sync)
  );

  assign message = ~hold & ~ending & (report_toggle_sync != report_seen);
  assign message_kind = report_msg[9:8];
  assign message_tag = report_msg[7:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      message_match[i] = entry_valid[i] & ~entry_removed[i] & (entry_tag[i] == message_tag);
    end
  end

  assign message_entry = message_match & ~(message_match - 4'd1);
  assign message_report = message & ~message_kind[1] & (|message_match);

  // cut reports at the end of a resync
  assign cut_candidates = entry_valid & ~entry_held;
  assign cut_entry = cut_candidates & ~(cut_candidates - 4'd1);
  assign cut_report = ending & ~hold & ~host_done & (|cut_candidates);
  assign end_done = ending & ~hold & ~host_done & ~(|cut_candidates);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_seen <= 1'b0;
      acknowledge_pending <= 1'b0;
      entry_held <= '0;
      resync <= 1'b1;
      ending <= 1'b0;
    end else begin
      if (clear) begin
        report_seen <= 1'b0;
      end else if (message) begin
        report_seen <= report_toggle_sync;
      end
      acknowledge_pending <= message;

      if (hold || end_done) begin
        entry_held <= '0;
      end else begin
        if (message && message_kind == KIND_HOLD) begin
          entry_held <= (entry_held | message_match) & ~entry_new;
        end else begin
          entry_held <= entry_held & ~entry_new;
        end
      end

      if (hold) begin
        resync <= 1'b1;
      end else if (end_done) begin
        resync <= 1'b0;
      end

      if (hold || end_done) begin
        ending <= 1'b0;
      end else if (message && message_kind == KIND_END) begin
        ending <= 1'b1;
      end
    end
  end

  // the acknowledge follows a delivered report by one edge, so a report
  // lost to a host reset is sent again after the crossing reopens
  always_ff @(posedge clk) begin
    if (clear) begin
      report_ack_toggle <= 1'b0;
    end else if (acknowledge_pending && !hold) begin
      report_ack_toggle <= ~report_ack_toggle;
    end
  end

  // output pin registers
  assign report_entry = message_report ? message_entry : (cut_report ? cut_entry : 4'd0);

  always_comb begin
    report_tag = '0;
    for (int i = 0; i < 4; i++) begin
      report_tag = report_tag | (entry_tag[i] & {8{report_entry[i]}});
    end
  end

  assign fifo_room = hf_free > (5'(word_taken) + 5'(host_ready));
  assign list_room = free_entries > (3'(word_adds) + 3'(host_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ready <= 1'b0;
      host_done <= 1'b0;
      host_done_tag <= '0;
      host_done_cut <= 1'b0;
      done_entry <= '0;
    end else begin
      host_ready <= ~hold & ~resync & fifo_room & list_room;
      host_done <= message_report | cut_report;
      host_done_tag <= report_tag;
      host_done_cut <= cut_report | (message_report & message_kind[0]);
      done_entry <= report_entry;
    end
  end

endmodule

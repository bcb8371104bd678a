module tfi_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        queue_rst_n,

  // fill
  output logic        fill_enable,
  output logic        fill_buffer,
  input  logic        fill_start,
  input  logic        fill_open_buffer,
  input  logic [7:0]  fill_tag,
  input  logic        fill_done,
  input  logic        fill_cut,

  // passes
  output logic        pass_start,
  output logic        pass_code,
  output logic        pass_buffer,
  input  logic        pass_done,

  // readout
  output logic        read_start,
  output logic        read_buffer,
  output logic [7:0]  read_tag,

  // crossings
  input  logic        host_hold,
  input  logic        host_clear,
  input  logic        ch_hold,
  input  logic        ch_peer_reset,
  input  logic        ch_side_clear,
  input  logic        control_enable,

  // frame reports
  output logic        report_toggle,
  output logic [9:0]  report_msg,
  input  logic        report_ack_toggle,

  // channel marks
  input  logic [3:0]  drain_toggle,
  input  logic [3:0]  underrun_toggle,

  // status and events
  output logic        frame_good,
  output logic        frame_cut,
  output logic [3:0]  underrun,
  output logic [1:0]  buffer_busy,
  output logic [15:0] phase_cycles,
  output logic        phase_cycles_valid
);

  localparam logic [1:0] KIND_HOLD = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  typedef enum logic [2:0] {
    FREE = 3'd0,
    FILL = 3'd1,
    WAIT = 3'd2,
    C3   = 3'd3,
    C2   = 3'd4,
    FULL = 3'd5,
    READ = 3'd6,
    CUT  = 3'd7
  } buffer_state_t;

  buffer_state_t state [2];
  logic [7:0]    tag [2];
  logic [15:0]   phase_count [2];
  logic [3:0]    drained [2];
  logic [1:0]    read_open;
  logic          older;

  logic [1:0] is_free;
  logic [1:0] is_wait;
  logic [1:0] is_pass;
  logic [1:0] is_full;
  logic [1:0] is_read;
  logic [1:0] is_cut;
  logic [1:0] is_drained;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      is_free[b] = state[b] == FREE;
      is_wait[b] = state[b] == WAIT;
      is_pass[b] = (state[b] == C3) || (state[b] == C2);
      is_full[b] = state[b] == FULL;
      is_read[b] = state[b] == READ;
      is_cut[b] = state[b] == CUT;
      is_drained[b] = drained[b] == 4'hF;
    end
  end

  assign buffer_busy = ~is_free;

  // pass sequencing
  logic pass_go;
  logic wait_pick;
  logic c3_done;
  logic c2_done;

  assign pass_go = (is_wait != 2'b00) && (is_pass == 2'b00);
  assign wait_pick = is_wait[older] ? older : !older;
  assign c3_done = pass_done && (state[pass_buffer] == C3);
  assign c2_done = pass_done && (state[pass_buffer] == C2);

  // a frame that was in readout when the core was reset is decided four cycles after the
  // reset ends, without waiting for clk_ch: a drain mark sent before the reset pin fell has
  // passed the receiver's synchronizer by then. it is reported good if every head drained it
  logic [1:0] orphan;
  logic       orphan_ready;
  logic [1:0] orphan_wait;

  assign orphan = read_open & ~is_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orphan_wait <= '0;
    end else if (!orphan_ready) begin
      orphan_wait <= orphan_wait + 2'd1;
    end
  end

  assign orphan_ready = orphan_wait == 2'd3;

  // readout start, oldest full frame first
  logic read_go;
  logic read_pick;

  assign read_go = !ch_hold && (is_full != 2'b00) && (orphan == 2'b00);
  assign read_pick = is_full[older] ? older : !older;

  // channel mark receivers
  logic [3:0] drain_sync;
  logic [3:0] drain_seen;
  logic [3:0] drain_event;
  logic [3:0] underrun_sync;
  logic [3:0] underrun_seen;

  tfi_sync #(.WIDTH(4)) u_drain_sync (
    .clk   (clk),
    .rst_n (queue_rst_n),
    .d     (drain_toggle),
    .q     (drain_sync)
  );

  tfi_sync #(.WIDTH(4)) u_underrun_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (underrun_toggle),
    .q     (underrun_sync)
  );

  // the drain receiver keeps the records' reset, so that a core reset loses no mark in
  // flight. the channel side clears its toggles a clk_ch cycle after its acknowledge
  // rises, so marks are taken only before that acknowledge arrives here
  logic side_clear_sync;

  tfi_sync u_side_clear_sync (
    .clk   (clk),
    .rst_n (queue_rst_n),
    .d     (ch_side_clear),
    .q     (side_clear_sync)
  );

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      drain_seen <= '0;
    end else begin
      drain_seen <= drain_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_seen <= '0;
      underrun <= '0;
    end else begin
      underrun_seen <= underrun_sync;
      underrun <= (underrun_sync ^ underrun_seen) & {4{!ch_hold}};
    end
  end

  // a drain mark that left clk_ch before a channel reset can arrive up to two cycles
  // after the hold, so frames in readout are cut only two cycles after this side
  // acknowledges that reset. the channel side clears its toggles later than that, so
  // no clear reads as a drain
  logic [1:0] ch_reset_age;
  logic       ch_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_reset_age <= '0;
    end else if (!ch_peer_reset) begin
      ch_reset_age <= '0;
    end else if (!ch_closed) begin
      ch_reset_age <= ch_reset_age + 2'd1;
    end
  end

  assign ch_closed = ch_reset_age == 2'd2;
  assign drain_event = (drain_sync ^ drain_seen) & {4{!ch_closed && !side_clear_sync}};

  // drains go to the older frame in readout until that head has drained it
  logic [3:0] older_open;
  logic [3:0] drain_mark [2];

  assign older_open = {4{read_open[older]}} & ~drained[older];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (1'(b) == older) begin
        drain_mark[b] = drain_event & {4{read_open[b]}} & ~drained[b];
      end else begin
        drain_mark[b] = drain_event & {4{read_open[b]}} & ~drained[b] & ~older_open;
      end
    end
  end

  // buffer release, one result a cycle
  logic [2:0] queue_count;
  logic [1:0] release_want;
  logic       release_go;
  logic       release_pick;
  logic       release_cut;

  // a channel reset cuts the frame the heads were sending, and the frame behind it if
  // some head had already started it; a frame no head has reached is read again
  logic [1:0] requeue;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      requeue[b] = ch_closed && is_read[b] && (1'(b) != older) && is_read[older] && (drained[older] == 4'd0);
    end
  end

  logic [1:0] orphan_good;
  logic [1:0] orphan_drop;
  logic [1:0] read_close;

  assign orphan_good = orphan & is_drained & {2{orphan_ready}};
  assign orphan_drop = orphan & ~is_drained & {2{orphan_ready}};

  assign release_want = is_cut | (is_read & is_drained) | (is_read & {2{ch_closed}} & ~requeue) | orphan_good;
  assign release_go = (release_want != 2'b00) && !queue_count[2];
  assign release_pick = release_want[older] ? older : !older;
  assign release_cut = !(read_open[release_pick] && is_drained[release_pick]);

  // orphans that some head had not drained are left to the resync, which reports them cut
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_close[b] = requeue[b] | orphan_drop[b] | (release_go && (release_pick == 1'(b)));
    end
  end

  // readout records, kept across a core reset
  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      older <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        tag[b] <= '0;
        drained[b] <= '0;
        read_open[b] <= 1'b0;
      end
    end else begin
      if (fill_start) begin
        older <= !fill_open_buffer;
      end
      for (int b = 0; b < 2; b++) begin
        if (is_free[b] && fill_start && (fill_open_buffer == 1'(b))) begin
          tag[b] <= fill_tag;
        end
        if (is_full[b] && read_go && (read_pick == 1'(b))) begin
          drained[b] <= '0;
          read_open[b] <= 1'b1;
        end else begin
          drained[b] <= drained[b] | drain_mark[b];
          if (read_close[b]) begin
            read_open[b] <= 1'b0;
          end
        end
      end
    end
  end

  // buffer states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        state[b] <= FREE;
        phase_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        phase_count[b] <= phase_count[b] + 16'd1;
        case (state[b])
          FREE: begin
            if (fill_start && (fill_open_buffer == 1'(b))) begin
              state[b] <= FILL;
              phase_count[b] <= 16'd1;
            end
          end
          FILL: begin
            if (fill_cut) begin
              state[b] <= CUT;
            end else if (fill_done) begin
              state[b] <= WAIT;
            end
          end
          WAIT: begin
            if (pass_go && (wait_pick == 1'(b))) begin
              state[b] <= C3;
            end
          end
          C3: begin
            if (pass_done && (pass_buffer == 1'(b))) begin
              state[b] <= C2;
            end
          end
          C2: begin
            if (pass_done && (pass_buffer == 1'(b))) begin
              state[b] <= FULL;
            end
          end
          FULL: begin
            if (read_go && (read_pick == 1'(b))) begin
              state[b] <= READ;
            end
          end
          READ: begin
            if (requeue[b]) begin
              state[b] <= FULL;
            end else if (release_go && (release_pick == 1'(b))) begin
              state[b] <= FREE;
            end
          end
          CUT: begin
            if (release_go && (release_pick == 1'(b))) begin
              state[b] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // control outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_enable <= 1'b0;
      fill_buffer <= 1'b0;
      pass_start <= 1'b0;
      pass_code <= 1'b0;
      pass_buffer <= 1'b0;
      read_start <= 1'b0;
      read_buffer <= 1'b0;
      read_tag <= '0;
      frame_good <= 1'b0;
      frame_cut <= 1'b0;
      phase_cycles <= '0;
      phase_cycles_valid <= 1'b0;
    end else begin
      fill_enable <= control_enable && !host_hold && (is_free != 2'b00) && (orphan == 2'b00);
      fill_buffer <= !is_free[0];

      pass_start <= pass_go || c3_done;
      if (pass_go) begin
        pass_code <= 1'b0;
        pass_buffer <= wait_pick;
      end else if (c3_done) begin
        pass_code <= 1'b1;
      end

      read_start <= read_go;
      if (read_go) begin
        read_buffer <= read_pick;
        read_tag <= tag[read_pick];
      end

      frame_good <= release_go && !release_cut;
      frame_cut <= release_go && release_cut;

      phase_cycles_valid <= c2_done;
      if (c2_done) begin
        phase_cycles <= phase_count[pass_buffer];
      end
    end
  end

  // report queue, kept across a core reset
  logic [8:0] queue_entry [4];
  logic [1:0] queue_head;
  logic       queue_pop;

  always_ff @(posedge clk or negedge queue_rst_n) begin
    if (!queue_rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(release_go) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (release_go) begin
      queue_entry[queue_head + queue_count[1:0]] <= {release_cut, tag[release_pick]};
    end
  end

  // report sender and resync
  logic       ack_sync;
  logic       report_pending;
  logic       report_result;
  logic       resync_armed;
  logic [1:0] hold_pending;
  logic       end_pending;
  logic       report_idle;
  logic       report_acked;
  logic [1:0] hold_valid;
  logic       hold_pick;
  logic       send_result;
  logic       send_hold;
  logic       send_end;
  logic       send;
  logic [9:0] message;

  tfi_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (report_ack_toggle),
    .q     (ack_sync)
  );

  assign report_idle = !host_hold && !resync_armed && !report_pending && (ack_sync == report_toggle);
  assign report_acked = !host_hold && report_pending && (ack_sync == report_toggle);
  assign queue_pop = report_acked && report_result;

  // results first, then one hold a frame in the store, then the end
  assign hold_valid = hold_pending & ~is_free;
  assign hold_pick = !hold_valid[0];
  assign send_result = report_idle && (queue_count != 3'd0);
  assign send_hold = report_idle && (queue_count == 3'd0) && (hold_valid != 2'b00);
  assign send_end = report_idle && (queue_count == 3'd0) && (hold_valid == 2'b00) && (orphan == 2'b00) && end_pending;
  assign send = send_result || send_hold || send_end;

  always_comb begin
    if (send_result) begin
      message = {1'b0, queue_entry[queue_head]};
    end else if (send_hold) begin
      message = {KIND_HOLD, tag[hold_pick]};
    end else begin
      message = {KIND_END, 8'h00};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_armed <= 1'b1;
      report_pending <= 1'b0;
      report_result <= 1'b0;
      hold_pending <= '0;
      end_pending <= 1'b0;
    end else if (host_hold) begin
      resync_armed <= 1'b1;
      report_pending <= 1'b0;
      hold_pending <= '0;
      end_pending <= 1'b0;
    end else if (resync_armed) begin
      resync_armed <= 1'b0;
      hold_pending <= ~is_free;
      end_pending <= 1'b1;
    end else begin
      if (send) begin
        report_pending <= 1'b1;
        report_result <= send_result;
      end else if (report_acked) begin
        report_pending <= 1'b0;
      end
      if (send_hold) begin
        hold_pending <= hold_valid & ~(2'b01 << hold_pick);
      end else begin
        hold_pending <= hold_valid;
      end
      if (send_end) begin
        end_pending <= 1'b0;
      end
    end
  end

  // toggle and held message cross to clk_host, so they are cleared only by the handshake
  always_ff @(posedge clk) begin
    if (host_clear) begin
      report_toggle <= 1'b0;
      report_msg <= '0;
    end else if (send) begin
      report_toggle <= !report_toggle;
      report_msg <= message;
    end
  end

endmodule

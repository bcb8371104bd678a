module tfi_tb;
  import tfi_model_pkg::*;

  // clocks

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic clk_ch = 1'b0;
  logic clk_reg = 1'b0;
  realtime core_period = 8.695;
  realtime host_period = 10.0;
  realtime ch_period = 20.0;
  realtime reg_period = 40.0;
  bit host_running = 1'b1;
  bit ch_running = 1'b1;
  bit reg_running = 1'b1;
  longint core_edges = 0;
  longint ch_edges = 0;

  always begin
    #(core_period / 2.0);
    clk_core = !clk_core;
  end

  always begin
    if (!host_running)
      wait (host_running);
    #(host_period / 2.0);
    if (host_running)
      clk_host = !clk_host;
  end

  always begin
    if (!ch_running)
      wait (ch_running);
    #(ch_period / 2.0);
    if (ch_running)
      clk_ch = !clk_ch;
  end

  always begin
    if (!reg_running)
      wait (reg_running);
    #(reg_period / 2.0);
    if (reg_running)
      clk_reg = !clk_reg;
  end

  always @(posedge clk_core)
    core_edges++;

  // ports

  logic rst_core_n = 1'b1;
  logic rst_host_n = 1'b1;
  logic rst_ch_n = 1'b1;
  logic rst_reg_n = 1'b1;

  logic host_valid = 1'b0;
  logic [63:0] host_data = '0;
  logic [7:0] host_tag = '0;
  logic host_first = 1'b0;
  logic host_last = 1'b0;
  logic host_ready;
  logic host_done;
  logic [7:0] host_done_tag;
  logic host_done_cut;

  logic [3:0] ch_gate = 4'hF;
  logic [31:0] ch_symbol;
  logic [3:0] ch_valid;
  logic [3:0] ch_block_start;
  logic [3:0] ch_track_start;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  logic [7:0] scan_out;

  tfi dut (
    .clk_core       (clk_core),
    .clk_host       (clk_host),
    .clk_ch         (clk_ch),
    .clk_reg        (clk_reg),
    .clk_test       (1'b0),
    .rst_core_n     (rst_core_n),
    .rst_host_n     (rst_host_n),
    .rst_ch_n       (rst_ch_n),
    .rst_reg_n      (rst_reg_n),
    .host_valid     (host_valid),
    .host_data      (host_data),
    .host_tag       (host_tag),
    .host_first     (host_first),
    .host_last      (host_last),
    .host_ready     (host_ready),
    .host_done      (host_done),
    .host_done_tag  (host_done_tag),
    .host_done_cut  (host_done_cut),
    .ch_gate        (ch_gate),
    .ch_symbol      (ch_symbol),
    .ch_valid       (ch_valid),
    .ch_block_start (ch_block_start),
    .ch_track_start (ch_track_start),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // registers

  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONTROL = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h03;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] REG_FRAMES_DONE = 6'h05;
  localparam logic [5:0] REG_FRAMES_CUT = 6'h06;
  localparam logic [5:0] REG_PROTOCOL_ERRORS = 6'h07;
  localparam logic [5:0] REG_SCRATCH = 6'h08;
  localparam logic [5:0] REG_ACCESS_STATUS = 6'h09;
  localparam logic [5:0] REG_PHASE_CYCLES = 6'h0A;
  localparam logic [31:0] ID_VALUE = 32'h54464901;

  // failures

  string test_name;
  int failures = 0;
  bit checking = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == 40) begin
      $display("BENCH FAIL too many failures, run stopped");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // frames

  class frame_record;
    int index;
    tfi_frame model;
    fate_t fate;
    bit suspect;
    bit first_taken;
    bit last_taken;
    int words_taken;
    realtime first_time;
    realtime last_time;
    bit head_started [HEADS];
    bit head_done [HEADS];
    int heads_started;
    int heads_done;
    longint start_edge;
    int mismatches;
    int reports;
    bit report_cut;
    realtime report_time;

    function new(int index, symbol_t tag, longint unsigned seed);
      this.index = index;
      model = new(tag, seed);
      fate = FATE_GOOD;
      suspect = 1'b0;
      first_taken = 1'b0;
      last_taken = 1'b0;
      words_taken = 0;
      first_time = 0.0;
      last_time = 0.0;
      head_started = '{default: 1'b0};
      head_done = '{default: 1'b0};
      heads_started = 0;
      heads_done = 0;
      start_edge = -1;
      mismatches = 0;
      reports = 0;
      report_cut = 1'b0;
      report_time = 0.0;
    endfunction
  endclass

  frame_record frames [$];
  int frame_of_tag [int];
  longint unsigned data_seed = 64'h5446_4901_0000_0000;
  int tag_base = 0;

  // frame tags come from 0 to 239, stray words use 240 to 255
  function automatic frame_record new_frame();
    int index = frames.size();
    symbol_t tag = symbol_t'((tag_base + 37 * index) % 240);
    frame_record f = new(index, tag, data_seed + longint'(index));
    frames.push_back(f);
    frame_of_tag[int'(tag)] = index;
    return f;
  endfunction

  function automatic stage_t stage_of(frame_record f);
    if (f.reports > 0)
      return STAGE_REPORTED;
    if (!f.first_taken)
      return STAGE_OFFERED;
    if (!f.last_taken)
      return STAGE_RECEIVING;
    if ($realtime - f.last_time < ENTERING_NS)
      return STAGE_ENTERING;
    if (f.heads_done == HEADS)
      return STAGE_DRAINED;
    if (f.heads_started > 0)
      return STAGE_ON_HEADS;
    return STAGE_STORED;
  endfunction

  // host driver

  typedef struct {
    logic [63:0] data;
    logic [7:0] tag;
    bit first;
    bit last;
    int frame;
  } host_item_t;

  host_item_t host_queue [$];
  int host_gap_percent = 10;
  bit host_abandon = 0;
  bit host_flush = 0;
  int host_open = -1;
  bit core_window = 0;

  function automatic void push_word(int frame, int word, bit first, bit last, int tag);
    host_item_t item;
    item.data = frame >= 0 ? frames[frame].model.words[word] : {$urandom, $urandom};
    item.tag = tag >= 0 ? 8'(tag) : frames[frame].model.tag;
    item.first = first;
    item.last = last;
    item.frame = frame;
    host_queue.push_back(item);
  endfunction

  function automatic void send_frame(frame_record f);
    for (int i = 0; i < FRAME_WORDS; i++)
      push_word(f.index, i, i == 0, i == FRAME_WORDS - 1, -1);
  endfunction

  function automatic void take_host_word();
    host_item_t item;
    if (host_queue.size() == 0) begin
      fail("host word taken with nothing queued");
      return;
    end
    item = host_queue.pop_front();
    if (item.frame < 0)
      return;
    begin
      frame_record f = frames[item.frame];
      if (item.first) begin
        f.first_taken = 1'b1;
        f.first_time = $realtime;
        host_open = item.frame;
      end
      f.words_taken++;
      if (core_window)
        f.fate = FATE_CUT;
      if (item.last) begin
        f.last_taken = 1'b1;
        f.last_time = $realtime;
        if (host_open == item.frame)
          host_open = -1;
      end
    end
  endfunction

  function automatic void next_host_word(bit hold);
    bit offer;
    if (host_abandon) begin
      host_abandon = 1'b0;
      if (host_open >= 0)
        while (host_queue.size() > 0 && host_queue[0].frame == host_open && !host_queue[0].first)
          void'(host_queue.pop_front());
      host_open = -1;
    end
    if (host_flush) begin
      host_item_t kept [$];
      host_flush = 1'b0;
      foreach (host_queue[i])
        if (host_queue[i].frame >= 0 && host_queue[i].frame == host_open)
          kept.push_back(host_queue[i]);
      host_queue = kept;
    end
    // a waiting word other than a first word is sometimes withdrawn, which the link allows
    if (host_queue.size() == 0)
      offer = 1'b0;
    else if (hold)
      offer = host_queue[0].first || $urandom_range(99) >= 2;
    else
      offer = $urandom_range(99) >= host_gap_percent;
    if (offer) begin
      host_valid = 1'b1;
      host_data = host_queue[0].data;
      host_tag = host_queue[0].tag;
      host_first = host_queue[0].first;
      host_last = host_queue[0].last;
    end else begin
      host_valid = 1'b0;
      host_data = {$urandom, $urandom};
      host_tag = 8'($urandom);
      host_first = 1'($urandom);
      host_last = 1'($urandom);
    end
  endfunction

  initial begin : host_driver
    forever begin
      bit taken;
      @(posedge clk_host);
      taken = host_valid && host_ready;
      if (taken)
        take_host_word();
      #0.5;
      next_host_word(host_valid && !taken);
    end
  end

  // frame reports

  int good_reports = 0;
  int cut_reports = 0;
  int last_good_index = -1;
  int host_edges_after_core = -1;
  bit core_ready_check = 0;

  function automatic void take_report(int tag, bit cut);
    frame_record f;
    if (!frame_of_tag.exists(tag)) begin
      fail($sformatf("report of tag %0d, which no frame carries", tag));
      return;
    end
    f = frames[frame_of_tag[tag]];
    if (!f.first_taken) begin
      fail($sformatf("report of frame %0d (tag %0d) whose first word was never taken", f.index, tag));
      return;
    end
    f.reports++;
    if (f.reports > 1) begin
      fail($sformatf("frame %0d (tag %0d) reported %0d times", f.index, tag, f.reports));
      return;
    end
    f.report_cut = cut;
    f.report_time = $realtime;
    if (cut) begin
      cut_reports++;
      if (f.fate == FATE_GOOD)
        fail($sformatf("frame %0d (tag %0d) reported cut with no reset or protocol error in its span",
                       f.index, tag));
    end else begin
      good_reports++;
      if (f.fate == FATE_CUT)
        fail($sformatf("frame %0d (tag %0d) reported good but a reset or protocol error cut it", f.index, tag));
      if (f.heads_done != HEADS)
        fail($sformatf("frame %0d (tag %0d) reported good after draining from %0d heads only",
                       f.index, tag, f.heads_done));
      if (f.mismatches != 0)
        fail($sformatf("frame %0d (tag %0d) reported good with %0d wrong symbols", f.index, tag, f.mismatches));
      if (f.index <= last_good_index)
        fail($sformatf("frame %0d reported good after frame %0d, out of acceptance order", f.index,
                       last_good_index));
      last_good_index = f.index;
    end
  endfunction

  always @(posedge clk_host) begin
    if (checking) begin
      if (!rst_host_n && (host_ready || host_done || host_done_tag != 0 || host_done_cut))
        fail("host port not quiet in host reset");
      if (host_done)
        take_report(int'(host_done_tag), host_done_cut);

      if (core_window && !host_ready)
        core_window = 1'b0;
      if (host_edges_after_core >= 0) begin
        host_edges_after_core++;
        if (host_edges_after_core >= 5 && host_ready)
          fail($sformatf("host_ready high %0d clk_host edges after rst_core_n fell", host_edges_after_core));
        if (host_edges_after_core >= 5 && rst_core_n)
          host_edges_after_core = -1;
      end

      // after a core reset, host_ready rises only once every listed frame is reported
      if (core_ready_check && !core_window && host_ready) begin
        core_ready_check = 1'b0;
        foreach (frames[i])
          if (frames[i].first_taken && frames[i].first_time < core_release_time && frames[i].reports == 0)
            fail($sformatf("host_ready rose after rst_core_n before frame %0d was reported", i));
      end
    end
  end

  // channel monitor

  int head_frame [HEADS] = '{-1, -1, -1, -1};
  int head_position [HEADS] = '{default: 0};
  symbol_t head_pending [HEADS][2];
  bit [3:0] gate_at_1 = 4'hF;
  bit [3:0] gate_at_2 = 4'hF;
  int ch_edges_after_core = -1;
  bit underrun_watch = 0;
  bit [3:0] underrun_seen = 0;
  int symbol_failures = 0;

  localparam int HEAD_IDLE = -1;
  localparam int HEAD_UNIDENTIFIED = -2;
  localparam int HEAD_UNKNOWN = -3;

  function automatic void abandon_heads();
    for (int h = 0; h < HEADS; h++)
      head_frame[h] = HEAD_IDLE;
  endfunction

  function automatic void check_symbol(frame_record f, int h, int position, symbol_t symbol, bit block, bit track);
    if (block != stream_block_start(position) || track != stream_track_start(position))
      fail($sformatf("head %0d frame %0d symbol %0d: markers block %0d track %0d", h, f.index, position, block,
                     track));
    if (symbol != f.model.stream[h][position]) begin
      f.mismatches++;
      if (!f.suspect) begin
        symbol_failures++;
        if (symbol_failures <= 8)
          fail($sformatf("head %0d frame %0d symbol %0d: got %02h, expected %02h", h, f.index, position, symbol,
                         f.model.stream[h][position]));
      end
    end
  endfunction

  function automatic void start_head(int h, symbol_t symbol, bit block, bit track);
    if (!(track && block && symbol == SYNC_FIRST)) begin
      fail($sformatf("head %0d: symbol %02h (block %0d, track %0d) outside a frame", h, symbol, block, track));
      return;
    end
    head_frame[h] = HEAD_UNIDENTIFIED;
    head_pending[h][0] = symbol;
    head_position[h] = 1;
  endfunction

  function automatic void take_symbol(int h, symbol_t symbol, bit block, bit track);
    int position = head_position[h];
    frame_record f;
    if (head_frame[h] == HEAD_IDLE) begin
      start_head(h, symbol, block, track);
      return;
    end
    if (track && position != TRACK_SYMBOLS) begin
      fail($sformatf("head %0d: track start at symbol %0d of a frame", h, position));
      head_frame[h] = HEAD_IDLE;
      start_head(h, symbol, block, track);
      return;
    end
    if (head_frame[h] == HEAD_UNKNOWN) begin
      head_position[h]++;
      if (head_position[h] == HEAD_SYMBOLS)
        head_frame[h] = HEAD_IDLE;
      return;
    end
    if (head_frame[h] == HEAD_UNIDENTIFIED) begin
      if (position == 1) begin
        head_pending[h][1] = symbol;
        head_position[h] = 2;
        if (block || track)
          fail($sformatf("head %0d: marker on symbol 1 of a frame", h));
        return;
      end
      if (!frame_of_tag.exists(int'(symbol ^ 8'hFF))) begin
        fail($sformatf("head %0d: frame with tag %0d, which no frame carries", h, symbol ^ 8'hFF));
        head_frame[h] = HEAD_UNKNOWN;
        head_position[h] = 3;
        return;
      end
      f = frames[frame_of_tag[int'(symbol ^ 8'hFF)]];
      if (f.head_started[h])
        fail($sformatf("head %0d: frame %0d sent a second time", h, f.index));
      if (!f.first_taken)
        fail($sformatf("head %0d: frame %0d sent before its first word was taken", h, f.index));
      if (f.reports > 0 && !f.report_cut)
        fail($sformatf("head %0d: frame %0d sent after its good report", h, f.index));
      f.head_started[h] = 1'b1;
      f.heads_started++;
      if (h == 0)
        f.start_edge = ch_edges;
      head_frame[h] = f.index;
      check_symbol(f, h, 0, head_pending[h][0], 1'b1, 1'b1);
      check_symbol(f, h, 1, head_pending[h][1], 1'b0, 1'b0);
      check_symbol(f, h, 2, symbol, block, track);
      head_position[h] = 3;
      return;
    end
    f = frames[head_frame[h]];
    check_symbol(f, h, position, symbol, block, track);
    head_position[h]++;
    if (head_position[h] == HEAD_SYMBOLS) begin
      f.head_done[h] = 1'b1;
      f.heads_done++;
      head_frame[h] = HEAD_IDLE;
    end
  endfunction

  always @(posedge clk_ch) begin
    ch_edges++;
    if (checking) begin
      for (int h = 0; h < HEADS; h++) begin
        symbol_t symbol;
        symbol = ch_symbol[8 * h +: 8];
        if (!ch_valid[h]) begin
          if (symbol != 0 || ch_block_start[h] || ch_track_start[h])
            fail($sformatf("head %0d: symbol or marker while ch_valid is low", h));
          if (underrun_watch && gate_at_2[h] && head_frame[h] != HEAD_IDLE)
            underrun_seen[h] = 1'b1;
        end else begin
          if (!rst_ch_n)
            fail($sformatf("head %0d: ch_valid high in channel reset", h));
          if (!gate_at_2[h])
            fail($sformatf("head %0d: symbol taken two edges after ch_gate was sampled low", h));
          take_symbol(h, symbol, ch_block_start[h], ch_track_start[h]);
        end
      end

      // a core reset lets at most four more symbols through
      if (ch_edges_after_core >= 0) begin
        ch_edges_after_core++;
        if (ch_edges_after_core == 4)
          abandon_heads();
        if (ch_edges_after_core >= 5 && ch_valid != 0)
          fail($sformatf("ch_valid high %0d clk_ch edges after rst_core_n fell", ch_edges_after_core));
        if (ch_edges_after_core >= 5 && rst_core_n)
          ch_edges_after_core = -1;
      end
    end
    gate_at_2 = gate_at_1;
    gate_at_1 = ch_gate;
  end

  // register port master

  int reg_generation = 0;
  bit reg_busy = 0;
  int reg_waiting = 0;
  int reg_edges_after_core = -1;

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed, input bit at_once = 1'b0);
    int generation;
    int edges = 0;
    reg_waiting++;
    while (reg_busy)
      @(posedge clk_reg);
    reg_waiting--;
    reg_busy = 1'b1;
    generation = reg_generation;
    completed = 1'b0;
    read_data = 'x;
    if (!at_once) begin
      @(posedge clk_reg);
      #1;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    forever begin
      @(posedge clk_reg);
      if (generation != reg_generation)
        break;
      if (reg_ack) begin
        completed = 1'b1;
        read_data = reg_rdata;
        break;
      end
      if (++edges > 64) begin
        fail($sformatf("register access to %02h not acknowledged in 64 clk_reg cycles", address));
        break;
      end
    end
    #1;
    reg_req = 1'b0;
    edges = 0;
    if (completed)
      forever begin
        @(posedge clk_reg);
        if (generation != reg_generation || !reg_ack)
          break;
        if (++edges > 64) begin
          fail("reg_ack still high 64 clk_reg cycles after reg_req fell");
          break;
        end
      end
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] value);
    bit completed;
    reg_access(1'b0, address, '0, value, completed);
    if (!completed)
      value = 'x;
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, value, unused, completed);
  endtask

  task automatic expect_reg(input logic [5:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] read_value;
    reg_read(address, read_value);
    if ((read_value & mask) !== (value & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, read_value,
                     value, mask));
  endtask

  always @(posedge clk_reg) begin
    if (checking) begin
      if (!rst_reg_n && (reg_ack || reg_rdata != 0 || reg_irq))
        fail("register port not quiet in register-port reset");
      if (reg_edges_after_core >= 0) begin
        reg_edges_after_core++;
        if (reg_edges_after_core >= 5 && reg_ack)
          fail("reg_ack high 5 clk_reg edges after rst_core_n fell");
        if (reg_edges_after_core >= 5 && rst_core_n)
          reg_edges_after_core = -1;
      end
    end
  end

  // resets

  int resets [4] = '{default: 0};
  int stops [4] = '{default: 0};
  int restarts [4] = '{default: 0};
  realtime core_release_time = -1.0;

  // clock stops and the resets that met them
  typedef struct {
    domain_t domain;
    realtime start;
    realtime finish;
    bit running;
    bit domain_reset;
    bit other_reset;
  } clock_stop_t;

  clock_stop_t clock_stops [$];

  function automatic bit reset_low(domain_t domain);
    case (domain)
      DOMAIN_CORE: return !rst_core_n;
      DOMAIN_HOST: return !rst_host_n;
      DOMAIN_CH: return !rst_ch_n;
      default: return !rst_reg_n;
    endcase
  endfunction

  function automatic void mark_stops(domain_t domain);
    foreach (clock_stops[i])
      if (!clock_stops[i].running) begin
        if (clock_stops[i].domain == domain)
          clock_stops[i].domain_reset = 1'b1;
        else
          clock_stops[i].other_reset = 1'b1;
      end
  endfunction

  // a head that has begun a frame not yet identified makes the next frame's fate open as well
  function automatic void apply_reset_fate(domain_t domain);
    bit on_heads = 1'b0;
    bit head_finished = 1'b0;
    bit unidentified = 1'b0;
    int next_to_read = -1;
    foreach (frames[i])
      if (stage_of(frames[i]) == STAGE_ON_HEADS) begin
        on_heads = 1'b1;
        if (frames[i].heads_done > 0)
          head_finished = 1'b1;
      end
    for (int h = 0; h < HEADS; h++)
      if (head_frame[h] == HEAD_UNIDENTIFIED || head_frame[h] == HEAD_UNKNOWN)
        unidentified = 1'b1;
    if (!on_heads || unidentified)
      foreach (frames[i]) begin
        stage_t stage = stage_of(frames[i]);
        if (next_to_read < 0 && frames[i].fate != FATE_CUT && (stage == STAGE_STORED || stage == STAGE_ENTERING))
          next_to_read = i;
      end
    foreach (frames[i]) begin
      fate_t fate = reset_fate(domain, stage_of(frames[i]), i == next_to_read);
      frames[i].fate = merge_fate(frames[i].fate, fate);
      if (domain == DOMAIN_HOST && fate != FATE_GOOD)
        frames[i].suspect = 1'b1;
    end

    // once some head has finished the frame in readout, a channel reset may cut the stored frame behind it
    if (domain == DOMAIN_CH && head_finished)
      foreach (frames[i]) begin
        stage_t stage = stage_of(frames[i]);
        if (stage == STAGE_STORED || stage == STAGE_ENTERING) begin
          frames[i].fate = merge_fate(frames[i].fate, FATE_EITHER);
          break;
        end
      end
  endfunction

  function automatic void check_quiet(domain_t domain);
    case (domain)
      DOMAIN_HOST:
        if (host_ready || host_done || host_done_tag != 0 || host_done_cut)
          fail("host port not quiet at once after rst_host_n fell");
      DOMAIN_CH:
        if (ch_valid != 0 || ch_symbol != 0 || ch_block_start != 0 || ch_track_start != 0)
          fail("channel port not quiet at once after rst_ch_n fell");
      DOMAIN_REG:
        if (reg_ack || reg_rdata != 0 || reg_irq)
          fail("register port not quiet at once after rst_reg_n fell");
      default: ;
    endcase
  endfunction

  task automatic reset_assert(domain_t domain);
    apply_reset_fate(domain);
    resets[domain]++;
    mark_stops(domain);
    case (domain)
      DOMAIN_CORE: begin
        rst_core_n = 1'b0;
        core_window = 1'b1;
        host_abandon = 1'b1;
        host_edges_after_core = 0;
        ch_edges_after_core = 0;
        reg_edges_after_core = 0;
      end
      DOMAIN_HOST: begin
        rst_host_n = 1'b0;
        host_abandon = 1'b1;
      end
      DOMAIN_CH: begin
        rst_ch_n = 1'b0;
        abandon_heads();
      end
      DOMAIN_REG: begin
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        reg_generation++;
      end
    endcase
    #0.01;
    check_quiet(domain);
  endtask

  function automatic void reset_release(domain_t domain);
    mark_stops(domain);
    case (domain)
      DOMAIN_CORE: begin
        rst_core_n = 1'b1;
        core_release_time = $realtime;
        core_ready_check = 1'b1;
      end
      DOMAIN_HOST: rst_host_n = 1'b1;
      DOMAIN_CH: rst_ch_n = 1'b1;
      DOMAIN_REG: rst_reg_n = 1'b1;
    endcase
  endfunction

  task automatic reset_pulse(domain_t domain, realtime width);
    reset_assert(domain);
    #(width - 0.01);
    reset_release(domain);
  endtask

  function automatic void stop_clock(domain_t domain);
    clock_stop_t record;
    stops[domain]++;
    record.domain = domain;
    record.start = $realtime;
    record.finish = -1.0;
    record.running = 1'b0;
    record.domain_reset = reset_low(domain);
    record.other_reset = 1'b0;
    for (int d = DOMAIN_CORE; d <= DOMAIN_REG; d++)
      if (d != domain && reset_low(domain_t'(d)))
        record.other_reset = 1'b1;
    clock_stops.push_back(record);
    case (domain)
      DOMAIN_HOST: host_running = 1'b0;
      DOMAIN_CH: ch_running = 1'b0;
      DOMAIN_REG: reg_running = 1'b0;
      default: ;
    endcase
  endfunction

  function automatic void start_clock(domain_t domain);
    restarts[domain]++;
    foreach (clock_stops[i])
      if (clock_stops[i].domain == domain && !clock_stops[i].running) begin
        clock_stops[i].running = 1'b1;
        clock_stops[i].finish = $realtime;
      end
    case (domain)
      DOMAIN_HOST: host_running = 1'b1;
      DOMAIN_CH: ch_running = 1'b1;
      DOMAIN_REG: reg_running = 1'b1;
      default: ;
    endcase
  endfunction

  // helpers

  function automatic realtime random_ns(realtime low, realtime high);
    return low + (high - low) * real'($urandom_range(10000)) / 10000.0;
  endfunction

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  task automatic wait_first_taken(frame_record f, int words, realtime limit, string what);
    realtime start = $realtime;
    while (f.words_taken < words) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: frame %0d has %0d of %0d words taken", what, f.index, f.words_taken, words));
        return;
      end
    end
  endtask

  task automatic wait_position(frame_record f, int h, int position, realtime limit, string what);
    realtime start = $realtime;
    while (!(head_frame[h] == f.index && head_position[h] >= position) && !f.head_done[h]) begin
      @(posedge clk_ch);
      #0.1;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: frame %0d not at symbol %0d on head %0d", what, f.index, position, h));
        return;
      end
    end
  endtask

  task automatic wait_drained(frame_record f, realtime limit, string what);
    realtime start = $realtime;
    while (f.heads_done < HEADS) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: frame %0d drained from %0d heads only", what, f.index, f.heads_done));
        return;
      end
    end
  endtask

  task automatic wait_reported(frame_record f, realtime limit, string what);
    realtime start = $realtime;
    while (f.reports == 0) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: frame %0d not reported", what, f.index));
        return;
      end
    end
  endtask

  task automatic wait_host_ready(int edges, string what);
    for (int i = 0; i < edges; i++) begin
      @(posedge clk_host);
      if (host_ready)
        return;
    end
    fail($sformatf("%s: host_ready low for %0d clk_host cycles", what, edges));
  endtask

  function automatic bit all_reported();
    if (host_queue.size() > 0 || host_open >= 0)
      return 1'b0;
    foreach (frames[i])
      if (frames[i].first_taken && frames[i].reports == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_all_reported(realtime limit);
    realtime start = $realtime;
    while (!all_reported()) begin
      @(posedge clk_core);
      if ($realtime - start > limit) begin
        foreach (frames[i])
          if (frames[i].first_taken && frames[i].reports == 0)
            fail($sformatf("frame %0d (fate %s, %0d words, %0d heads drained) never reported", i,
                           frames[i].fate.name(), frames[i].words_taken, frames[i].heads_done));
        if (host_queue.size() > 0)
          fail($sformatf("%0d host words never taken", host_queue.size()));
        return;
      end
    end
  endtask

  task automatic finish_run();
    foreach (frames[i]) begin
      if (frames[i].first_taken && frames[i].reports != 1)
        fail($sformatf("frame %0d reported %0d times", i, frames[i].reports));
      if (frames[i].first_taken && frames[i].fate == FATE_GOOD && frames[i].report_cut)
        fail($sformatf("frame %0d should have survived", i));
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %s", failures, test_name);
    $finish;
  endtask

  task automatic start_up();
    #0.5;
    rst_core_n = 1'b0;
    rst_host_n = 1'b0;
    rst_ch_n = 1'b0;
    rst_reg_n = 1'b0;
    #(100.0);
    checking = 1'b1;
    #(random_ns(10.0, 50.0));
    reset_release(DOMAIN_REG);
    #(random_ns(1.0, 20.0));
    reset_release(DOMAIN_CH);
    #(random_ns(1.0, 20.0));
    reset_release(DOMAIN_HOST);

    // the core leaves reset last, so ACCESS_STATUS keeps its reset value
    #(random_ns(200.0, 260.0));
    reset_release(DOMAIN_CORE);
    core_ready_check = 1'b0;
    wait_host_ready(200, "start-up");
  endtask

  // runs

  task automatic run_workload();
    frame_record f;
    longint interval;
    longint slowest = 0;
    logic [31:0] value;
    logic [15:0] phase [4];
    int phase_limit;
    int phase_largest = 0;
    host_gap_percent = 3;
    underrun_watch = 1'b1;
    if (!$value$plusargs("phase_limit=%d", phase_limit))
      phase_limit = 9509;
    if (phase_limit <= 0 || phase_limit >= 11187)
      fail($sformatf("phase limit %0d is not a cycle count within a frame", phase_limit));
    for (int i = 0; i < 4; i++)
      send_frame(new_frame());

    // PHASE_CYCLES of each frame, read as the frame starts on head 0. Readout starts as soon
    // as a frame's passes end, long before the next frame can finish its own.
    for (int i = 0; i < 4; i++) begin
      wait_position(frames[i], 0, 3, 300000.0, "PHASE_CYCLES of a frame");
      reg_read(REG_PHASE_CYCLES, value);
      phase[i] = value[15:0];
      note($sformatf("frame %0d PHASE_CYCLES %0d", i, phase[i]));
      if ($isunknown(value) || phase[i] == 0)
        fail($sformatf("PHASE_CYCLES of frame %0d reads %0h", i, value));
      else if (phase[i] > phase_limit)
        fail($sformatf("PHASE_CYCLES %0d of frame %0d above the limit of %0d cycles", phase[i], i, phase_limit));
      if (i > 0 && phase[i] > phase_largest)
        phase_largest = phase[i];
    end
    wait_all_reported(600000.0);

    for (int i = 1; i + 1 < frames.size(); i++) begin
      interval = frames[i + 1].start_edge - frames[i].start_edge;
      if (frames[i].start_edge < 0 || frames[i + 1].start_edge < 0)
        fail($sformatf("frame %0d or %0d never started on head 0", i, i + 1));
      else if (interval > slowest)
        slowest = interval;
    end
    $display("FIGURE frame_channel_cycles %0d", slowest);

    // frame 0 filled an idle store, so the largest is taken over the frames behind it
    reg_read(REG_PHASE_CYCLES, value);
    $display("FIGURE phase_cycles %0d", value[15:0]);
    $display("FIGURE phase_cycles_max %0d", phase_largest);
    if (value[15:0] !== phase[3])
      fail($sformatf("PHASE_CYCLES %0h after the run, %0d as the last frame started", value, phase[3]));

    if (underrun_seen != 0)
      fail($sformatf("underrun on heads %b in back-to-back frames", underrun_seen));
    expect_reg(REG_STATUS, 32'h0000_00F0, 32'h0, "no underrun");
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h1, "frames done only");
    expect_reg(REG_FRAMES_DONE, 32'hFFFF, 32'd4, "four frames");
    expect_reg(REG_FRAMES_CUT, 32'hFFFF, 32'd0, "no frame cut");
    expect_reg(REG_PROTOCOL_ERRORS, 32'hFFFF, 32'd0, "no protocol error");
  endtask

  task automatic run_registers();
    frame_record first_frame;
    frame_record second_frame;
    logic [31:0] value;

    // reset values
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL reset value");
    expect_reg(REG_STATUS, 32'h0000_00FF, 32'h0, "STATUS while idle");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset value");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    expect_reg(REG_FRAMES_DONE, 32'hFFFF_FFFF, 32'h0, "FRAMES_DONE reset value");
    expect_reg(REG_FRAMES_CUT, 32'hFFFF_FFFF, 32'h0, "FRAMES_CUT reset value");
    expect_reg(REG_PROTOCOL_ERRORS, 32'hFFFF_FFFF, 32'h0, "PROTOCOL_ERRORS reset value");
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH reset value");
    expect_reg(REG_ACCESS_STATUS, 32'hFFFF_FFFF, 32'h0, "ACCESS_STATUS reset value");
    expect_reg(REG_PHASE_CYCLES, 32'hFFFF_FFFF, 32'h0, "PHASE_CYCLES reset value");
    if (reg_irq)
      fail("reg_irq high after reset");

    // scratch and unused addresses
    reg_write_word(REG_SCRATCH, 32'hA5C3_5A3C);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'hA5C3_5A3C, "SCRATCH");
    reg_write_word(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH all ones");
    reg_write_word(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write_word(REG_FRAMES_DONE, 32'h1234);
    expect_reg(REG_FRAMES_DONE, 32'hFFFF_FFFF, 32'h0, "FRAMES_DONE after a write");
    reg_write_word(6'h0B, 32'hFFFF_FFFF);
    expect_reg(6'h0B, 32'hFFFF_FFFF, 32'h0, "address 0B");
    reg_write_word(6'h3F, 32'hFFFF_FFFF);
    expect_reg(6'h3F, 32'hFFFF_FFFF, 32'h0, "address 3F");
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH after writes elsewhere");
    reg_write_word(REG_IRQ_ENABLE, 32'h0000_000F);
    expect_reg(REG_IRQ_ENABLE, 32'h0000_000F, 32'hF, "IRQ_ENABLE");
    reg_write_word(REG_IRQ_ENABLE, 32'h0);
    expect_reg(REG_IRQ_ENABLE, 32'h0000_000F, 32'h0, "IRQ_ENABLE cleared");

    // control.enable stops new frames, the frame in fill finishes
    first_frame = new_frame();
    second_frame = new_frame();
    send_frame(first_frame);
    send_frame(second_frame);
    wait_first_taken(first_frame, 200, 20000.0, "enable");
    reg_write_word(REG_CONTROL, 32'h0);
    expect_reg(REG_CONTROL, 32'h1, 32'h0, "CONTROL cleared");
    wait_first_taken(first_frame, FRAME_WORDS, 40000.0, "frame in fill finishes");
    wait_ns(8000.0);
    if (second_frame.words_taken > 40)
      fail($sformatf("%0d words of a frame taken while CONTROL.enable is 0", second_frame.words_taken));
    for (int i = 0; i < 20; i++) begin
      @(posedge clk_host);
      if (host_ready)
        fail("host_ready high with the host FIFO full and CONTROL.enable 0");
    end
    wait_position(first_frame, 0, 2000, 80000.0, "first frame on the heads");
    reg_read(REG_STATUS, value);
    if (!value[3] || value[1:0] == 0)
      fail($sformatf("STATUS %08h during readout", value));
    reg_write_word(REG_CONTROL, 32'h1);

    // frame done, irq and rw1c
    wait_reported(first_frame, 120000.0, "first frame");
    wait_ns(1000.0);
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h1, "frame done");
    expect_reg(REG_FRAMES_DONE, 32'hFFFF, 32'h1, "one frame done");
    repeat (8) @(posedge clk_reg);
    if (reg_irq)
      fail("reg_irq high with IRQ_ENABLE 0");
    reg_write_word(REG_IRQ_ENABLE, 32'h1);
    repeat (8) @(posedge clk_reg);
    if (!reg_irq)
      fail("reg_irq low with IRQ_STATUS.done enabled");
    reg_write_word(REG_IRQ_STATUS, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h1, "write of zero to IRQ_STATUS");
    reg_write_word(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS cleared");
    repeat (8) @(posedge clk_reg);
    if (reg_irq)
      fail("reg_irq high after IRQ_STATUS cleared");

    wait_all_reported(150000.0);
    expect_reg(REG_FRAMES_DONE, 32'hFFFF, 32'h2, "two frames done");
    expect_reg(REG_FRAMES_CUT, 32'hFFFF, 32'h0, "no frame cut");
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h1, "second frame done");
    repeat (8) @(posedge clk_reg);
    if (!reg_irq)
      fail("reg_irq low after the second frame");
  endtask

  task automatic run_host_errors();
    frame_record open_cut;
    frame_record after_first;
    frame_record early_last;
    frame_record no_last;
    frame_record wrong_tag;
    frame_record last_frame;
    logic [31:0] value;

    // stray word
    push_word(-1, 0, 1'b0, 1'b0, 240);

    // host_first while a frame is open
    open_cut = new_frame();
    open_cut.fate = FATE_CUT;
    open_cut.suspect = 1'b1;
    for (int i = 0; i < 100; i++)
      push_word(open_cut.index, i, i == 0, 1'b0, -1);
    after_first = new_frame();
    send_frame(after_first);

    // host_last early
    early_last = new_frame();
    early_last.fate = FATE_CUT;
    early_last.suspect = 1'b1;
    for (int i = 0; i < 50; i++)
      push_word(early_last.index, i, i == 0, i == 49, -1);

    // two stray words after a closed frame
    push_word(-1, 0, 1'b0, 1'b0, 241);
    push_word(-1, 0, 1'b0, 1'b0, 241);

    // no host_last on the last word, then three words to drop
    no_last = new_frame();
    no_last.fate = FATE_CUT;
    no_last.suspect = 1'b1;
    for (int i = 0; i < FRAME_WORDS; i++)
      push_word(no_last.index, i, i == 0, 1'b0, -1);
    for (int i = 0; i < 3; i++)
      push_word(-1, 0, 1'b0, 1'b0, int'(no_last.model.tag));

    // wrong tag, then three words to drop
    wrong_tag = new_frame();
    wrong_tag.fate = FATE_CUT;
    wrong_tag.suspect = 1'b1;
    for (int i = 0; i < 200; i++)
      push_word(wrong_tag.index, i, i == 0, 1'b0, -1);
    push_word(-1, 0, 1'b0, 1'b0, 242);
    for (int i = 0; i < 3; i++)
      push_word(-1, 0, 1'b0, 1'b0, int'(wrong_tag.model.tag));

    last_frame = new_frame();
    send_frame(last_frame);

    wait_all_reported(400000.0);
    wait_ns(1000.0);

    // dropped words after a cut may or may not count again
    reg_read(REG_PROTOCOL_ERRORS, value);
    if (!(value[15:0] inside {16'd7, 16'd10, 16'd13}))
      fail($sformatf("PROTOCOL_ERRORS %0d, expected 7, 10 or 13", value[15:0]));
    expect_reg(REG_FRAMES_CUT, 32'hFFFF, 32'd4, "four frames cut");
    expect_reg(REG_FRAMES_DONE, 32'hFFFF, 32'd2, "two frames done");
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h7, "done, cut and error");
    if (cut_reports != 4 || good_reports != 2)
      fail($sformatf("%0d good and %0d cut reports, expected 2 and 4", good_reports, cut_reports));
  endtask

  task automatic pause_gate(bit [3:0] heads, int edges);
    @(posedge clk_ch);
    #1;
    ch_gate = ch_gate & ~heads;
    repeat (edges) @(posedge clk_ch);
    #1;
    ch_gate = ch_gate | heads;
  endtask

  // no head may underrun while gates pause, and STATUS must agree
  task automatic expect_no_underrun(string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (underrun_seen != 0)
      fail($sformatf("%s: ch_valid low with the gate high inside a frame on heads %b", what, underrun_seen));
    if (value[7:4] != 0)
      fail($sformatf("%s: STATUS %08h shows an underrun", what, value));
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h0, {what, ", IRQ_STATUS.underrun"});
  endtask

  task automatic run_gate_pause();
    frame_record first_frame;
    frame_record second_frame;
    int first_head;
    int second_head;
    first_frame = new_frame();
    second_frame = new_frame();
    send_frame(first_frame);
    send_frame(second_frame);
    underrun_watch = 1'b1;

    // head 1 alone paused for 20 us while the others keep sending
    wait_position(first_frame, 1, 100 + $urandom_range(4000), 200000.0, "pause on head 1");
    pause_gate(4'b0010, 1000);
    repeat (100) @(posedge clk_ch);
    expect_no_underrun("pause on head 1");

    // two heads paused in turn, overlapping
    first_head = $urandom_range(HEADS - 1);
    second_head = (first_head + 1 + $urandom_range(HEADS - 2)) % HEADS;
    wait_position(second_frame, first_head, 800 + $urandom_range(400), 150000.0, "pause on two heads");
    fork
      pause_gate(4'b0001 << first_head, 600);
      begin
        repeat (200 + $urandom_range(100)) @(posedge clk_ch);
        pause_gate(4'b0001 << second_head, 600);
      end
    join
    repeat (100) @(posedge clk_ch);
    expect_no_underrun($sformatf("pause on heads %0d and %0d", first_head, second_head));

    // every gate low mid-block
    wait_position(second_frame, 2, 3300 + $urandom_range(10, 50), 150000.0, "pause on every head");
    pause_gate(4'b1111, 150 + $urandom_range(100));
    wait_position(second_frame, 2, 4000, 100000.0, "after the pause on every head");
    expect_no_underrun("pause on every head");

    wait_all_reported(150000.0);
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h1, "frames done, no underrun");
  endtask

  // heads 0, 2 and 3 held while head 1 runs ahead, first within a frame and then by two frames
  task automatic run_gate_hold();
    frame_record frame [4];
    int hold_at [HEADS];
    int position;
    int edges;
    for (int i = 0; i < 4; i++) begin
      frame[i] = new_frame();
      send_frame(frame[i]);
    end
    underrun_watch = 1'b1;

    // each held head stops after 100 to 500 symbols of the first frame
    foreach (hold_at[h])
      hold_at[h] = 100 + $urandom_range(400);
    edges = 0;
    while (ch_gate != 4'b0010) begin
      @(posedge clk_ch);
      #1;
      for (int h = 0; h < HEADS; h++)
        if (h != 1 && head_frame[h] == frame[0].index && head_position[h] >= hold_at[h])
          ch_gate[h] = 1'b0;
      if (++edges > 5000) begin
        fail($sformatf("hold in the first frame: gates %b after %0d clk_ch cycles", ch_gate, edges));
        break;
      end
    end

    // head 1 sends 900 symbols more, one a cycle
    position = head_position[1];
    edges = 0;
    while (head_frame[1] == frame[0].index && head_position[1] < position + 900) begin
      @(posedge clk_ch);
      #1;
      if (++edges > 1000)
        break;
    end
    if (edges > 902)
      fail($sformatf("head 1 went from symbol %0d to %0d of frame %0d in %0d clk_ch cycles with gates %b", position,
                     head_position[1], frame[0].index, edges, ch_gate));
    @(posedge clk_ch);
    #1;
    ch_gate = 4'hF;
    expect_no_underrun("head 1 alone in the first frame");

    // head 1 finishes the second and third frames while the others stay in the second
    position = 200 + $urandom_range(300);
    for (int h = 0; h < HEADS; h++)
      if (h != 1)
        wait_position(frame[1], h, position, 150000.0, "hold in the second frame");
    @(posedge clk_ch);
    #1;
    ch_gate = 4'b0010;
    edges = 0;
    while (!frame[2].head_done[1]) begin
      @(posedge clk_ch);
      if (++edges > 15000) begin
        fail($sformatf("hold in the second frame: head 1 at symbol %0d of frame %0d after %0d clk_ch cycles",
                       head_position[1], head_frame[1], edges));
        break;
      end
    end
    repeat (300) @(posedge clk_ch);
    if (frame[1].heads_done != 1 || frame[3].heads_started != 0)
      fail($sformatf("hold in the second frame: %0d heads finished frame %0d and %0d started frame %0d",
                     frame[1].heads_done, frame[1].index, frame[3].heads_started, frame[3].index));
    #1;
    ch_gate = 4'hF;

    wait_all_reported(400000.0);
    expect_no_underrun("heads two frames apart");
    expect_reg(REG_FRAMES_DONE, 32'hFFFF, 32'd4, "four frames after the holds");
  endtask

  task automatic run_underrun();
    frame_record first_frame;
    frame_record second_frame;
    logic [31:0] value;
    realtime fast_periods [3] = '{5.0, 4.0, 3.0};
    bit [3:0] underrun_heads = '0;
    first_frame = new_frame();
    second_frame = new_frame();
    send_frame(first_frame);
    send_frame(second_frame);
    reg_write_word(REG_IRQ_ENABLE, 32'h8);

    // clk_ch faster than the core can fill the heads
    wait_position(first_frame, 0, 1000, 100000.0, "underrun");
    underrun_watch = 1'b1;

    // Each period must underrun every head once its FIFO has emptied. A read side that sees
    // entries early still gets written ones at 5 ns, because the writer moves on within the
    // synchronizer's lag, so the run also goes to 4 and 3 ns.
    foreach (fast_periods[i]) begin
      ch_period = fast_periods[i];
      repeat (100) @(posedge clk_ch);
      underrun_seen = '0;
      repeat (900) @(posedge clk_ch);
      if (underrun_seen != 4'hF)
        fail($sformatf("no underrun on heads %b with clk_ch at %0.1f ns", ~underrun_seen, fast_periods[i]));
      underrun_heads |= underrun_seen;
    end
    ch_period = 20.0;
    underrun_watch = 1'b0;
    wait_ns(2000.0);

    reg_read(REG_STATUS, value);
    for (int h = 0; h < HEADS; h++)
      if (underrun_heads[h] && !value[4 + h])
        fail($sformatf("STATUS.underrun[%0d] clear after an underrun on head %0d (STATUS %08h)", h, h, value));
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS.underrun");
    repeat (8) @(posedge clk_reg);
    if (!reg_irq)
      fail("reg_irq low with IRQ_STATUS.underrun enabled");
    reg_write_word(REG_IRQ_STATUS, 32'h8);
    expect_reg(REG_IRQ_STATUS, 32'h8, 32'h0, "IRQ_STATUS.underrun cleared");
    expect_reg(REG_STATUS, 32'hF0, 32'h0, "STATUS.underrun cleared with IRQ_STATUS.underrun");
    repeat (8) @(posedge clk_reg);
    if (reg_irq)
      fail("reg_irq high after IRQ_STATUS.underrun cleared");

    wait_all_reported(250000.0);
    expect_reg(REG_STATUS, 32'hF0, 32'h0, "no underrun at 20 ns");
    expect_reg(REG_FRAMES_DONE, 32'hFFFF, 32'h2, "two frames done");
  endtask

  task automatic run_reset_host();
    frame_record first_frame;
    frame_record second_frame;
    frame_record waiting;
    frame_record after_reset;
    int edges;

    // host reset with a third frame waiting in the host FIFO and two in the store
    first_frame = new_frame();
    second_frame = new_frame();
    waiting = new_frame();
    after_reset = new_frame();
    send_frame(first_frame);
    send_frame(second_frame);
    send_frame(waiting);
    send_frame(after_reset);
    wait_first_taken(second_frame, FRAME_WORDS, 60000.0, "second frame");
    wait_first_taken(waiting, 1, 10000.0, "waiting frame");
    wait_ns(3000.0);
    edges = 0;
    while (edges < 20) begin
      @(posedge clk_host);
      edges = host_ready ? 0 : edges + 1;
    end
    if (waiting.words_taken > 40)
      fail($sformatf("%0d words of a third frame taken with two frames in the store", waiting.words_taken));
    #(random_ns(0.5, 9.5));
    reset_pulse(DOMAIN_HOST, random_ns(15.0, 60.0));
    if (waiting.fate != FATE_CUT || first_frame.fate != FATE_GOOD || second_frame.fate != FATE_GOOD)
      fail("host reset case not set up as intended");

    // the first word after the reset is taken as soon as host_ready rises
    for (edges = 0; edges < 80; edges++) begin
      @(posedge clk_host);
      if (host_ready)
        break;
    end
    if (edges > 71)
      fail($sformatf("host_ready rose %0d clk_host edges after rst_host_n", edges));
    wait_first_taken(after_reset, 1, 1000.0, "first word after host reset");

    // pulse shorter than one clk_host period while a frame is received, right after a report
    wait_reported(first_frame, 200000.0, "first frame");
    #(random_ns(0.5, 30.0));
    reset_pulse(DOMAIN_HOST, random_ns(2.0, 4.0));
    if (after_reset.fate != FATE_CUT)
      fail("short host reset did not fall inside a frame");
    wait_all_reported(200000.0);
    if (waiting.report_cut != 1 || after_reset.report_cut != 1)
      fail("frames received during host resets not reported cut");
    expect_reg(REG_FRAMES_DONE, 32'hFFFF, 32'd2, "two frames done");
  endtask

  task automatic run_reset_ch();
    frame_record mid_cut;
    frame_record late_cut;
    frame_record intact;
    frame_record drain_cut;
    bit reached;
    int window;
    mid_cut = new_frame();
    late_cut = new_frame();
    intact = new_frame();
    drain_cut = new_frame();
    send_frame(mid_cut);
    send_frame(late_cut);
    send_frame(intact);
    send_frame(drain_cut);

    // channel reset in mid-frame
    wait_position(mid_cut, 0, 300 + $urandom_range(300), 100000.0, "channel reset in mid-frame");
    #(random_ns(0.5, 19.5));
    reset_pulse(DOMAIN_CH, random_ns(20.0, 200.0));
    if (mid_cut.fate != FATE_CUT)
      fail("mid-frame channel reset not set up as intended");

    // channel reset about 30 symbols before the last, after the last store read
    wait_position(late_cut, 0, HEAD_SYMBOLS - 30 - $urandom_range(5), 150000.0, "late channel reset");
    #(random_ns(0.5, 19.5));
    reset_pulse(DOMAIN_CH, random_ns(20.0, 200.0));
    if (late_cut.fate != FATE_CUT || intact.fate != FATE_GOOD)
      fail("late channel reset not set up as intended");

    // clk_ch stopped with the last symbol in the output register, then a channel reset
    wait_position(drain_cut, 0, HEAD_SYMBOLS - 20, 200000.0, "drain stop");
    reached = 1'b0;
    while (!reached) begin
      int presenting = 0;
      int finished = 0;
      @(posedge clk_ch);
      #0.2;
      for (int h = 0; h < HEADS; h++)
        if (drain_cut.head_done[h])
          finished++;
        else if (head_frame[h] == drain_cut.index && head_position[h] == HEAD_SYMBOLS - 1 && ch_valid[h])
          presenting++;
      reached = presenting > 0 && presenting + finished == HEADS;
      if (finished == HEADS) begin
        fail("drain stop: frame drained before clk_ch could be stopped");
        break;
      end
    end
    stop_clock(DOMAIN_CH);
    #(random_ns(100.0, 300.0));
    reset_pulse(DOMAIN_CH, random_ns(30.0, 200.0));
    if (drain_cut.fate != FATE_CUT)
      fail("drain stop not set up as intended");
    #(random_ns(100.0, 300.0));
    start_clock(DOMAIN_CH);

    wait_all_reported(50000.0);
    if (!mid_cut.report_cut || !late_cut.report_cut || !drain_cut.report_cut || intact.report_cut)
      fail("channel resets: wrong cut flags");
    expect_reg(REG_FRAMES_DONE, 32'hFFFF, 32'd1, "one frame done");

    // channel resets between the first and the last head's end of a frame, early, midway and late
    host_gap_percent = 0;
    reset_between_drains(1, 5 + $urandom_range(7), 0);
    reset_between_drains(1, 37, 18);
    window = 20 + $urandom_range(17);
    reset_between_drains(1, window, window - 3);
    window = 5 + $urandom_range(32);
    reset_between_drains(2, window, $urandom_range(window - 3));
  endtask

  // The leading frames, ending, stored and waiting follow each other into an idle store. After one
  // leading frame, ending is read from buffer 1; two cover a store that does not restart on buffer 0.
  // One head's gate is low for window cycles near the end of ending, and rst_ch_n falls delay cycles
  // after the first head finishes it. The waiting frame must come out whole.
  task automatic reset_between_drains(int leading, int window, int delay);
    frame_record ending;
    frame_record stored;
    frame_record waiting;
    int slow_head = $urandom_range(HEADS - 1);
    logic [31:0] value;
    realtime start;

    wait_ns(2000.0);
    reg_read(REG_STATUS, value);
    if (value[1:0] != 0)
      fail($sformatf("channel reset between drains: STATUS %08h, store not idle", value));
    for (int i = 0; i < leading; i++)
      send_frame(new_frame());
    ending = new_frame();
    stored = new_frame();
    waiting = new_frame();
    send_frame(ending);
    send_frame(stored);
    send_frame(waiting);

    wait_position(ending, slow_head, HEAD_SYMBOLS - 100 - $urandom_range(200), 500000.0,
                  "channel reset between drains");
    if (stage_of(stored) != STAGE_STORED || !waiting.first_taken || waiting.words_taken >= FRAME_WORDS)
      fail($sformatf("channel reset between drains: frame %0d %s, frame %0d has %0d words taken", stored.index,
                     stage_of(stored).name(), waiting.index, waiting.words_taken));
    pause_gate(4'b0001 << slow_head, window);

    start = $realtime;
    while (ending.heads_done == 0) begin
      @(posedge clk_ch);
      #0.1;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("channel reset between drains: frame %0d not finished on any head", ending.index));
        break;
      end
    end
    repeat (delay) @(posedge clk_ch);
    #(random_ns(0.4, 19.4));
    if (ending.heads_done == 0 || ending.heads_done == HEADS)
      fail($sformatf("channel reset between drains: frame %0d finished on %0d heads at the reset",
                     ending.index, ending.heads_done));
    note($sformatf("rst_ch_n with frame %0d finished on %0d heads, gate %0d low for %0d cycles", ending.index,
                   ending.heads_done, slow_head, window));
    reset_pulse(DOMAIN_CH, random_ns(5.0, 300.0));

    wait_all_reported(300000.0);
    if (waiting.report_cut || waiting.heads_done != HEADS || waiting.mismatches != 0)
      fail($sformatf("frame %0d after a channel reset between drains: %s, %0d heads, %0d wrong symbols",
                     waiting.index, waiting.report_cut ? "cut" : "good", waiting.heads_done, waiting.mismatches));
  endtask

  task automatic run_reset_reg();
    frame_record frame;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] status;
    logic [31:0] unused;
    bit completed;
    bit acknowledged;

    // an error interrupt to watch across the resets
    push_word(-1, 0, 1'b0, 1'b0, 243);
    frame = new_frame();
    send_frame(frame);
    reg_write_word(REG_IRQ_ENABLE, 32'h4);
    old_value = 32'h0;
    reg_write_word(REG_SCRATCH, old_value);
    repeat (8) @(posedge clk_reg);
    if (!reg_irq)
      fail("reg_irq low after a protocol error with IRQ_ENABLE.error set");

    for (int trial = 0; trial < 12; trial++) begin
      new_value = $urandom;
      acknowledged = 1'b0;

      // write in flight, reset at a random point of the handshake
      fork
        begin
          reg_access(1'b1, REG_SCRATCH, new_value, unused, completed);
          acknowledged = completed;
        end
        begin
          @(posedge clk_reg);
          if (trial < 9)
            #(random_ns(1.5, 40.0 * (trial % 7) + 39.0));
          else if (trial < 11) begin
            // reg_ack already high at the pin, not yet seen by the master
            wait (reg_ack);
            #(trial == 9 ? random_ns(1.0, 10.0) : random_ns(25.0, 38.0));
          end else begin
            wait (!reg_busy);
            #(random_ns(2.0, 30.0));
          end
          reset_assert(DOMAIN_REG);
          #(random_ns(5.0, 150.0));
          reset_release(DOMAIN_REG);
        end
      join

      // an access in the first cycle after the reset ends
      reg_access(1'b0, REG_ACCESS_STATUS, '0, status, completed, 1'b1);
      if (!completed)
        fail("access right after rst_reg_n not completed");
      reg_read(REG_SCRATCH, value);
      if (!status[1])
        fail($sformatf("ACCESS_STATUS %08h without bit 1 after a register-port reset", status));
      if (acknowledged) begin
        if (value != new_value)
          fail("acknowledged write lost by a register-port reset");
      end else if (status[0] && value != new_value)
        fail($sformatf("ACCESS_STATUS %08h says the write completed, SCRATCH %08h", status, value));
      else if (!status[0] && value != old_value)
        fail($sformatf("ACCESS_STATUS %08h says the write was dropped, SCRATCH %08h", status, value));
      if (trial == 11 && status[0])
        fail("ACCESS_STATUS bit 0 set by a reset with no access in flight");
      old_value = value;
      repeat (8) @(posedge clk_reg);
      if (!reg_irq)
        fail("reg_irq not back after a register-port reset");
    end

    expect_reg(REG_IRQ_ENABLE, 32'hF, 32'h4, "IRQ_ENABLE kept across register-port resets");
    wait_all_reported(200000.0);
    expect_reg(REG_FRAMES_DONE, 32'hFFFF, 32'd1, "frame done across register-port resets");
  endtask

  task automatic run_reset_core();
    frame_record on_heads;
    frame_record in_store;
    frame_record waiting;
    frame_record first_only;
    frame_record first_stored;
    frame_record second_stored;
    frame_record after_stop;
    frame_record drained;
    realtime offset;
    logic [31:0] value;
    bit completed;

    // core reset with a frame on the heads, one in the store and one waiting in the host FIFO
    on_heads = new_frame();
    in_store = new_frame();
    waiting = new_frame();
    send_frame(on_heads);
    send_frame(in_store);
    send_frame(waiting);
    reg_write_word(REG_SCRATCH, 32'h1234_5678);
    reg_write_word(REG_IRQ_ENABLE, 32'h3);
    wait_position(on_heads, 0, 200 + $urandom_range(2000), 100000.0, "core reset with a frame on the heads");
    wait_first_taken(waiting, 1, 10000.0, "core reset with a frame waiting");
    #(random_ns(0.5, 300.0));
    reset_pulse(DOMAIN_CORE, random_ns(20.0, 100.0));

    // the first access after the crossing reopens reads reset values
    reg_access(1'b0, REG_SCRATCH, '0, value, completed, 1'b1);
    if (!completed || value != 0)
      fail($sformatf("SCRATCH %08h right after rst_core_n", value));
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after rst_core_n");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after rst_core_n");
    expect_reg(REG_FRAMES_DONE, 32'hFFFF_FFFF, 32'h0, "FRAMES_DONE after rst_core_n");
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_core_n");
    wait_all_reported(30000.0);
    foreach (frames[i])
      if (!frames[i].report_cut)
        fail($sformatf("frame %0d not reported cut after rst_core_n", i));

    // core reset right after the edge that took a first word
    first_only = new_frame();
    send_frame(first_only);
    while (!first_only.first_taken) begin
      @(posedge clk_host);
      #0.2;
    end
    reset_pulse(DOMAIN_CORE, random_ns(20.0, 100.0));
    wait_all_reported(30000.0);
    if (!first_only.report_cut)
      fail("frame whose first word met rst_core_n not reported cut");

    // clk_host stopped while two frames drain, then a core reset
    first_stored = new_frame();
    second_stored = new_frame();
    send_frame(first_stored);
    send_frame(second_stored);
    wait_first_taken(second_stored, FRAME_WORDS, 60000.0, "two frames in the store");
    wait_ns(2000.0);
    #(random_ns(0.0, 10.0));
    stop_clock(DOMAIN_HOST);
    wait_drained(second_stored, 300000.0, "two frames drain with clk_host stopped");
    wait_ns(random_ns(1000.0, 2000.0));
    reset_pulse(DOMAIN_CORE, random_ns(20.0, 100.0));
    wait_ns(random_ns(1000.0, 2000.0));
    start_clock(DOMAIN_HOST);
    wait_all_reported(20000.0);
    if (first_stored.report_cut || second_stored.report_cut)
      fail("frames drained before rst_core_n not reported good");

    // core reset while clk_ch is stopped, then a whole frame through fill and both
    // passes before clk_ch restarts: the channel side clears only on restart, and the
    // core must not write the head FIFOs before it has
    stop_clock(DOMAIN_CH);
    wait_ns(random_ns(200.0, 1000.0));
    reset_pulse(DOMAIN_CORE, random_ns(20.0, 100.0));
    wait_ns(2000.0);
    after_stop = new_frame();
    send_frame(after_stop);
    wait_first_taken(after_stop, FRAME_WORDS, 60000.0, "frame sent with clk_ch stopped");
    wait_ns(60000.0);
    start_clock(DOMAIN_CH);
    wait_reported(after_stop, 300000.0, "frame after a core reset with clk_ch stopped");
    if (after_stop.report_cut)
      fail("frame sent after a core reset with clk_ch stopped reported cut");

    // core resets with clk_ch stopped until a new frame is in the store
    host_gap_percent = 0;
    reset_with_channel_stopped();

    // core resets 1 to 25 ns after the last head takes a frame's last symbol
    reset_after_drain(1.0);
    reset_after_drain(random_ns(2.0, 9.0));
    reset_after_drain(random_ns(9.0, 16.0));
    reset_after_drain(random_ns(16.0, 24.0));
    reset_after_drain(25.0);

    // the same with clk_ch stopped before the reset, within a cycle of the drain
    drained = new_frame();
    send_frame(drained);
    stop_after_drain(drained, random_ns(0.05, 0.9), 1.0, random_ns(2.0, 5.0), drained);
    offset = random_ns(2.0, 9.0);
    stop_after_drain(drained, random_ns(0.05, offset - 0.05), offset, random_ns(20.0, 100.0), drained);
    offset = random_ns(9.0, 19.0);
    stop_after_drain(drained, random_ns(0.05, offset - 0.05), offset, random_ns(20.0, 100.0), drained);
    offset = random_ns(21.0, 24.0);
    stop_after_drain(drained, random_ns(ch_period + 0.05, offset - 0.05), offset, random_ns(20.0, 100.0), drained);
    stop_after_drain(drained, ch_period + random_ns(0.05, 1.0), 25.0, random_ns(20.0, 100.0), drained);
    wait_reported(drained, 300000.0, "frame sent after the last clk_ch restart");
    if (drained.report_cut)
      fail($sformatf("frame %0d, sent after the last clk_ch restart, reported cut", drained.index));
  endtask

  task automatic reset_after_drain(realtime offset);
    frame_record drained;
    frame_record behind;
    realtime start;
    wait_ns(2000.0);
    drained = new_frame();
    behind = new_frame();
    send_frame(drained);
    send_frame(behind);

    start = $realtime;
    while (drained.heads_done < HEADS) begin
      @(posedge clk_ch);
      #0.01;
      if ($realtime - start > 300000.0) begin
        fail($sformatf("core reset after a drain: frame %0d finished on %0d heads", drained.index,
                       drained.heads_done));
        break;
      end
    end
    #(offset - 0.01);
    reset_pulse(DOMAIN_CORE, 50.0);

    wait_all_reported(40000.0);
    if (drained.reports != 1 || drained.report_cut)
      fail($sformatf("frame %0d drained %0.2f ns before rst_core_n: %0d reports, cut %0d", drained.index, offset,
                     drained.reports, drained.report_cut));
  endtask

  // The core leaves reset within 3 clk_host cycles, the report crossing reopens within 12 more
  // and each of at most seven records takes 8, as after rst_host_n. None of it waits for clk_ch.
  localparam int CORE_REPORT_CYCLES = 71;

  function automatic int reported_count(frame_record list [$]);
    int count = 0;
    foreach (list[i])
      if (list[i].reports > 0)
        count++;
    return count;
  endfunction

  function automatic void list_unreported(ref frame_record listed [$]);
    foreach (frames[i])
      if (frames[i].first_taken && frames[i].reports == 0)
        listed.push_back(frames[i]);
  endfunction

  // from the end of a core reset, each listed frame reported good if it had drained and cut if not
  task automatic expect_core_reports(frame_record listed [$], string what);
    int edges;
    for (edges = 0; edges < 2000; edges++) begin
      if (host_ready && reported_count(listed) == listed.size())
        break;
      @(posedge clk_host);
      #0.1;
    end
    if (!host_ready || reported_count(listed) != listed.size())
      fail($sformatf("%s: %0d of %0d listed frames reported, host_ready %0b, %0d clk_host cycles after rst_core_n",
                     what, reported_count(listed), listed.size(), host_ready, edges));
    else if (edges > CORE_REPORT_CYCLES)
      fail($sformatf("%s: listed frames reported and host_ready high %0d clk_host cycles after rst_core_n, limit %0d",
                     what, edges, CORE_REPORT_CYCLES));
    note($sformatf("%s: %0d listed frames, %0d reported and host_ready %0b after %0d clk_host cycles", what,
                   listed.size(), reported_count(listed), host_ready, edges));
    foreach (listed[i]) begin
      bit drained = listed[i].heads_done == HEADS;
      if (listed[i].reports > 0 && listed[i].report_cut == drained)
        fail($sformatf("%s: frame %0d, drained from %0d heads, reported %s", what, listed[i].index,
                       listed[i].heads_done, listed[i].report_cut ? "cut" : "good"));
    end
  endtask

  // rst_core_n delay ns into a clk_ch stop, then a new frame into the store before clk_ch restarts
  task automatic reset_and_refill(realtime delay, string what, output frame_record taken);
    frame_record listed [$];
    logic [31:0] value;
    wait_ns(delay);
    list_unreported(listed);
    reset_pulse(DOMAIN_CORE, random_ns(20.0, 320.0));
    expect_core_reports(listed, what);

    // new frame
    taken = new_frame();
    send_frame(taken);
    wait_first_taken(taken, FRAME_WORDS, 20000.0, {what, ", frame sent after the reset"});
    wait_ns(2000.0);
    reg_read(REG_STATUS, value);
    if (value[2] || value[1:0] == 2'b00)
      fail($sformatf("%s: STATUS %08h once a frame was taken whole", what, value));
    #(random_ns(0.0, ch_period));
    start_clock(DOMAIN_CH);
  endtask

  // Each frame taken after a reset is read out once clk_ch restarts. The first is the frame that
  // drains just before the second stop. Head 0 goes past symbol 3,400 of the frame it is sending
  // before a mid-frame stop, by which time the frame behind has finished its passes.
  task automatic reset_with_channel_stopped();
    frame_record ahead;
    frame_record stored;
    frame_record receiving;
    frame_record after_reset [3];

    // frames on the heads, stored and received
    ahead = new_frame();
    stored = new_frame();
    receiving = new_frame();
    send_frame(ahead);
    send_frame(stored);
    send_frame(receiving);
    wait_position(ahead, 0, 3400 + $urandom_range(800), 200000.0, "clk_ch stop in mid-frame");
    if (stage_of(stored) != STAGE_STORED || stage_of(receiving) != STAGE_RECEIVING)
      fail("clk_ch stop in mid-frame not set up as intended");
    #(random_ns(0.0, ch_period));
    stop_clock(DOMAIN_CH);
    reset_and_refill(random_ns(100.0, 3000.0), "rst_core_n with clk_ch stopped in mid-frame", after_reset[0]);

    // stop right after a drain, next frame in readout
    stored = new_frame();
    receiving = new_frame();
    send_frame(stored);
    send_frame(receiving);
    wait_drained(after_reset[0], 300000.0, "clk_ch stop after a drain");
    #(random_ns(0.0, 10.0));
    stop_clock(DOMAIN_CH);
    if (!(stage_of(stored) inside {STAGE_STORED, STAGE_ON_HEADS}) || stage_of(receiving) != STAGE_RECEIVING)
      fail("clk_ch stop after a drain not set up as intended");
    reset_and_refill(random_ns(100.0, 3000.0), "rst_core_n with clk_ch stopped after a drain", after_reset[1]);
    if (after_reset[0].reports != 1 || after_reset[0].report_cut)
      fail($sformatf("frame %0d, taken with clk_ch stopped and drained, not reported good", after_reset[0].index));

    // reset long after the stop
    ahead = new_frame();
    stored = new_frame();
    receiving = new_frame();
    send_frame(ahead);
    send_frame(stored);
    send_frame(receiving);
    wait_reported(after_reset[1], 250000.0, "frame taken with clk_ch stopped");
    if (after_reset[1].report_cut)
      fail($sformatf("frame %0d, taken with clk_ch stopped, reported cut", after_reset[1].index));
    wait_position(ahead, 0, 3400 + $urandom_range(800), 250000.0, "long clk_ch stop");
    if (stage_of(stored) != STAGE_STORED || stage_of(receiving) != STAGE_RECEIVING)
      fail("long clk_ch stop not set up as intended");
    #(random_ns(0.0, ch_period));
    stop_clock(DOMAIN_CH);
    reset_and_refill(random_ns(3000.0, 6000.0), "rst_core_n long after clk_ch stopped", after_reset[2]);
    wait_reported(after_reset[2], 250000.0, "frame taken with clk_ch stopped");
    if (after_reset[2].report_cut)
      fail($sformatf("frame %0d, taken with clk_ch stopped, reported cut", after_reset[2].index));
  endtask

  // The drained frame takes its last symbol at a clk_ch edge, clk_ch stops stop ns later and
  // rst_core_n falls offset ns after that edge. Its drain mark is still in flight when the reset
  // is short, and it must still be reported good before clk_ch restarts. The frame sent after the
  // restart is returned so that the next call can drain it.
  task automatic stop_after_drain(frame_record drained, realtime stop, realtime offset, realtime width,
                                  output frame_record next);
    frame_record stored;
    frame_record receiving;
    frame_record listed [$];
    realtime last_edge = 0.0;
    realtime start;
    string what;
    what = $sformatf("rst_core_n %0.2f ns after a drain, %0.2f ns low, clk_ch stopped %0.2f ns after the drain",
                     offset, width, stop);
    stored = new_frame();
    receiving = new_frame();
    send_frame(stored);
    send_frame(receiving);

    // last symbol on the last head
    start = $realtime;
    while (drained.heads_done < HEADS) begin
      @(posedge clk_ch);
      last_edge = $realtime;
      #0.01;
      if ($realtime - start > 300000.0) begin
        fail($sformatf("%s: frame %0d finished on %0d heads", what, drained.index, drained.heads_done));
        break;
      end
    end
    if (drained.reports != 0 || !(stage_of(stored) inside {STAGE_STORED, STAGE_ON_HEADS}) ||
        stage_of(receiving) != STAGE_RECEIVING)
      fail($sformatf("%s: not set up as intended", what));

    // stop, then reset
    wait_ns(last_edge + stop - $realtime);
    stop_clock(DOMAIN_CH);
    wait_ns(last_edge + offset - $realtime);
    list_unreported(listed);
    reset_pulse(DOMAIN_CORE, width);
    expect_core_reports(listed, what);
    if (drained.reports != 1 || drained.report_cut)
      fail($sformatf("%s: frame %0d reported %0d times, cut %0b, with clk_ch stopped", what, drained.index,
                     drained.reports, drained.report_cut));

    // restart and a new frame
    wait_ns(random_ns(0.0, ch_period));
    start_clock(DOMAIN_CH);
    next = new_frame();
    send_frame(next);
  endtask

  // random clock stops and resets

  typedef enum int {
    EVENT_STOP,
    EVENT_STOP_RESET_INSIDE,
    EVENT_RESET_THEN_STOP,
    EVENT_STOP_RESET_ACROSS
  } event_kind_t;

  bit register_traffic = 0;
  bit register_quiet = 0;

  task automatic register_loop();
    logic [31:0] value;
    bit completed;
    logic [31:0] unused;
    while (register_traffic) begin
      if (register_quiet || reg_waiting > 0) begin
        @(posedge clk_core);
        continue;
      end
      reg_access(1'b0, REG_ID, '0, value, completed);
      if (completed && value != ID_VALUE)
        fail($sformatf("ID reads %08h", value));
      reg_access(1'b1, REG_SCRATCH, $urandom, unused, completed);
    end
  endtask

  task automatic clock_event(domain_t domain, event_kind_t kind);
    realtime period = domain == DOMAIN_HOST ? host_period : domain == DOMAIN_CH ? ch_period : reg_period;
    realtime stopped = random_ns(300.0, 4000.0);
    logic [31:0] status;
    bit completed;
    #(random_ns(0.0, period));
    note($sformatf("%s: %s for %0.0f ns", domain.name(), kind.name(), stopped));
    case (kind)
      EVENT_STOP: begin
        stop_clock(domain);
        #(stopped);
        start_clock(domain);
      end
      EVENT_STOP_RESET_INSIDE: begin
        stop_clock(domain);
        #(stopped / 3.0);
        reset_pulse(domain, stopped / 3.0);
        #(stopped / 3.0);
        start_clock(domain);
      end
      EVENT_RESET_THEN_STOP: begin
        reset_assert(domain);
        #(random_ns(1.0, 2.0 * period));
        stop_clock(domain);
        #(stopped);
        reset_release(domain);
        #(random_ns(50.0, 500.0));
        start_clock(domain);
      end
      EVENT_STOP_RESET_ACROSS: begin
        stop_clock(domain);
        #(stopped / 2.0);
        reset_assert(domain);
        #(stopped / 2.0);
        start_clock(domain);
        #(random_ns(1.0, 4.0 * period));
        reset_release(domain);
      end
    endcase
    if (domain == DOMAIN_REG && kind != EVENT_STOP) begin
      reg_access(1'b0, REG_ACCESS_STATUS, '0, status, completed);
      if (!completed || !status[1])
        fail($sformatf("ACCESS_STATUS %08h after a register-port reset", status));
    end
  endtask

  task automatic run_events(domain_t domains [$], event_kind_t kinds [$], realtime low, realtime high);
    foreach (domains[i]) begin
      clock_event(domains[i], kinds[i]);
      wait_ns(random_ns(low, high));
    end
  endtask

  localparam int STOP_NO_RESET = 0;
  localparam int STOP_DOMAIN_RESET = 1;
  localparam int STOP_OTHER_RESET = 2;

  function automatic int stop_class(clock_stop_t record);
    if (record.domain_reset)
      return STOP_DOMAIN_RESET;
    if (record.other_reset)
      return STOP_OTHER_RESET;
    return STOP_NO_RESET;
  endfunction

  function automatic string clock_name(int domain);
    case (domain)
      DOMAIN_HOST: return "clk_host";
      DOMAIN_CH: return "clk_ch";
      DOMAIN_REG: return "clk_reg";
      default: return "clk_core";
    endcase
  endfunction

  // a frame crosses a stop that overlaps its time from first word taken to report
  function automatic void report_stops();
    string class_names [3] = '{"without reset", "with the domain's reset", "with another domain's reset"};
    int by_class [4][3];
    int good_across [4];
    foreach (by_class[d, c])
      by_class[d][c] = 0;
    foreach (good_across[d])
      good_across[d] = 0;

    // stops
    foreach (clock_stops[i]) begin
      clock_stop_t record = clock_stops[i];
      by_class[record.domain][stop_class(record)]++;
      $display("%s stop from %0.3f to %0.3f us, %s", clock_name(record.domain), record.start / 1000.0,
               record.finish / 1000.0, class_names[stop_class(record)]);
    end
    for (int d = DOMAIN_HOST; d <= DOMAIN_REG; d++) begin
      $display("FIGURE %s_stops_no_reset %0d", clock_name(d), by_class[d][STOP_NO_RESET]);
      $display("FIGURE %s_stops_domain_reset %0d", clock_name(d), by_class[d][STOP_DOMAIN_RESET]);
      $display("FIGURE %s_stops_other_reset %0d", clock_name(d), by_class[d][STOP_OTHER_RESET]);
    end

    // frames
    $display("frames and the stops they crossed, without reset/with the domain's reset/with another domain's reset");
    foreach (frames[i]) begin
      frame_record f = frames[i];
      int crossed [4][3];
      realtime span_end;
      string line;
      string outcome;
      if (!f.first_taken) begin
        $display("frame %0d tag %0d not accepted", f.index, f.model.tag);
        continue;
      end
      foreach (crossed[d, c])
        crossed[d][c] = 0;
      span_end = f.reports > 0 ? f.report_time : $realtime;
      foreach (clock_stops[j]) begin
        clock_stop_t record = clock_stops[j];
        realtime stop_end = record.running ? record.finish : $realtime;
        if (record.start < span_end && stop_end > f.first_time)
          crossed[record.domain][stop_class(record)]++;
      end
      outcome = f.reports == 0 ? "unreported" : f.report_cut ? "cut" : "good";
      line = $sformatf("frame %0d tag %0d", f.index, f.model.tag);
      for (int d = DOMAIN_HOST; d <= DOMAIN_REG; d++) begin
        line = {line, $sformatf(" %s %0d/%0d/%0d", clock_name(d), crossed[d][0], crossed[d][1], crossed[d][2])};
        if (outcome == "good" && crossed[d][STOP_NO_RESET] > 0)
          good_across[d]++;
      end
      $display("%s %s", line, outcome);
    end
    for (int d = DOMAIN_HOST; d <= DOMAIN_REG; d++)
      $display("FIGURE frames_good_across_%s_stop %0d", clock_name(d), good_across[d]);

    // each clock needs as many stops with its own reset as without, and a good frame across one without
    for (int d = DOMAIN_HOST; d <= DOMAIN_REG; d++) begin
      if (by_class[d][STOP_DOMAIN_RESET] < 2 || by_class[d][STOP_NO_RESET] > by_class[d][STOP_DOMAIN_RESET])
        fail($sformatf("%s: %0d stops without reset and %0d with the domain's reset", clock_name(d),
                       by_class[d][STOP_NO_RESET], by_class[d][STOP_DOMAIN_RESET]));
      if (good_across[d] == 0)
        fail($sformatf("no frame reported good across a %s stop without reset", clock_name(d)));
    end
  endfunction

  task automatic run_stop_restart();
    domain_t early_domain [$];
    event_kind_t early_kind [$];
    domain_t late_domain [$];
    event_kind_t late_kind [$];
    string schedule;
    frame_record crossing;
    int cycles;
    host_gap_percent = 10;

    // +stop_schedule=idle runs the early stops before any frame is sent, and
    // +stop_schedule=no_resets stops every clock without reset. Both must fail the run.
    if (!$value$plusargs("stop_schedule=%s", schedule))
      schedule = "frames";
    if (!(schedule inside {"frames", "idle", "no_resets"})) begin
      fail($sformatf("unknown stop schedule %s", schedule));
      return;
    end

    // four stops a clock, two with the domain reset; the host and channel resets come late
    for (int d = DOMAIN_HOST; d <= DOMAIN_REG; d++)
      for (int k = 0; k < 4; k++) begin
        event_kind_t kind;
        if (k < 2)
          kind = EVENT_STOP;
        else if (k == 2)
          kind = $urandom_range(1) ? EVENT_STOP_RESET_INSIDE : EVENT_RESET_THEN_STOP;
        else
          kind = $urandom_range(1) ? EVENT_STOP_RESET_ACROSS : EVENT_STOP_RESET_INSIDE;
        if (schedule == "no_resets")
          kind = EVENT_STOP;
        if (kind == EVENT_STOP || d == DOMAIN_REG) begin
          int place = $urandom_range(early_domain.size());
          early_domain.insert(place, domain_t'(d));
          early_kind.insert(place, kind);
        end else begin
          int place = $urandom_range(late_domain.size());
          late_domain.insert(place, domain_t'(d));
          late_kind.insert(place, kind);
        end
      end

    if (schedule == "idle")
      run_events(early_domain, early_kind, 1000.0, 2000.0);
    for (int i = 0; i < 6; i++)
      send_frame(new_frame());
    register_traffic = 1'b1;
    fork
      register_loop();
    join_none

    // the early stops fall inside the second frame's span, and the resets wait for its report
    crossing = frames[1];
    wait_first_taken(crossing, 1, 40000.0, "second frame");
    if (schedule != "idle")
      run_events(early_domain, early_kind, 15000.0, 20000.0);
    wait_reported(crossing, 250000.0, "second frame");
    run_events(late_domain, late_kind, 20000.0, 25000.0);

    // core reset while clk_ch is stopped, which also ends the run
    host_flush = 1'b1;
    wait_ns(200.0);
    register_quiet = 1'b1;
    while (reg_busy)
      @(posedge clk_core);
    #(random_ns(0.0, ch_period));
    stop_clock(DOMAIN_CH);
    wait_ns(random_ns(1500.0, 3000.0));
    reset_pulse(DOMAIN_CORE, random_ns(20.0, 200.0));
    wait_ns(random_ns(500.0, 2000.0));
    start_clock(DOMAIN_CH);
    wait_all_reported(40000.0);
    register_traffic = 1'b0;
    register_quiet = 1'b0;

    cycles = int'(core_edges);
    $display("FIGURE stop_restart_core_cycles %0d", cycles);
    $display("FIGURE clk_host_stops %0d", stops[DOMAIN_HOST]);
    $display("FIGURE clk_host_restarts %0d", restarts[DOMAIN_HOST]);
    $display("FIGURE clk_ch_stops %0d", stops[DOMAIN_CH]);
    $display("FIGURE clk_ch_restarts %0d", restarts[DOMAIN_CH]);
    $display("FIGURE clk_reg_stops %0d", stops[DOMAIN_REG]);
    $display("FIGURE clk_reg_restarts %0d", restarts[DOMAIN_REG]);
    $display("FIGURE rst_host_resets %0d", resets[DOMAIN_HOST]);
    $display("FIGURE rst_ch_resets %0d", resets[DOMAIN_CH]);
    $display("FIGURE rst_reg_resets %0d", resets[DOMAIN_REG]);
    $display("FIGURE rst_core_resets %0d", resets[DOMAIN_CORE]);
    $display("FIGURE frames_good %0d", good_reports);
    $display("FIGURE frames_cut %0d", cut_reports);
    report_stops();
    if (cycles >= 50000)
      fail($sformatf("stop and restart run took %0d clk_core cycles", cycles));
    for (int d = DOMAIN_HOST; d <= DOMAIN_REG; d++) begin
      domain_t domain = domain_t'(d);
      if (stops[d] < 4 || restarts[d] < 4 || resets[d] < 2)
        fail($sformatf("%s stopped %0d times with %0d resets", domain.name(), stops[d], resets[d]));
    end
    if (good_reports == 0)
      fail("no frame survived the stop and restart run");
  endtask

  // main

  realtime watchdog_ns = 700000.0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    if ($value$plusargs("seed=%d", seed))
      data_seed = data_seed + longint'(seed) * 64'd4096;
    tag_base = $urandom_range(239);

    if (!tfi_code::generators_match_specification())
      fail("model generator polynomials differ from the specification");
    begin
      tfi_frame check = new(8'h00, data_seed);
      if (!check.codewords_valid())
        fail("model frame has a C1, C2 or C3 codeword with a nonzero syndrome");
    end

    case (test_name)
      "workload", "registers", "host_errors", "gate_pause", "gate_hold", "underrun", "reset_host", "reset_ch",
      "reset_reg", "reset_core", "stop_restart": ;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    case (test_name)
      "stop_restart": watchdog_ns = 450000.0;
      "gate_hold": watchdog_ns = 1500000.0;
      "reset_ch": watchdog_ns = 3000000.0;
      "reset_core": watchdog_ns = 4000000.0;
      default: ;
    endcase

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "host_errors": run_host_errors();
      "gate_pause": run_gate_pause();
      "gate_hold": run_gate_hold();
      "underrun": run_underrun();
      "reset_host": run_reset_host();
      "reset_ch": run_reset_ch();
      "reset_reg": run_reset_reg();
      "reset_core": run_reset_core();
      "stop_restart": run_stop_restart();
      default: ;
    endcase
    finish_run();
  end

endmodule

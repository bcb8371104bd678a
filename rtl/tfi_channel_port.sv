module tfi_channel_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        clear,

  input  logic [3:0]  ch_gate,
  output logic [31:0] ch_symbol,
  output logic [3:0]  ch_valid,
  output logic [3:0]  ch_block_start,
  output logic [3:0]  ch_track_start,

  input  logic [3:0]  cf_valid,
  input  logic [19:0] cf_count,
  input  logic [39:0] cf_data,
  output logic [3:0]  cf_pop,

  output logic [3:0]  drain_toggle,
  output logic [3:0]  underrun_toggle
);

  localparam logic [1:0] MARK_BLOCK = 2'b01;
  localparam logic [1:0] MARK_TRACK = 2'b10;
  localparam logic [1:0] MARK_LAST = 2'b11;

  logic [3:0] gate;
  logic [3:0] in_frame;
  logic [3:0] last_out;
  logic [3:0] underrun;
  logic [1:0] mark [4];
  logic [1:0] underrun_wait [4];

  // gate pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= '0;
    end else begin
      gate <= ch_gate;
    end
  end

  // a head starts a frame only with four symbols in its fifo: started on the first
  // alone, it underran at the second when the pointer synchronizer resolved a cycle
  // late, although the core writes a symbol every clk_core cycle
  logic [3:0] start_ready;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      start_ready[h] = in_frame[h] || cf_count[5*h +: 5] >= 5'd4;
    end
  end

  assign cf_pop = gate & cf_valid & start_ready & {4{~hold}};

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      mark[h] = cf_data[10*h+8 +: 2];
    end
  end

  // output pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_symbol <= '0;
      ch_valid <= '0;
      ch_block_start <= '0;
      ch_track_start <= '0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        ch_symbol[8*h +: 8] <= cf_data[10*h +: 8] & {8{cf_pop[h]}};
        ch_valid[h] <= cf_pop[h];
        ch_block_start[h] <= cf_pop[h] & (mark[h] == MARK_BLOCK || mark[h] == MARK_TRACK);
        ch_track_start[h] <= cf_pop[h] & (mark[h] == MARK_TRACK);
      end
    end
  end

  // frame state of each head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= '0;
      last_out <= '0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (hold) begin
          in_frame[h] <= 1'b0;
        end else if (cf_pop[h] && mark[h] == MARK_TRACK) begin
          in_frame[h] <= 1'b1;
        end else if (cf_pop[h] && mark[h] == MARK_LAST) begin
          in_frame[h] <= 1'b0;
        end
        last_out[h] <= cf_pop[h] & (mark[h] == MARK_LAST);
      end
    end
  end

  assign underrun = gate & in_frame & ~cf_valid & {4{~hold}};

  // underrun flags are sticky in the core, so one toggle every four cycles is enough
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        underrun_wait[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (underrun[h] && underrun_wait[h] == 2'd0) begin
          underrun_wait[h] <= 2'd3;
        end else if (underrun_wait[h] != 2'd0) begin
          underrun_wait[h] <= underrun_wait[h] - 2'd1;
        end
      end
    end
  end

  // toggles to clk_core
  always_ff @(posedge clk) begin
    if (clear) begin
      drain_toggle <= '0;
      underrun_toggle <= '0;
    end else if (!hold) begin
      for (int h = 0; h < 4; h++) begin
        if (last_out[h]) begin
          drain_toggle[h] <= ~drain_toggle[h];
        end
        if (underrun[h] && underrun_wait[h] == 2'd0) begin
          underrun_toggle[h] <= ~underrun_toggle[h];
        end
      end
    end
  end

endmodule

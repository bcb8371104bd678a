`timescale 1ns/1ps

module tfi_reset_tb;

  localparam int SETTLE_CYCLES = 300;
  localparam int CHECK_CYCLES = 100;

  reg clk_core = 1'b0;
  reg clk_host = 1'b0;
  reg clk_ch = 1'b0;
  reg clk_reg = 1'b0;
  reg clk_test = 1'b0;
  reg rst_core_n;
  reg rst_host_n;
  reg rst_ch_n;
  reg rst_reg_n;

  wire host_ready;
  wire host_done;
  wire [7:0] host_done_tag;
  wire host_done_cut;
  wire [31:0] ch_symbol;
  wire [3:0] ch_valid;
  wire [3:0] ch_block_start;
  wire [3:0] ch_track_start;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [7:0] scan_out;

  integer cycle;
  integer bad_cycles;
  integer first_bad;
  reg [8*160-1:0] first_report;

  always #4.3475 clk_core = ~clk_core;
  always #5 clk_host = ~clk_host;
  always #10 clk_ch = ~clk_ch;
  always #20 clk_reg = ~clk_reg;
  always #20 clk_test = ~clk_test;

  tfi dut (
    .clk_core       (clk_core),
    .clk_host       (clk_host),
    .clk_ch         (clk_ch),
    .clk_reg        (clk_reg),
    .clk_test       (clk_test),
    .rst_core_n     (rst_core_n),
    .rst_host_n     (rst_host_n),
    .rst_ch_n       (rst_ch_n),
    .rst_reg_n      (rst_reg_n),
    .host_valid     (1'b0),
    .host_data      (64'd0),
    .host_tag       (8'd0),
    .host_first     (1'b0),
    .host_last      (1'b0),
    .host_ready     (host_ready),
    .host_done      (host_done),
    .host_done_tag  (host_done_tag),
    .host_done_cut  (host_done_cut),
    .ch_gate        (4'hf),
    .ch_symbol      (ch_symbol),
    .ch_valid       (ch_valid),
    .ch_block_start (ch_block_start),
    .ch_track_start (ch_track_start),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (6'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  function automatic bit unknown(input [31:0] value);
    unknown = (^value === 1'bx);
  endfunction

  function automatic [8*160-1:0] unknown_outputs;
    reg [8*160-1:0] text;
    begin
      text = "";
      if (unknown(host_ready)) text = {text, " host_ready"};
      if (unknown(host_done)) text = {text, " host_done"};
      if (unknown(host_done_cut)) text = {text, " host_done_cut"};
      if (unknown(ch_valid)) text = {text, " ch_valid"};
      if (unknown(ch_block_start)) text = {text, " ch_block_start"};
      if (unknown(ch_track_start)) text = {text, " ch_track_start"};
      if (unknown(reg_ack)) text = {text, " reg_ack"};
      if (unknown(reg_irq)) text = {text, " reg_irq"};
      if (unknown(scan_out)) text = {text, " scan_out"};
      unknown_outputs = text;
    end
  endfunction

  // +no_reset leaves every reset pin high from the start
  initial begin
    rst_core_n = $test$plusargs("no_reset");
    rst_host_n = $test$plusargs("no_reset");
    rst_ch_n = $test$plusargs("no_reset");
    rst_reg_n = $test$plusargs("no_reset");

    // release away from every clock edge (200 ns is an edge of clk_host, clk_ch and clk_reg)
    #203;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    rst_ch_n = 1'b1;
    rst_reg_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk_core);

    // outputs are sampled at the falling edge of clk_core, away from its own updates
    bad_cycles = 0;
    first_bad = -1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (unknown_outputs() != "") begin
        if (first_bad < 0) begin
          first_bad = SETTLE_CYCLES + cycle;
          first_report = unknown_outputs();
        end
        bad_cycles = bad_cycles + 1;
      end
    end

    $display("host_ready=%b host_done=%b host_done_cut=%b ch_valid=%b ch_block_start=%b ch_track_start=%b",
             host_ready, host_done, host_done_cut, ch_valid, ch_block_start, ch_track_start);
    $display("reg_ack=%b reg_irq=%b scan_out=%b", reg_ack, reg_irq, scan_out);
    if (bad_cycles != 0) begin
      $fatal(1, "XPROP FAIL: unknown in %0d of %0d clk_core cycles from cycle %0d after reset:%0s",
             bad_cycles, CHECK_CYCLES, first_bad, first_report);
    end
    $display("XPROP PASS: every control output known from %0d to %0d clk_core cycles after reset",
             SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES);
    $finish;
  end

endmodule

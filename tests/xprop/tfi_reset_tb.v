`timescale 1ns/1ps

module tfi_reset_tb;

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
  integer unknown;

  always #4.3475 clk_core = ~clk_core;
  always #5 clk_host = ~clk_host;
  always #10 clk_ch = ~clk_ch;
  always #20 clk_reg = ~clk_reg;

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

  // control outputs that must be known once every domain is out of reset
  task check_known;
    begin
      unknown = 0;
      if (^host_ready === 1'bx) unknown = unknown + 1;
      if (^host_done === 1'bx) unknown = unknown + 1;
      if (^host_done_cut === 1'bx) unknown = unknown + 1;
      if (^ch_valid === 1'bx) unknown = unknown + 1;
      if (^ch_block_start === 1'bx) unknown = unknown + 1;
      if (^ch_track_start === 1'bx) unknown = unknown + 1;
      if (^reg_ack === 1'bx) unknown = unknown + 1;
      if (^reg_irq === 1'bx) unknown = unknown + 1;
      if (^scan_out === 1'bx) unknown = unknown + 1;
    end
  endtask

  // +no_reset never asserts the resets, which must fail the check
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_core_n = 1'b1;
      rst_host_n = 1'b1;
      rst_ch_n = 1'b1;
      rst_reg_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      rst_host_n = 1'b0;
      rst_ch_n = 1'b0;
      rst_reg_n = 1'b0;
    end
    #200;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    rst_ch_n = 1'b1;
    rst_reg_n = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge clk_core);
    end
    check_known;
    if (unknown != 0) begin
      $display("XPROP FAIL: %0d control outputs unknown 400 clk_core cycles after reset", unknown);
      $display("host_ready=%b host_done=%b ch_valid=%b reg_ack=%b reg_irq=%b scan_out=%b", host_ready, host_done, ch_valid, reg_ack, reg_irq, scan_out);
      $finish;
    end
    $display("XPROP PASS: every control output is known after reset");
    $finish;
  end

endmodule

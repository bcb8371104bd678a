`timescale 1ns/1ps

module tfi_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;

  reg clk_test = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  reg [31:0] state [0:CHAINS-1];
  integer expected [0:CHAINS-1];
  integer measured [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer first_error [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer length;
  integer longest;
  integer marker;
  integer pattern_start;
  integer total;
  integer failures;

  always #20 clk_test = ~clk_test;

  tfi dut (
    .clk_core       (1'b0),
    .clk_host       (1'b0),
    .clk_ch         (1'b0),
    .clk_reg        (1'b0),
    .clk_test       (clk_test),
    .rst_core_n     (1'b1),
    .rst_host_n     (1'b1),
    .rst_ch_n       (1'b1),
    .rst_reg_n      (1'b1),
    .host_valid     (1'b0),
    .host_data      (64'd0),
    .host_tag       (8'd0),
    .host_first     (1'b0),
    .host_last      (1'b0),
    .host_ready     (host_ready),
    .host_done      (host_done),
    .host_done_tag  (host_done_tag),
    .host_done_cut  (host_done_cut),
    .ch_gate        (4'h0),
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
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  function automatic [31:0] next_state(input [31:0] value);
    reg [31:0] x;
    begin
      x = value;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      next_state = x;
    end
  endfunction

  // chain lengths from the stitching report
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $fatal(1, "SCAN FAIL: no +length%0d given", chain);
      end
      expected[chain] = length;
      if (expected[chain] > longest) longest = expected[chain];
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      measured[chain] = -1;
      errors[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // zeros to flush, a single one to time each chain, then a random stream until
  // the first longest + 16 random bits of every chain have come out
  initial begin
    #1;
    marker = longest + 8;
    pattern_start = marker + 8;
    total = pattern_start + 2 * longest + 16;
    if (total > MAX_CYCLES) $fatal(1, "SCAN FAIL: chains too long for the record (%0d cycles)", total);

    // scan_out is sampled and scan_in changed at the falling edge, half a period from the shift edge
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      @(negedge clk_test);
      seen[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < pattern_start) begin
          sent[cycle][chain] = (cycle == marker);
        end else begin
          state[chain] = next_state(state[chain]);
          sent[cycle][chain] = state[chain][0];
        end
      end
      scan_in = sent[cycle];
    end

    // checks
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = marker + 1; cycle < total && measured[chain] < 0; cycle = cycle + 1) begin
        if (seen[cycle][chain] === 1'b1) measured[chain] = cycle - marker;
      end
      for (cycle = expected[chain]; cycle < total; cycle = cycle + 1) begin
        if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1) begin
          unknowns[chain] = unknowns[chain] + 1;
        end
        if (seen[cycle][chain] !== sent[cycle - expected[chain]][chain]) begin
          if (first_error[chain] < 0) first_error[chain] = cycle;
          errors[chain] = errors[chain] + 1;
        end
      end
      if (measured[chain] == expected[chain] && errors[chain] == 0 && unknowns[chain] == 0) begin
        $display("chain %0d length %0d measured %0d PASS", chain, expected[chain], measured[chain]);
      end else begin
        failures = failures + 1;
        $display("chain %0d length %0d measured %0d FAIL: %0d mismatches from cycle %0d, %0d unknown",
                 chain, expected[chain], measured[chain], errors[chain], first_error[chain], unknowns[chain]);
      end
    end

    if (failures != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, total);
    $finish;
  end

endmodule

module tfi (
  input  logic        clk_core,
  input  logic        clk_host,
  input  logic        clk_ch,
  input  logic        clk_reg,
  input  logic        clk_test,
  input  logic        rst_core_n,
  input  logic        rst_host_n,
  input  logic        rst_ch_n,
  input  logic        rst_reg_n,

  input  logic        host_valid,
  input  logic [63:0] host_data,
  input  logic [7:0]  host_tag,
  input  logic        host_first,
  input  logic        host_last,
  output logic        host_ready,
  output logic        host_done,
  output logic [7:0]  host_done_tag,
  output logic        host_done_cut,

  input  logic [3:0]  ch_gate,
  output logic [31:0] ch_symbol,
  output logic [3:0]  ch_valid,
  output logic [3:0]  ch_block_start,
  output logic [3:0]  ch_track_start,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule

module tfi_core #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // host fifo read side
  input  logic        hf_valid,
  input  logic [73:0] hf_word,
  output logic        hf_pop,
  input  logic        host_hold,

  // fill control
  input  logic        fill_enable,
  input  logic        fill_buffer,
  output logic        fill_start,
  output logic [7:0]  fill_tag,
  output logic        fill_done,
  output logic        fill_cut,
  output logic        fill_error,
  output logic        fill_active,

  // pass control
  input  logic        pass_start,
  input  logic        pass_code,
  input  logic        pass_buffer,
  output logic        pass_done,

  // readout control
  input  logic        read_start,
  input  logic        read_buffer,
  input  logic [7:0]  read_tag,
  output logic        read_last,
  output logic        readout_active,
  input  logic        ch_hold,

  // head fifo write sides
  output logic [3:0]  head_push,
  output logic [39:0] head_entry,
  input  logic [3:0]  head_full
);

endmodule

module tfi_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_enable,
  input  logic        owner_readout,
  input  logic        owner_pass,

  output logic [63:0] read_data,
  output logic        read_readout,
  output logic        read_pass
);

  logic        access_clk;
  logic        data_clk;
  logic        read_clk;
  logic        enable_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [63:0] write_data_q;
  logic [7:0]  byte_enable_q;
  logic [1:0]  owner_macro;
  logic [1:0]  owner_pins;
  logic [1:0]  owner_out;
  logic [63:0] macro_data;

  // input register
  tfi_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  tfi_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (request & write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= request;
    end
  end

  always_ff @(posedge access_clk) begin
    write_q <= write;
    address_q <= address;
    byte_enable_q <= byte_enable;
  end

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  tfi_sram u_sram (
    .clk         (clk),
    .enable      (enable_q),
    .write       (write_q),
    .address     (address_q),
    .write_data  (write_data_q),
    .byte_enable (byte_enable_q),
    .read_data   (macro_data)
  );

  // owner tags, one stage per cycle of the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_macro <= 2'b00;
      owner_pins <= 2'b00;
      owner_out <= 2'b00;
    end else begin
      owner_macro <= {owner_pass, owner_readout} & {2{request & ~write}};
      owner_pins <= owner_macro;
      owner_out <= owner_pins;
    end
  end

  // read register at the macro pins, loaded through its clock gate so that
  // no cell sits between A_DOUT and the flops
  tfi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|owner_pins),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  assign read_readout = owner_out[0];
  assign read_pass = owner_out[1];

endmodule

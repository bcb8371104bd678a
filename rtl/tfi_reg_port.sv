module tfi_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  // pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // register link
  output logic        access_request,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_acknowledge,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  // input pin registers
  logic        req_pin;
  logic        write_pin;
  logic [5:0]  address_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
      write_pin <= 1'b0;
      address_pin <= '0;
      wdata_pin <= '0;
    end else begin
      req_pin <= reg_req;
      write_pin <= reg_write;
      address_pin <= reg_addr;
      wdata_pin <= reg_wdata;
    end
  end

  // four-phase link; the request stays high until the microcontroller has seen reg_ack,
  // so the core knows whether a register-port reset cut an access short
  logic acknowledge_sync;
  logic access_begin;

  tfi_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_sync)
  );

  assign access_begin = !hold && !access_request && !reg_ack && req_pin && !acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (hold) begin
      access_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (access_begin) begin
      access_request <= 1'b1;
    end else if (access_request && acknowledge_sync && !reg_ack) begin
      reg_ack <= 1'b1;
      reg_rdata <= access_rdata;
    end else if (access_request && reg_ack && !req_pin) begin
      access_request <= 1'b0;
    end else if (reg_ack && !access_request && !acknowledge_sync) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // held for the core while the request is high, so a port reset must not disturb them
  always_ff @(posedge clk) begin
    if (access_begin) begin
      access_write <= write_pin;
      access_address <= address_pin;
      access_wdata <= wdata_pin;
    end
  end

  // interrupt
  logic irq_sync;

  tfi_sync u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq),
    .q     (irq_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_sync;
    end
  end

endmodule

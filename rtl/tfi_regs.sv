module tfi_regs (
  input  logic        clk,
  input  logic        rst_n,

  // register link
  input  logic        access_request,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_acknowledge,
  output logic [31:0] access_rdata,
  output logic        irq,

  // reg-core crossing, core side
  input  logic        reg_hold,
  input  logic        reg_peer_reset,
  input  logic        reg_own_reset,

  // control and status
  output logic        control_enable,
  input  logic        frame_good,
  input  logic        frame_cut,
  input  logic        fill_error,
  input  logic [3:0]  underrun,
  input  logic [1:0]  buffer_busy,
  input  logic        fill_active,
  input  logic        readout_active,
  input  logic [15:0] phase_cycles,
  input  logic        phase_cycles_valid
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] ADDRESS_FRAMES_DONE = 6'h05;
  localparam logic [5:0] ADDRESS_FRAMES_CUT = 6'h06;
  localparam logic [5:0] ADDRESS_PROTOCOL_ERRORS = 6'h07;
  localparam logic [5:0] ADDRESS_SCRATCH = 6'h08;
  localparam logic [5:0] ADDRESS_ACCESS_STATUS = 6'h09;
  localparam logic [5:0] ADDRESS_PHASE_CYCLES = 6'h0A;

  localparam logic [31:0] ID_VALUE = 32'h5446_4901;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  underrun_flags;
  logic [15:0] frames_done;
  logic [15:0] frames_cut;
  logic [15:0] protocol_errors;
  logic [31:0] scratch;
  logic [1:0]  access_status;
  logic [15:0] phase_register;

  // request receiver
  logic       request_sync;
  logic       request_seen;
  logic [2:0] request_history;
  logic       peer_reset_seen;
  logic       access_go;
  logic       write_go;
  logic       access_open;

  tfi_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (request_sync)
  );

  // the seen flop follows the request while the crossing holds, so a stale request starts nothing
  assign access_go = request_sync && !request_seen && !reg_hold;
  assign write_go = access_go && access_write;

  // the reset of the port drops the request and raises the peer request at once, and either can
  // arrive first through its synchronizer, so a request seen in the last three cycles still counts
  assign access_open = request_sync || (request_history != 3'b000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      request_history <= '0;
      peer_reset_seen <= 1'b0;
      access_acknowledge <= 1'b0;
      access_status <= '0;
    end else begin
      request_seen <= request_sync;
      request_history <= {request_history[1:0], request_sync};
      peer_reset_seen <= reg_peer_reset;
      if (reg_hold) begin
        access_acknowledge <= 1'b0;
      end else if (access_go) begin
        access_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        access_acknowledge <= 1'b0;
      end
      // a power-up resets both sides together, which is no register-port reset of its own
      if (reg_peer_reset && !peer_reset_seen && !reg_own_reset) begin
        access_status <= {1'b1, access_open};
      end
    end
  end

  // read data is held for the port while the acknowledge is high, and needs no reset
  logic [31:0] read_value;

  always_comb begin
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {31'd0, control_enable};
      ADDRESS_STATUS: read_value = {24'd0, underrun_flags, readout_active, fill_active, buffer_busy};
      ADDRESS_IRQ_STATUS: read_value = {28'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDRESS_FRAMES_DONE: read_value = {16'd0, frames_done};
      ADDRESS_FRAMES_CUT: read_value = {16'd0, frames_cut};
      ADDRESS_PROTOCOL_ERRORS: read_value = {16'd0, protocol_errors};
      ADDRESS_SCRATCH: read_value = scratch;
      ADDRESS_ACCESS_STATUS: read_value = {30'd0, access_status};
      ADDRESS_PHASE_CYCLES: read_value = {16'd0, phase_register};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_go) begin
      access_rdata <= read_value;
    end
  end

  // interrupt status, a hardware set wins over a clearing write
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set = {underrun != 4'd0, fill_error, frame_cut, frame_good};
  assign irq_clear = (write_go && (access_address == ADDRESS_IRQ_STATUS)) ? access_wdata[3:0] : 4'd0;

  // registers and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      irq_status <= '0;
      irq_enable <= '0;
      underrun_flags <= '0;
      frames_done <= '0;
      frames_cut <= '0;
      protocol_errors <= '0;
      scratch <= '0;
      phase_register <= '0;
      irq <= 1'b0;
    end else begin
      if (write_go && (access_address == ADDRESS_CONTROL)) begin
        control_enable <= access_wdata[0];
      end
      if (write_go && (access_address == ADDRESS_IRQ_ENABLE)) begin
        irq_enable <= access_wdata[3:0];
      end
      if (write_go && (access_address == ADDRESS_SCRATCH)) begin
        scratch <= access_wdata;
      end

      irq_status <= (irq_status & ~irq_clear) | irq_set;
      underrun_flags <= (underrun_flags & ~{4{irq_clear[3]}}) | underrun;

      if (frame_good) begin
        frames_done <= frames_done + 16'd1;
      end
      if (frame_cut) begin
        frames_cut <= frames_cut + 16'd1;
      end
      if (fill_error) begin
        protocol_errors <= protocol_errors + 16'd1;
      end
      if (phase_cycles_valid) begin
        phase_register <= phase_cycles;
      end

      irq <= (irq_status & irq_enable) != 4'd0;
    end
  end

endmodule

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

  // clocks
  logic core_clk;
  logic host_clk;
  logic ch_clk;
  logic reg_clk;

  tfi_clock_mux u_clock_mux_core (
    .functional_clk (clk_core),
    .test_clk       (clk_test),
    .test_mode      (test_mode),
    .clk            (core_clk)
  );

  tfi_clock_mux u_clock_mux_host (
    .functional_clk (clk_host),
    .test_clk       (clk_test),
    .test_mode      (test_mode),
    .clk            (host_clk)
  );

  tfi_clock_mux u_clock_mux_ch (
    .functional_clk (clk_ch),
    .test_clk       (clk_test),
    .test_mode      (test_mode),
    .clk            (ch_clk)
  );

  tfi_clock_mux u_clock_mux_reg (
    .functional_clk (clk_reg),
    .test_clk       (clk_test),
    .test_mode      (test_mode),
    .clk            (reg_clk)
  );

  // resets
  logic core_rst_n;
  logic host_rst_n;
  logic ch_rst_n;
  logic reg_rst_n;
  logic records_rst_n;
  logic queue_rst_n;
  logic list_rst_n;

  tfi_reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tfi_reset_sync u_reset_sync_host (
    .clk       (host_clk),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  tfi_reset_sync u_reset_sync_ch (
    .clk       (ch_clk),
    .rst_in_n  (rst_ch_n),
    .test_mode (test_mode),
    .rst_out_n (ch_rst_n)
  );

  tfi_reset_sync u_reset_sync_reg (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // the frame records are cleared only when the core and host resets are low together
  assign records_rst_n = rst_core_n | rst_host_n;

  tfi_reset_sync u_reset_sync_queue (
    .clk       (core_clk),
    .rst_in_n  (records_rst_n),
    .test_mode (test_mode),
    .rst_out_n (queue_rst_n)
  );

  tfi_reset_sync u_reset_sync_list (
    .clk       (host_clk),
    .rst_in_n  (records_rst_n),
    .test_mode (test_mode),
    .rst_out_n (list_rst_n)
  );

  // crossing clears
  logic host_request_at_host;
  logic host_acknowledge_at_host;
  logic host_hold_at_host;
  logic host_clear_at_host;
  logic host_request_at_core;
  logic host_acknowledge_at_core;
  logic host_hold_at_core;
  logic host_clear_at_core;
  logic ch_request_at_ch;
  logic ch_acknowledge_at_ch;
  logic ch_hold_at_ch;
  logic ch_clear_at_ch;
  logic ch_request_at_core;
  logic ch_acknowledge_at_core;
  logic ch_hold_at_core;
  logic ch_clear_at_core;
  logic reg_request_at_reg;
  logic reg_acknowledge_at_reg;
  logic reg_hold_at_reg;
  logic reg_request_at_core;
  logic reg_acknowledge_at_core;
  logic reg_hold_at_core;

  tfi_cross_clear u_host_clear_host (
    .clk              (host_clk),
    .rst_n            (host_rst_n),
    .peer_request     (host_request_at_core),
    .peer_acknowledge (host_acknowledge_at_core),
    .request          (host_request_at_host),
    .acknowledge      (host_acknowledge_at_host),
    .hold             (host_hold_at_host),
    .clear            (host_clear_at_host)
  );

  tfi_cross_clear u_host_clear_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .peer_request     (host_request_at_host),
    .peer_acknowledge (host_acknowledge_at_host),
    .request          (host_request_at_core),
    .acknowledge      (host_acknowledge_at_core),
    .hold             (host_hold_at_core),
    .clear            (host_clear_at_core)
  );

  tfi_cross_clear u_ch_clear_ch (
    .clk              (ch_clk),
    .rst_n            (ch_rst_n),
    .peer_request     (ch_request_at_core),
    .peer_acknowledge (ch_acknowledge_at_core),
    .request          (ch_request_at_ch),
    .acknowledge      (ch_acknowledge_at_ch),
    .hold             (ch_hold_at_ch),
    .clear            (ch_clear_at_ch)
  );

  tfi_cross_clear u_ch_clear_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .peer_request     (ch_request_at_ch),
    .peer_acknowledge (ch_acknowledge_at_ch),
    .request          (ch_request_at_core),
    .acknowledge      (ch_acknowledge_at_core),
    .hold             (ch_hold_at_core),
    .clear            (ch_clear_at_core)
  );

  tfi_cross_clear u_reg_clear_reg (
    .clk              (reg_clk),
    .rst_n            (reg_rst_n),
    .peer_request     (reg_request_at_core),
    .peer_acknowledge (reg_acknowledge_at_core),
    .request          (reg_request_at_reg),
    .acknowledge      (reg_acknowledge_at_reg),
    .hold             (reg_hold_at_reg),
    .clear            ()
  );

  tfi_cross_clear u_reg_clear_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .peer_request     (reg_request_at_reg),
    .peer_acknowledge (reg_acknowledge_at_reg),
    .request          (reg_request_at_core),
    .acknowledge      (reg_acknowledge_at_core),
    .hold             (reg_hold_at_core),
    .clear            ()
  );

  // host fifo
  logic        hf_push;
  logic [73:0] hf_write_data;
  logic [4:0]  hf_free;
  logic        hf_valid;
  logic [73:0] hf_word;
  logic        hf_pop;

  tfi_async_fifo #(
    .WIDTH      (74),
    .DEPTH_LOG2 (4)
  ) u_host_fifo (
    .write_clk   (host_clk),
    .write_rst_n (host_rst_n),
    .write_clear (host_clear_at_host),
    .write_hold  (host_hold_at_host),
    .push        (hf_push),
    .write_data  (hf_write_data),
    .full        (),
    .free        (hf_free),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_clear  (host_clear_at_core),
    .read_hold   (host_hold_at_core),
    .pop         (hf_pop),
    .valid       (hf_valid),
    .count       (),
    .read_data   (hf_word)
  );

  // head fifos
  logic [3:0]  head_push;
  logic [39:0] head_entry;
  logic [3:0]  head_full;
  logic [3:0]  cf_valid;
  logic [19:0] cf_count;
  logic [39:0] cf_data;
  logic [3:0]  cf_pop;

  tfi_async_fifo #(
    .WIDTH      (10),
    .DEPTH_LOG2 (4)
  ) u_head_fifo0 (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (ch_clear_at_core),
    .write_hold  (ch_hold_at_core),
    .push        (head_push[0]),
    .write_data  (head_entry[9:0]),
    .full        (head_full[0]),
    .free        (),
    .read_clk    (ch_clk),
    .read_rst_n  (ch_rst_n),
    .read_clear  (ch_clear_at_ch),
    .read_hold   (ch_hold_at_ch),
    .pop         (cf_pop[0]),
    .valid       (cf_valid[0]),
    .count       (cf_count[4:0]),
    .read_data   (cf_data[9:0])
  );

  tfi_async_fifo #(
    .WIDTH      (10),
    .DEPTH_LOG2 (4)
  ) u_head_fifo1 (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (ch_clear_at_core),
    .write_hold  (ch_hold_at_core),
    .push        (head_push[1]),
    .write_data  (head_entry[19:10]),
    .full        (head_full[1]),
    .free        (),
    .read_clk    (ch_clk),
    .read_rst_n  (ch_rst_n),
    .read_clear  (ch_clear_at_ch),
    .read_hold   (ch_hold_at_ch),
    .pop         (cf_pop[1]),
    .valid       (cf_valid[1]),
    .count       (cf_count[9:5]),
    .read_data   (cf_data[19:10])
  );

  tfi_async_fifo #(
    .WIDTH      (10),
    .DEPTH_LOG2 (4)
  ) u_head_fifo2 (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (ch_clear_at_core),
    .write_hold  (ch_hold_at_core),
    .push        (head_push[2]),
    .write_data  (head_entry[29:20]),
    .full        (head_full[2]),
    .free        (),
    .read_clk    (ch_clk),
    .read_rst_n  (ch_rst_n),
    .read_clear  (ch_clear_at_ch),
    .read_hold   (ch_hold_at_ch),
    .pop         (cf_pop[2]),
    .valid       (cf_valid[2]),
    .count       (cf_count[14:10]),
    .read_data   (cf_data[29:20])
  );

  tfi_async_fifo #(
    .WIDTH      (10),
    .DEPTH_LOG2 (4)
  ) u_head_fifo3 (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (ch_clear_at_core),
    .write_hold  (ch_hold_at_core),
    .push        (head_push[3]),
    .write_data  (head_entry[39:30]),
    .full        (head_full[3]),
    .free        (),
    .read_clk    (ch_clk),
    .read_rst_n  (ch_rst_n),
    .read_clear  (ch_clear_at_ch),
    .read_hold   (ch_hold_at_ch),
    .pop         (cf_pop[3]),
    .valid       (cf_valid[3]),
    .count       (cf_count[19:15]),
    .read_data   (cf_data[39:30])
  );

  // datapath
  logic       fill_enable;
  logic       fill_buffer;
  logic       fill_start;
  logic [7:0] fill_tag;
  logic       fill_done;
  logic       fill_cut;
  logic       fill_error;
  logic       fill_active;
  logic       fill_open_buffer;
  logic       pass_start;
  logic       pass_code;
  logic       pass_buffer;
  logic       pass_done;
  logic       read_start;
  logic       read_buffer;
  logic [7:0] read_tag;
  logic       readout_active;

  tfi_core #(
    .LANES (8)
  ) u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hf_valid       (hf_valid),
    .hf_word        (hf_word),
    .hf_pop         (hf_pop),
    .host_hold      (host_hold_at_core),
    .fill_enable    (fill_enable),
    .fill_buffer    (fill_buffer),
    .fill_start     (fill_start),
    .fill_tag       (fill_tag),
    .fill_done      (fill_done),
    .fill_cut       (fill_cut),
    .fill_error     (fill_error),
    .fill_active    (fill_active),
    .fill_open_buffer (fill_open_buffer),
    .pass_start     (pass_start),
    .pass_code      (pass_code),
    .pass_buffer    (pass_buffer),
    .pass_done      (pass_done),
    .read_start     (read_start),
    .read_buffer    (read_buffer),
    .read_tag       (read_tag),
    .readout_active (readout_active),
    .ch_hold        (ch_hold_at_core),
    .head_push      (head_push),
    .head_entry     (head_entry),
    .head_full      (head_full)
  );

  // frame control
  logic        report_toggle;
  logic [9:0]  report_msg;
  logic        report_ack_toggle;
  logic [3:0]  drain_toggle;
  logic [3:0]  underrun_toggle;
  logic        control_enable;
  logic        frame_good;
  logic        frame_cut;
  logic [3:0]  underrun;
  logic [1:0]  buffer_busy;
  logic [15:0] phase_cycles;
  logic        phase_cycles_valid;

  tfi_frame_ctrl u_frame_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .queue_rst_n        (queue_rst_n),
    .fill_enable        (fill_enable),
    .fill_buffer        (fill_buffer),
    .fill_start         (fill_start),
    .fill_open_buffer   (fill_open_buffer),
    .fill_tag           (fill_tag),
    .fill_done          (fill_done),
    .fill_cut           (fill_cut),
    .pass_start         (pass_start),
    .pass_code          (pass_code),
    .pass_buffer        (pass_buffer),
    .pass_done          (pass_done),
    .read_start         (read_start),
    .read_buffer        (read_buffer),
    .read_tag           (read_tag),
    .host_hold          (host_hold_at_core),
    .host_clear         (host_clear_at_core),
    .ch_hold            (ch_hold_at_core),
    .ch_peer_reset      (ch_acknowledge_at_core),
    .ch_side_clear      (ch_acknowledge_at_ch),
    .control_enable     (control_enable),
    .report_toggle      (report_toggle),
    .report_msg         (report_msg),
    .report_ack_toggle  (report_ack_toggle),
    .drain_toggle       (drain_toggle),
    .underrun_toggle    (underrun_toggle),
    .frame_good         (frame_good),
    .frame_cut          (frame_cut),
    .underrun           (underrun),
    .buffer_busy        (buffer_busy),
    .phase_cycles       (phase_cycles),
    .phase_cycles_valid (phase_cycles_valid)
  );

  // host port
  tfi_host_port u_host_port (
    .clk               (host_clk),
    .rst_n             (host_rst_n),
    .list_rst_n        (list_rst_n),
    .hold              (host_hold_at_host),
    .clear             (host_clear_at_host),
    .host_valid        (host_valid),
    .host_data         (host_data),
    .host_tag          (host_tag),
    .host_first        (host_first),
    .host_last         (host_last),
    .host_ready        (host_ready),
    .host_done         (host_done),
    .host_done_tag     (host_done_tag),
    .host_done_cut     (host_done_cut),
    .hf_push           (hf_push),
    .hf_write_data     (hf_write_data),
    .hf_free           (hf_free),
    .report_toggle     (report_toggle),
    .report_msg        (report_msg),
    .report_ack_toggle (report_ack_toggle)
  );

  // channel port
  tfi_channel_port u_channel_port (
    .clk             (ch_clk),
    .rst_n           (ch_rst_n),
    .hold            (ch_hold_at_ch),
    .clear           (ch_clear_at_ch),
    .ch_gate         (ch_gate),
    .ch_symbol       (ch_symbol),
    .ch_valid        (ch_valid),
    .ch_block_start  (ch_block_start),
    .ch_track_start  (ch_track_start),
    .cf_valid        (cf_valid),
    .cf_count        (cf_count),
    .cf_data         (cf_data),
    .cf_pop          (cf_pop),
    .drain_toggle    (drain_toggle),
    .underrun_toggle (underrun_toggle)
  );

  // register port and registers
  logic        access_request;
  logic        access_write;
  logic [5:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_acknowledge;
  logic [31:0] access_rdata;
  logic        irq;

  tfi_reg_port u_reg_port (
    .clk                (reg_clk),
    .rst_n              (reg_rst_n),
    .hold               (reg_hold_at_reg),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_irq            (reg_irq),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata),
    .irq                (irq)
  );

  tfi_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata),
    .irq                (irq),
    .reg_hold           (reg_hold_at_core),
    .reg_peer_reset     (reg_acknowledge_at_core),
    .reg_own_reset      (reg_request_at_core),
    .control_enable     (control_enable),
    .frame_good         (frame_good),
    .frame_cut          (frame_cut),
    .fill_error         (fill_error),
    .underrun           (underrun),
    .buffer_busy        (buffer_busy),
    .fill_active        (fill_active),
    .readout_active     (readout_active),
    .phase_cycles       (phase_cycles),
    .phase_cycles_valid (phase_cycles_valid)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule

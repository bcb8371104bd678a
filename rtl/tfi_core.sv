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
  output logic        fill_open_buffer,

  // pass control
  input  logic        pass_start,
  input  logic        pass_code,
  input  logic        pass_buffer,
  output logic        pass_done,

  // readout control
  input  logic        read_start,
  input  logic        read_buffer,
  input  logic [7:0]  read_tag,
  output logic        readout_active,
  input  logic        ch_hold,

  // head fifo write sides
  output logic [3:0]  head_push,
  output logic [39:0] head_entry,
  input  logic [3:0]  head_full
);

  // local copies of the crossing holds
  // each hold fans out to every head, the readout buffers and fill, so it is registered
  // in its own band to keep the crossing's flags off long paths. a transfer in the extra
  // cycle is still blocked by the fifo, which sees the hold directly
  logic host_hold_west;
  logic ch_hold_west;
  logic ch_hold_east;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_hold_west <= 1'b1;
      ch_hold_west <= 1'b1;
      ch_hold_east <= 1'b1;
    end else begin
      host_hold_west <= host_hold;
      ch_hold_west <= ch_hold;
      ch_hold_east <= ch_hold;
    end
  end

  // fill
  logic        fill_valid;
  logic        fill_buffer_q;
  logic [63:0] fill_data;
  logic        fill_grant;
  logic        fill_last;

  tfi_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hf_valid     (hf_valid),
    .hf_word      (hf_word),
    .hf_pop       (hf_pop),
    .host_hold    (host_hold_west),
    .fill_enable  (fill_enable),
    .fill_buffer  (fill_buffer),
    .fill_start   (fill_start),
    .fill_tag     (fill_tag),
    .fill_done    (fill_done),
    .fill_cut     (fill_cut),
    .fill_error   (fill_error),
    .fill_active  (fill_active),
    .write_valid  (fill_valid),
    .write_buffer (fill_buffer_q),
    .write_data   (fill_data),
    .write_grant  (fill_grant),
    .write_last   (fill_last)
  );

  // address generators and bank arbiters
  logic             parity_ready;
  logic [63:0]      pass_data;
  logic [7:0]       pass_byte_enable;
  logic             pass_c2;
  logic             pass_issue;
  logic             pass_issue_first;
  logic             pass_issue_last;
  logic             pass_write_advance;
  logic [3:0]       credit_return;
  logic [3:0]       read_head_buffer;
  logic             readout_issue;
  logic [1:0]       readout_issue_head;
  logic             readout_busy;
  logic             east_busy;
  logic [7:0]       bank_request;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_address;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][7:0]  bank_byte_enable;
  logic [7:0]       bank_owner_readout;
  logic [7:0]       bank_owner_pass;
  logic [7:0][63:0] bank_read_data;
  logic [7:0]       bank_read_readout;
  logic [7:0]       bank_read_pass;

  tfi_addr_gen u_addr_gen (
    .clk                (clk),
    .rst_n              (rst_n),
    .fill_valid         (fill_valid),
    .fill_buffer        (fill_buffer_q),
    .fill_restart       (fill_cut),
    .fill_data          (fill_data),
    .fill_grant         (fill_grant),
    .fill_last          (fill_last),
    .pass_start         (pass_start),
    .pass_code          (pass_code),
    .pass_buffer        (pass_buffer),
    .parity_ready       (parity_ready),
    .pass_data          (pass_data),
    .pass_byte_enable   (pass_byte_enable),
    .pass_c2            (pass_c2),
    .pass_issue         (pass_issue),
    .pass_issue_first   (pass_issue_first),
    .pass_issue_last    (pass_issue_last),
    .pass_write_advance (pass_write_advance),
    .pass_done          (pass_done),
    .read_start         (read_start),
    .read_buffer        (read_buffer),
    .ch_hold            (ch_hold_west),
    .credit_return      (credit_return),
    .read_head_buffer   (read_head_buffer),
    .readout_issue      (readout_issue),
    .readout_issue_head (readout_issue_head),
    .readout_busy       (readout_busy),
    .bank_request       (bank_request),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_byte_enable   (bank_byte_enable),
    .bank_owner_readout (bank_owner_readout),
    .bank_owner_pass    (bank_owner_pass)
  );

  // frame store
  for (genvar b = 0; b < 8; b++) begin : g_bank
    tfi_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .request       (bank_request[b]),
      .write         (bank_write[b]),
      .address       (bank_address[b]),
      .write_data    (bank_write_data[b]),
      .byte_enable   (bank_byte_enable[b]),
      .owner_readout (bank_owner_readout[b]),
      .owner_pass    (bank_owner_pass[b]),
      .read_data     (bank_read_data[b]),
      .read_readout  (bank_read_readout[b]),
      .read_pass     (bank_read_pass[b])
    );
  end

  // pass engine
  tfi_pass #(
    .LANES (LANES)
  ) u_pass (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .code              (pass_c2),
    .issue             (pass_issue),
    .issue_first       (pass_issue_first),
    .issue_last        (pass_issue_last),
    .write_advance     (pass_write_advance),
    .bank_read_data    (bank_read_data),
    .bank_read_pass    (bank_read_pass),
    .parity_ready      (parity_ready),
    .write_data        (pass_data),
    .write_byte_enable (pass_byte_enable)
  );

  // readout word slots
  logic [3:0][7:0]  frame_tag;
  logic [3:0]       slot_valid;
  logic [3:0][63:0] slot_word;
  logic [3:0]       take;
  logic [3:0]       head_busy;

  tfi_readout u_readout (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ch_hold           (ch_hold_east),
    .read_start        (read_start),
    .read_buffer       (read_buffer),
    .read_tag          (read_tag),
    .read_head_buffer  (read_head_buffer),
    .frame_tag         (frame_tag),
    .issue             (readout_issue),
    .issue_head        (readout_issue_head),
    .bank_read_data    (bank_read_data),
    .bank_read_readout (bank_read_readout),
    .slot_valid        (slot_valid),
    .slot_word         (slot_word),
    .take              (take),
    .credit_return     (credit_return),
    .head_busy         (head_busy),
    .busy              (east_busy)
  );

  // heads
  for (genvar h = 0; h < 4; h++) begin : g_head
    tfi_head #(
      .HEAD (h)
    ) u_head (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .ch_hold    (ch_hold_east),
      .frame_tag  (frame_tag[h]),
      .slot_valid (slot_valid[h]),
      .slot_word  (slot_word[h]),
      .take       (take[h]),
      .push       (head_push[h]),
      .entry      (head_entry[10*h +: 10]),
      .full       (head_full[h]),
      .busy       (head_busy[h])
    );
  end

  assign fill_open_buffer = fill_buffer_q;
  assign readout_active = readout_busy | east_busy;

endmodule

module tfi_addr_gen (
  input  logic             clk,
  input  logic             rst_n,

  // fill write
  input  logic             fill_valid,
  input  logic             fill_buffer,
  input  logic             fill_restart,
  input  logic [63:0]      fill_data,
  output logic             fill_grant,
  output logic             fill_last,

  // pass engine
  input  logic             pass_start,
  input  logic             pass_code,
  input  logic             pass_buffer,
  input  logic             parity_ready,
  input  logic [63:0]      pass_data,
  input  logic [7:0]       pass_byte_enable,
  output logic             pass_c2,
  output logic             pass_issue,
  output logic             pass_issue_first,
  output logic             pass_issue_last,
  output logic             pass_write_advance,
  output logic             pass_done,

  // readout
  input  logic             read_start,
  input  logic             read_buffer,
  input  logic             ch_hold,
  input  logic [3:0]       credit_return,
  output logic             read_last,
  output logic             readout_issue,
  output logic [1:0]       readout_issue_head,
  output logic             readout_busy,

  // banks
  output logic [7:0]       bank_request,
  output logic [7:0]       bank_write,
  output logic [7:0][8:0]  bank_address,
  output logic [7:0][63:0] bank_write_data,
  output logic [7:0][7:0]  bank_byte_enable,
  output logic [7:0]       bank_owner_readout,
  output logic [7:0]       bank_owner_pass
);

  function automatic logic [7:0] bank_select(input logic [2:0] track, input logic [2:0] row, input logic [2:0] word);
    logic [2:0] index;
    index = track + row + word;
    bank_select = 8'b1 << index;
  endfunction

  // readout: half, row, word and head form one counter in readout order
  logic        ro_active;
  logic        ro_buffer;
  logic [10:0] ro_count;
  logic [10:0] ro_count_next;
  logic [7:0]  ro_bank;
  logic [1:0]  credit [4];
  logic [3:0]  credit_ok;
  logic        ro_request;
  logic        ro_grant;
  logic        ro_final;
  logic        ro_flight2;
  logic        ro_flight3;
  logic [1:0]  ro_head;
  logic [2:0]  ro_track;
  logic [4:0]  ro_row;
  logic [8:0]  ro_address;

  assign ro_head = ro_count[1:0];
  assign ro_row = ro_count[9:5];
  assign ro_track = {ro_count[10], ro_head};
  assign ro_address = {ro_buffer, ro_track, ro_row};
  assign ro_final = &ro_count;
  assign ro_count_next = ro_count + 11'd1;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      credit_ok[h] = |credit[h];
    end
  end

  // ch_hold stays out of the request so that it does not join the arbitration
  // loop, and tfi_readout drops a read granted in the cycle the hold rises
  assign ro_request = ro_active & credit_ok[ro_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_active <= 1'b0;
      ro_buffer <= 1'b0;
      ro_count <= '0;
      ro_bank <= 8'h01;
    end else if (ch_hold) begin
      ro_active <= 1'b0;
      ro_count <= '0;
      ro_bank <= 8'h01;
    end else if (read_start) begin
      ro_active <= 1'b1;
      ro_buffer <= read_buffer;
      ro_count <= '0;
      ro_bank <= 8'h01;
    end else if (ro_grant) begin
      ro_active <= ~ro_final;
      ro_count <= ro_count_next;
      ro_bank <= bank_select({ro_count_next[10], ro_count_next[1:0]}, ro_count_next[7:5], ro_count_next[4:2]);
    end
  end

  // credits, one per free word slot of each head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 4; h++) begin
        credit[h] <= 2'd2;
      end
    end else if (ch_hold) begin
      for (int h = 0; h < 4; h++) begin
        credit[h] <= 2'd2;
      end
    end else begin
      for (int h = 0; h < 4; h++) begin
        credit[h] <= credit[h] + {1'b0, credit_return[h]} - {1'b0, ro_grant && ro_head == 2'(h)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      readout_issue <= 1'b0;
      readout_issue_head <= 2'd0;
      ro_flight2 <= 1'b0;
      ro_flight3 <= 1'b0;
    end else begin
      read_last <= ro_grant & ro_final;
      readout_issue <= ro_grant;
      readout_issue_head <= ro_head;
      ro_flight2 <= readout_issue;
      ro_flight3 <= ro_flight2;
    end
  end

  assign readout_busy = ro_active | readout_issue | ro_flight2 | ro_flight3;

  // pass read: c3 walks tracks inside (row, word), c2 walks rows inside (track, word)
  logic       pr_active;
  logic       pass_buffer_q;
  logic [4:0] pr_outer;
  logic [2:0] pr_word;
  logic [4:0] pr_inner;
  logic [7:0] pr_bank;
  logic       pr_inner_last;
  logic       pr_outer_last;
  logic       pr_request;
  logic       pr_grant;
  logic [4:0] pr_outer_next;
  logic [2:0] pr_word_next;
  logic [4:0] pr_inner_next;
  logic [2:0] pr_track;
  logic [4:0] pr_row;
  logic [2:0] pr_track_next;
  logic [2:0] pr_row_next;
  logic [8:0] pr_address;
  logic       parity_busy;

  assign pr_inner_last = pass_c2 ? (pr_inner == 5'd27) : (pr_inner == 5'd5);
  assign pr_outer_last = pass_c2 ? (pr_outer == 5'd7) : (pr_outer == 5'd27);
  assign pr_inner_next = pr_inner_last ? 5'd0 : pr_inner + 5'd1;
  assign pr_word_next = pr_word + {2'd0, pr_inner_last};
  assign pr_outer_next = pr_outer + {4'd0, pr_inner_last & (&pr_word)};
  assign pr_track = pass_c2 ? pr_outer[2:0] : pr_inner[2:0];
  assign pr_row = pass_c2 ? pr_inner : pr_outer;
  assign pr_track_next = pass_c2 ? pr_outer_next[2:0] : pr_inner_next[2:0];
  assign pr_row_next = pass_c2 ? pr_inner_next[2:0] : pr_outer_next[2:0];
  assign pr_address = {pass_buffer_q, pr_track, pr_row};

  // the last read of a codeword waits until the parity of the one before
  // has been written, because the lanes hand over parity to a single holding register
  assign pr_request = pr_active & ~(pr_inner_last & parity_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_c2 <= 1'b0;
      pr_active <= 1'b0;
      pass_buffer_q <= 1'b0;
      pr_outer <= '0;
      pr_word <= '0;
      pr_inner <= '0;
      pr_bank <= 8'h01;
    end else if (pass_start) begin
      pass_c2 <= pass_code;
      pr_active <= 1'b1;
      pass_buffer_q <= pass_buffer;
      pr_outer <= '0;
      pr_word <= '0;
      pr_inner <= '0;
      pr_bank <= 8'h01;
    end else if (pr_grant) begin
      pr_active <= ~(pr_inner_last & (&pr_word) & pr_outer_last);
      pr_outer <= pr_outer_next;
      pr_word <= pr_word_next;
      pr_inner <= pr_inner_next;
      pr_bank <= bank_select(pr_track_next, pr_row_next, pr_word_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_issue <= 1'b0;
      pass_issue_first <= 1'b0;
      pass_issue_last <= 1'b0;
    end else begin
      pass_issue <= pr_grant;
      pass_issue_first <= pr_inner == 5'd0;
      pass_issue_last <= pr_inner_last;
    end
  end

  // pass write: parity symbol j of codeword (outer, word)
  logic       pw_valid;
  logic [4:0] pw_outer;
  logic [2:0] pw_word;
  logic [1:0] pw_index;
  logic [7:0] pw_bank;
  logic       pw_index_last;
  logic       pw_final;
  logic       pw_grant;
  logic [2:0] pw_track;
  logic [4:0] pw_row;
  logic [8:0] pw_address;

  assign pw_index_last = pass_c2 ? (pw_index == 2'd3) : (pw_index == 2'd1);
  assign pw_final = (&pw_word) & (pass_c2 ? (pw_outer == 5'd7) : (pw_outer == 5'd27));
  assign pw_track = pass_c2 ? pw_outer[2:0] : {2'b11, pw_index[0]};
  assign pw_row = pass_c2 ? {3'b111, pw_index} : pw_outer;
  assign pw_address = {pass_buffer_q, pw_track, pw_row};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
      pw_outer <= '0;
      pw_word <= '0;
      pw_index <= '0;
      pw_bank <= 8'h01;
      parity_busy <= 1'b0;
      pass_done <= 1'b0;
    end else if (pass_start) begin
      pw_valid <= 1'b0;
      pw_outer <= '0;
      pw_word <= '0;
      pw_index <= '0;
      parity_busy <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= pw_grant & pw_index_last & pw_final;
      if (pr_grant & pr_inner_last) begin
        parity_busy <= 1'b1;
      end else if (pw_grant & pw_index_last) begin
        parity_busy <= 1'b0;
      end
      if (parity_ready) begin
        pw_valid <= 1'b1;
        pw_index <= '0;
        pw_bank <= bank_select(pw_track, pw_row[2:0], pw_word);
      end else if (pw_grant) begin
        pw_bank <= {pw_bank[6:0], pw_bank[7]};
        if (pw_index_last) begin
          pw_valid <= 1'b0;
          pw_index <= '0;
          pw_word <= pw_word + 3'd1;
          pw_outer <= pw_outer + {4'd0, &pw_word};
        end else begin
          pw_index <= pw_index + 2'd1;
        end
      end
    end
  end

  // fill write: word i of the frame at t = i / 224, r = (i / 8) mod 28, w = i mod 8
  logic [2:0] fw_track;
  logic [4:0] fw_row;
  logic [2:0] fw_word;
  logic [7:0] fw_bank;
  logic       fw_row_last;
  logic       fw_final;
  logic [2:0] fw_track_next;
  logic [4:0] fw_row_next;
  logic [2:0] fw_word_next;
  logic [8:0] fw_address;

  assign fw_row_last = fw_row == 5'd27;
  assign fw_final = (fw_track == 3'd5) & fw_row_last & (&fw_word);
  assign fw_word_next = fw_word + 3'd1;
  assign fw_row_next = (&fw_word) ? (fw_row_last ? 5'd0 : fw_row + 5'd1) : fw_row;
  assign fw_track_next = fw_track + {2'd0, (&fw_word) & fw_row_last};
  assign fw_address = {fill_buffer, fw_track, fw_row};
  assign fill_last = fill_grant & fw_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_track <= '0;
      fw_row <= '0;
      fw_word <= '0;
      fw_bank <= 8'h01;
    end else if (fill_restart | fill_last) begin
      fw_track <= '0;
      fw_row <= '0;
      fw_word <= '0;
      fw_bank <= 8'h01;
    end else if (fill_grant) begin
      fw_track <= fw_track_next;
      fw_row <= fw_row_next;
      fw_word <= fw_word_next;
      fw_bank <= bank_select(fw_track_next, fw_row_next[2:0], fw_word_next);
    end
  end

  // bank arbiters: readout, pass write, pass read, fill
  logic [7:0] ro_hit;
  logic [7:0] pw_hit;
  logic [7:0] pr_hit;
  logic [7:0] fw_hit;
  logic [7:0] pw_win;
  logic [7:0] pr_win;
  logic [7:0] fw_win;

  assign ro_hit = ro_bank & {8{ro_request}};
  assign pw_hit = pw_bank & {8{pw_valid}};
  assign pr_hit = pr_bank & {8{pr_request}};
  assign fw_hit = fw_bank & {8{fill_valid}};

  assign pw_win = pw_hit & ~ro_hit;
  assign pr_win = pr_hit & ~ro_hit & ~pw_hit;
  assign fw_win = fw_hit & ~ro_hit & ~pw_hit & ~pr_hit;

  assign ro_grant = ro_request;
  assign pw_grant = |pw_win;
  assign pass_write_advance = pw_grant;
  assign pr_grant = |pr_win;
  assign fill_grant = |fw_win;

  // write data follows the pass writer's hit rather than its grant, which keeps
  // the wide data select out of the arbitration loop; a bank that it hits
  // either takes the pass write or a readout read, and never a fill write
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_request[b] = ro_hit[b] | pw_hit[b] | pr_hit[b] | fw_hit[b];
      bank_write[b] = pw_win[b] | fw_win[b];
      bank_address[b] = ({9{ro_hit[b]}} & ro_address)
                      | ({9{pw_win[b]}} & pw_address)
                      | ({9{pr_win[b]}} & pr_address)
                      | ({9{fw_win[b]}} & fw_address);
      bank_write_data[b] = pw_hit[b] ? pass_data : fill_data;
      bank_byte_enable[b] = pw_hit[b] ? pass_byte_enable : 8'hff;
      bank_owner_readout[b] = ro_hit[b];
      bank_owner_pass[b] = pr_win[b];
    end
  end

endmodule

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
  output logic [3:0]       read_head_buffer,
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

  // readout: each head walks half, row and word of its own frames, oldest first
  logic [3:0]      current_valid;
  logic [3:0]      current_buffer;
  logic [3:0]      next_valid;
  logic [3:0]      next_buffer;
  logic [3:0][8:0] position;
  logic [1:0]      credit [4];
  logic            ro_request;
  logic [1:0]      ro_head;
  logic [7:0]      ro_bank;
  logic [8:0]      ro_address;
  logic            ro_grant;
  logic            ro_flight2;
  logic            ro_flight3;

  // next state of every head, from which the next read is set up a cycle ahead
  logic [3:0]      head_grant;
  logic [3:0]      head_final;
  logic [3:0]      current_valid_next;
  logic [3:0]      current_buffer_next;
  logic [3:0]      next_valid_next;
  logic [3:0]      next_buffer_next;
  logic [3:0][8:0] position_next;
  logic [1:0]      credit_next [4];
  logic [3:0]      eligible;
  logic [1:0]      head_pick;
  logic [8:0]      pick_position;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      head_grant[h] = ro_grant && ro_head == 2'(h);
      head_final[h] = head_grant[h] && (&position[h]);
      position_next[h] = head_grant[h] ? position[h] + 9'd1 : position[h];

      // a head that has read its last word moves on to the frame queued behind it
      current_valid_next[h] = head_final[h] ? next_valid[h] : current_valid[h];
      current_buffer_next[h] = head_final[h] ? next_buffer[h] : current_buffer[h];
      next_valid_next[h] = next_valid[h] & ~head_final[h];
      next_buffer_next[h] = next_buffer[h];
      if (read_start) begin
        if (!current_valid_next[h]) begin
          current_valid_next[h] = 1'b1;
          current_buffer_next[h] = read_buffer;
        end else begin
          next_valid_next[h] = 1'b1;
          next_buffer_next[h] = read_buffer;
        end
      end

      credit_next[h] = credit[h] + {1'b0, credit_return[h]} - {1'b0, head_grant[h]};
      eligible[h] = current_valid_next[h] && credit_next[h] != 2'd0;
    end
  end

  // the heads take turns, a read slot each every fourth cycle
  assign head_pick = ro_head + 2'd1;
  assign pick_position = position_next[head_pick];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= '0;
      current_buffer <= '0;
      next_valid <= '0;
      next_buffer <= '0;
      position <= '0;
      for (int h = 0; h < 4; h++) begin
        credit[h] <= 2'd2;
      end
      ro_request <= 1'b0;
      ro_head <= 2'd0;
      ro_bank <= 8'h00;
      ro_address <= '0;
    end else if (ch_hold) begin
      current_valid <= '0;
      next_valid <= '0;
      position <= '0;
      for (int h = 0; h < 4; h++) begin
        credit[h] <= 2'd2;
      end
      ro_request <= 1'b0;
      ro_bank <= 8'h00;
    end else begin
      current_valid <= current_valid_next;
      current_buffer <= current_buffer_next;
      next_valid <= next_valid_next;
      next_buffer <= next_buffer_next;
      position <= position_next;
      for (int h = 0; h < 4; h++) begin
        credit[h] <= credit_next[h];
      end
      ro_request <= eligible[head_pick];
      ro_head <= head_pick;
      ro_bank <= eligible[head_pick] ? bank_select({pick_position[8], head_pick}, pick_position[5:3], pick_position[2:0]) : 8'h00;
      ro_address <= {current_buffer_next[head_pick], pick_position[8], head_pick, pick_position[7:3]};
    end
  end

  assign read_head_buffer = current_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_issue <= 1'b0;
      readout_issue_head <= 2'd0;
      ro_flight2 <= 1'b0;
      ro_flight3 <= 1'b0;
    end else begin
      readout_issue <= ro_grant;
      readout_issue_head <= ro_head;
      ro_flight2 <= readout_issue;
      ro_flight3 <= ro_flight2;
    end
  end

  assign readout_busy = (|current_valid) | readout_issue | ro_flight2 | ro_flight3;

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

  assign ro_hit = ro_bank;
  assign pw_hit = pw_bank & {8{pw_valid}};
  assign pr_hit = pr_bank & {8{pr_request}};
  assign fw_hit = fw_bank & {8{fill_valid}};

  assign pw_win = pw_hit & ~ro_hit;
  assign pr_win = pr_hit & ~ro_hit & ~pw_hit;
  assign fw_win = fw_hit & ~ro_hit & ~pw_hit & ~pr_hit;

  // the readout request is registered and always wins its bank. ch_hold stays out of
  // it, and tfi_readout drops a read granted in the cycle the hold rises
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

module tfi_cross_clear #(
  parameter int SETTLE = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic hold,
  output logic clear
);

  logic       peer_request_sync;
  logic       peer_acknowledge_sync;
  logic [2:0] settle_count;

  tfi_sync #(.WIDTH(2)) u_peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({peer_request, peer_acknowledge}),
    .q     ({peer_request_sync, peer_acknowledge_sync})
  );

  // the request is held for SETTLE cycles of clearing, so that a cleared pointer or
  // toggle reaches the peer's synchronizer well before the request drops (52 ns at
  // clk_core, more than one clk_reg period)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
      settle_count <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        settle_count <= '0;
      end else if (peer_acknowledge_sync && settle_count != 3'(SETTLE)) begin
        settle_count <= settle_count + 3'd1;
      end
      if (request && peer_acknowledge_sync && settle_count == 3'(SETTLE)) begin
        request <= 1'b0;
      end
      acknowledge <= peer_request_sync;
    end
  end

  // clear whenever the peer acknowledges, even after this side dropped its request:
  // a second reset just after the first can meet the tail of the old acknowledge, and
  // the peer's next acknowledge must then clear this side again
  assign clear = acknowledge | peer_acknowledge_sync;

  // hold on the synchronized request too, one edge before acknowledging it, so a
  // peer reset that meets this side waiting for the acknowledge to drop keeps it shut
  assign hold = request | acknowledge | peer_request_sync | peer_acknowledge_sync;

endmodule

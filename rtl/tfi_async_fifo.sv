module tfi_async_fifo #(
  parameter int WIDTH = 10,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_clear,
  input  logic                  write_hold,
  input  logic                  push,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  full,
  output logic [DEPTH_LOG2:0]   free,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_clear,
  input  logic                  read_hold,
  input  logic                  pop,
  output logic                  valid,
  output logic [DEPTH_LOG2:0]   count,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      storage [DEPTH];

  logic [DEPTH_LOG2:0]   write_binary;
  logic [DEPTH_LOG2:0]   write_binary_next;
  logic [DEPTH_LOG2:0]   write_gray;
  logic [DEPTH_LOG2:0]   read_gray_sync;
  logic [DEPTH_LOG2:0]   read_binary_sync;
  logic [DEPTH_LOG2:0]   used;
  logic                  write_enable;

  logic [DEPTH_LOG2:0]   read_binary;
  logic [DEPTH_LOG2:0]   read_binary_next;
  logic [DEPTH_LOG2:0]   read_gray;
  logic [DEPTH_LOG2:0]   write_gray_sync;
  logic [DEPTH_LOG2:0]   write_binary_sync;
  logic                  read_enable;

  // write side
  tfi_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_comb begin
    read_binary_sync[DEPTH_LOG2] = read_gray_sync[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      read_binary_sync[i] = read_binary_sync[i + 1] ^ read_gray_sync[i];
    end
  end

  assign used = write_binary - read_binary_sync;
  // full leaves the hold out, so the hold flags do not reach the writer's pipeline
  // enables in the same cycle; a push while the crossing holds is dropped here instead
  assign full = write_gray == {~read_gray_sync[DEPTH_LOG2 -: 2], read_gray_sync[DEPTH_LOG2-2:0]};
  assign free = write_hold ? '0 : (DEPTH_LOG2 + 1)'(DEPTH) - used;
  assign write_enable = push & ~full & ~write_hold;
  assign write_binary_next = write_binary + (DEPTH_LOG2 + 1)'(1);

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // gray pointers cross, so only the clear handshake zeroes them
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // read side
  tfi_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_comb begin
    write_binary_sync[DEPTH_LOG2] = write_gray_sync[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      write_binary_sync[i] = write_binary_sync[i + 1] ^ write_gray_sync[i];
    end
  end

  assign valid = ~read_hold & (write_gray_sync != read_gray);
  assign count = read_hold ? '0 : write_binary_sync - read_binary;
  assign read_enable = pop & valid;
  assign read_binary_next = read_binary + (DEPTH_LOG2 + 1)'(1);
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule

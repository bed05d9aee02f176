// Small FIFO in distributed RAM between two clocks, its head shown straight from the RAM
//
// The read pointer moves only when the reader takes an entry, and that is the
// pointer that goes back to the write side, so an empty count on the write
// side means that the reader has taken everything. Pointers cross in Gray
// code through two flops. Either reset clears both sides, and the write side
// shows itself full until both sides run.
module component_cross_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic [$clog2(DEPTH):0] count,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int BITS         = ADDRESS_BITS + 1;

  function automatic logic [BITS-1:0] gray_of(input logic [BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [BITS-1:0] binary_of(input logic [BITS-1:0] gray);
    logic [BITS-1:0] binary;
    binary[BITS-1] = gray[BITS-1];
    for (int i = BITS - 2; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // Reset of both sides
  logic both_rst_n;
  logic [1:0] write_sync_rst, read_sync_rst;
  logic write_local_n, read_local_n;

  assign both_rst_n = write_rst_n & read_rst_n;

  always_ff @(posedge write_clk or negedge both_rst_n) begin
    if (!both_rst_n) write_sync_rst <= '0;
    else write_sync_rst <= {write_sync_rst[0], 1'b1};
  end

  always_ff @(posedge read_clk or negedge both_rst_n) begin
    if (!both_rst_n) read_sync_rst <= '0;
    else read_sync_rst <= {read_sync_rst[0], 1'b1};
  end

  assign write_local_n = write_sync_rst[1];
  assign read_local_n  = read_sync_rst[1];

  // Peer running flags
  logic [1:0] write_peer, read_peer;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge write_clk or negedge write_local_n) begin
    if (!write_local_n) write_peer <= '0;
    else write_peer <= {write_peer[0], read_local_n};
  end

  always_ff @(posedge read_clk or negedge read_local_n) begin
    if (!read_local_n) read_peer <= '0;
    else read_peer <= {read_peer[0], write_local_n};
  end
  /* verilator lint_on SYNCASYNCNET */

  // Storage
  logic [WIDTH-1:0] memory [DEPTH];
  logic [BITS-1:0]  write_binary, read_binary;

  always_ff @(posedge write_clk) begin
    if (push) memory[write_binary[ADDRESS_BITS-1:0]] <= push_data;
  end

  assign head = memory[read_binary[ADDRESS_BITS-1:0]];

  // Write side
  logic [BITS-1:0] write_gray, read_gray;
  logic [BITS-1:0] read_gray_sync [2];
  logic [BITS-1:0] write_next;

  assign write_next = write_binary + BITS'(push);

  always_ff @(posedge write_clk or negedge write_local_n) begin
    if (!write_local_n) begin
      write_binary      <= '0;
      write_gray        <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
      count             <= BITS'(DEPTH);
    end else begin
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      write_binary      <= write_next;
      write_gray        <= gray_of(write_next);
      count             <= write_peer[1] ? write_next - binary_of(read_gray_sync[1]) : BITS'(DEPTH);
    end
  end

  // Read side
  logic [BITS-1:0] write_gray_sync [2];
  logic [BITS-1:0] read_next;
  logic            taking;

  assign taking    = pop && head_valid;
  assign read_next = read_binary + BITS'(taking);

  always_ff @(posedge read_clk or negedge read_local_n) begin
    if (!read_local_n) begin
      read_binary        <= '0;
      read_gray          <= '0;
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      head_valid         <= 1'b0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      read_binary        <= read_next;
      read_gray          <= gray_of(read_next);
      head_valid         <= read_peer[1] && gray_of(read_next) != write_gray_sync[1];
    end
  end

`ifndef SYNTHESIS
  // The user keeps its own margin below the count, which is never too low
  always_ff @(posedge write_clk) begin
    if (write_local_n && push && count == BITS'(DEPTH))
      $fatal(1, "assertion: push into a full crossing queue");
  end
`endif

endmodule

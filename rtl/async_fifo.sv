// Asynchronous FIFO with Gray-coded pointers
//
// The pointers cross in Gray code through two flops each way, and the read
// side keeps one word in its output register so that a word is offered in
// the cycle after it is seen. Either reset clears both sides: each side's
// logic is held by the AND of the two resets and released through two flops
// of its own clock, and a port is ready only once the other side is running
// too, so a reset on one side can never leave half a FIFO behind.
module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_free,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_running
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];

  // Reset of both sides
  logic both_rst_n;
  logic [1:0] write_sync_rst;
  logic [1:0] read_sync_rst;
  logic write_local_n;
  logic read_local_n;

  assign both_rst_n = write_rst_n & read_rst_n;

  always_ff @(posedge write_clk or negedge both_rst_n) begin
    if (!both_rst_n)
      write_sync_rst <= '0;
    else
      write_sync_rst <= {write_sync_rst[0], 1'b1};
  end

  always_ff @(posedge read_clk or negedge both_rst_n) begin
    if (!both_rst_n)
      read_sync_rst <= '0;
    else
      read_sync_rst <= {read_sync_rst[0], 1'b1};
  end

  assign write_local_n = write_sync_rst[1];
  assign read_local_n  = read_sync_rst[1];

  // Peer running flags
  logic [1:0] write_peer;
  logic [1:0] read_peer;

  // Each side's reset is also a level for the other side to synchronize
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge write_clk or negedge write_local_n) begin
    if (!write_local_n)
      write_peer <= '0;
    else
      write_peer <= {write_peer[0], read_local_n};
  end

  always_ff @(posedge read_clk or negedge read_local_n) begin
    if (!read_local_n)
      read_peer <= '0;
    else
      read_peer <= {read_peer[0], write_local_n};
  end
  /* verilator lint_on SYNCASYNCNET */

  function automatic logic [DEPTH_LOG2:0] gray_of(input logic [DEPTH_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Write side
  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_binary_plus;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_gray_plus;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_sync [2];
  logic [DEPTH_LOG2:0] read_gray_full;
  logic [DEPTH_LOG2:0] read_binary_decoded;
  logic [DEPTH_LOG2:0] read_binary_seen;
  logic [DEPTH_LOG2:0] free_words;
  logic [DEPTH_LOG2:0] free_words_less;
  logic                full;
  logic                push;

  // The pointer is decoded and compared from the second synchronizer flop
  // into registers, so that full and the free count leave registers and
  // push only picks between results. The first flop drives only the second,
  // which gives it a whole cycle to settle.
  always_comb begin
    read_binary_decoded[DEPTH_LOG2] = read_gray_sync[1][DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      read_binary_decoded[i] = read_binary_decoded[i + 1] ^ read_gray_sync[1][i];
  end

  assign read_gray_full  = {~read_gray_sync[1][DEPTH_LOG2 -: 2], read_gray_sync[1][DEPTH_LOG2-2:0]};
  assign write_ready     = write_peer[1] && !full;
  assign push            = write_valid && write_ready;

  // Adding DEPTH only flips the top bit
  assign free_words      = (read_binary_seen - write_binary) ^ (DEPTH_LOG2 + 1)'(DEPTH);
  assign free_words_less = (read_binary_seen + ~write_binary) ^ (DEPTH_LOG2 + 1)'(DEPTH);

  always_ff @(posedge write_clk or negedge write_local_n) begin
    if (!write_local_n) begin
      write_binary      <= '0;
      write_binary_plus <= (DEPTH_LOG2 + 1)'(1);
      write_gray        <= '0;
      write_gray_plus   <= (DEPTH_LOG2 + 1)'(1);
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
      read_binary_seen  <= '0;
      full              <= 1'b0;
      write_free        <= '0;
    end else begin
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      read_binary_seen  <= read_binary_decoded;
      if (push) begin
        write_binary      <= write_binary_plus;
        write_binary_plus <= write_binary_plus + 1'b1;
        write_gray        <= write_gray_plus;
        write_gray_plus   <= gray_of(write_binary_plus + 1'b1);
        full              <= write_gray_plus == read_gray_full;
      end else begin
        full              <= write_gray == read_gray_full;
      end
      if (!write_peer[1])
        write_free <= '0;
      else if (push)
        write_free <= free_words_less;
      else
        write_free <= free_words;
    end
  end

  always_ff @(posedge write_clk) begin
    if (push)
      memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  // Read side
  logic [DEPTH_LOG2-1:0] read_binary;
  logic [DEPTH_LOG2:0]   read_binary_plus;
  logic [DEPTH_LOG2:0] read_gray_plus;
  logic [DEPTH_LOG2:0] write_gray_sync [2];
  logic                stored;
  logic                fetch;

  // stored is compared from the second flop in the same way, so that the
  // block RAM's read enable is one LUT from registers and read_ready
  assign fetch        = read_peer[1] && stored && (!read_valid || read_ready);
  assign read_running = read_peer[1];

  always_ff @(posedge read_clk or negedge read_local_n) begin
    if (!read_local_n) begin
      read_binary        <= '0;
      read_binary_plus   <= (DEPTH_LOG2 + 1)'(1);
      read_gray          <= '0;
      read_gray_plus     <= (DEPTH_LOG2 + 1)'(1);
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      stored             <= 1'b0;
      read_valid         <= 1'b0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      if (fetch) begin
        read_binary      <= read_binary_plus[DEPTH_LOG2-1:0];
        read_binary_plus <= read_binary_plus + 1'b1;
        read_gray        <= read_gray_plus;
        read_gray_plus   <= gray_of(read_binary_plus + 1'b1);
        stored           <= read_gray_plus != write_gray_sync[1];
        read_valid       <= 1'b1;
      end else begin
        stored <= read_gray != write_gray_sync[1];
        if (read_ready)
          read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (fetch)
      read_data <= memory[read_binary];
  end

endmodule

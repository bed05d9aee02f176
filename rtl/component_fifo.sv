// Run FIFO: block RAM between two clocks, its oldest entries in registers
//
// The pointers cross in Gray code through two flops each way. The write side
// reports room while at least two places are free and spare while one is, so
// that its user can always put an end marker into the last place. The read
// side keeps up to four entries in a register ring, as the controller pops in
// the cycle in which it decides. Either reset clears both sides, and neither
// side moves until it has seen the other running.
module component_fifo #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 126,
  parameter int TAG   = 3
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   room,
  output logic                   spare,
  output logic [$clog2(DEPTH):0] level,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head,
  output logic [TAG-1:0]         head_tag,
  output logic                   read_empty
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
  logic [BITS-1:0]  write_binary;
  /* verilator lint_off UNUSEDSIGNAL */
  // The top bit only feeds the Gray pointer through the increment
  logic [BITS-1:0]  read_binary;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             fetch;
  logic [WIDTH-1:0] read_data;

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge write_clk) begin
    if (push) memory[write_binary[ADDRESS_BITS-1:0]] <= push_data;
  end

  // The read port reads the read pointer's entry in every cycle, and only a
  // fetch keeps the word. A read enable from fetch put the controller's pop
  // decision on the long route to the block RAMs' clock enables.
  always_ff @(posedge read_clk) read_data <= memory[read_binary[ADDRESS_BITS-1:0]];

  // Write side
  logic [BITS-1:0] write_gray, read_gray;
  logic [BITS-1:0] read_gray_sync [2];
  logic [BITS-1:0] stored;

  // Entries as seen from here, never fewer than there are. Room and spare
  // are compared for both outcomes of this cycle's push and registered.
  assign stored = write_binary - binary_of(read_gray_sync[1]);

  always_ff @(posedge write_clk or negedge write_local_n) begin
    if (!write_local_n) begin
      write_binary      <= '0;
      write_gray        <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
      room              <= 1'b0;
      spare             <= 1'b0;
      level             <= '0;
    end else begin
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      if (push) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= gray_of(write_binary + 1'b1);
        room         <= write_peer[1] && stored < BITS'(DEPTH - 2);
        spare        <= write_peer[1] && stored < BITS'(DEPTH - 1);
        level        <= stored + 1'b1;
      end else begin
        room         <= write_peer[1] && stored < BITS'(DEPTH - 1);
        spare        <= write_peer[1] && stored < BITS'(DEPTH);
        level        <= stored;
      end
    end
  end

  // Read side
  logic [BITS-1:0] read_binary_plus, read_gray_plus;
  logic [BITS-1:0] write_gray_sync [2];
  logic            available, reading;
  (* ram_style = "logic" *)
  logic [WIDTH-1:0] queue [4];
  logic [2:0]       queued, after_pop;
  logic [1:0]       queue_first, queue_last;

  assign after_pop = queued - 3'(pop && queued != 3'd0);
  assign fetch     = read_peer[1] && available && (after_pop + 3'(reading)) < 3'd4;

  always_ff @(posedge read_clk or negedge read_local_n) begin
    if (!read_local_n) begin
      read_binary        <= '0;
      read_binary_plus   <= BITS'(1);
      read_gray          <= '0;
      read_gray_plus     <= BITS'(1);
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      available          <= 1'b0;
      reading            <= 1'b0;
      queued             <= '0;
      queue_first        <= '0;
      queue_last         <= '0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      if (fetch) begin
        read_binary      <= read_binary_plus;
        read_binary_plus <= read_binary_plus + 1'b1;
        read_gray        <= read_gray_plus;
        read_gray_plus   <= gray_of(read_binary_plus + 1'b1);
        available        <= read_gray_plus != write_gray_sync[1];
      end else begin
        available        <= read_gray != write_gray_sync[1];
      end
      reading <= fetch;
      queued  <= after_pop + 3'(reading);
      if (pop && queued != 3'd0) queue_first <= queue_first + 1'b1;
      if (reading) queue_last <= queue_last + 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (reading) queue[queue_last] <= read_data;
  end

  // Head valid and the top TAG bits of the head (the entry kind), registered.
  // The controller decides on them in the same cycle as it pops, and through
  // the ring's select they were too slow for its clock enables.
  logic [TAG-1:0] second_tag;
  logic           popping;
  assign second_tag = queue[queue_first + 2'd1][WIDTH-1 -: TAG];
  assign popping    = pop && queued != 3'd0;

  always_ff @(posedge read_clk or negedge read_local_n) begin
    if (!read_local_n) head_valid <= 1'b0;
    else head_valid <= after_pop + 3'(reading) != 3'd0;
  end

  always_ff @(posedge read_clk) begin
    if (popping && after_pop != 3'd0) head_tag <= second_tag;
    else if (popping || queued == 3'd0) head_tag <= read_data[WIDTH-1 -: TAG];
  end

  assign head       = queue[queue_first];
  assign read_empty = !available && !reading && queued == '0;

endmodule

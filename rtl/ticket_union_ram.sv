// Union tables of both ticket pools: port A reads and writes on the loop clock, port B reads on the core clock
module ticket_union_ram (
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [12:0] a_address,
  input  logic [17:0] a_write_data,
  output logic [17:0] a_read_data,
  input  logic        b_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // Marks the port B reads whose data is used, for the check below only
  input  logic        b_read,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0] b_address,
  output logic [17:0] b_read_data
);

  // The pool is the top address bit, and the table is cut into slices of two
  // bits, so that each slice fills one block RAM as 8,192 x 2. A table per
  // pool of 4,096 x 18 put four block RAMs behind a bank multiplexer and
  // then the pool select, and the lookups became the engine's critical path.
  //
  // The entry (root, lap, decided, keep, line) is stored as lap, decided,
  // root, keep, line, so that port B, which reads root, keep and line bits
  // 11:0 only, reads both bits of a slice or neither.
  logic [17:0] write_word, a_word, b_word;

  assign write_word  = {a_write_data[16:15], a_write_data[17], a_write_data[14:0]};
  assign a_read_data = {a_word[15], a_word[17:16], a_word[14:0]};
  assign b_read_data = {b_word[15], b_word[17:16], b_word[14:0]};

  // The two ports run on different clocks, so a read that meets a write of
  // the same entry returns undefined data. The users keep them apart.
  for (genvar slice = 0; slice < 9; slice++) begin : slice_of
    logic [1:0] memory [8192];

    always_ff @(posedge a_clk) begin
      if (a_write) memory[a_address] <= write_word[2*slice +: 2];
    end

    always_ff @(posedge a_clk) a_word[2*slice +: 2] <= memory[a_address];

    always_ff @(posedge b_clk) b_word[2*slice +: 2] <= memory[b_address];
  end

`ifndef SYNTHESIS
  // A port B read of an entry within two core clock cycles of a port A write
  // to it, in either order, is a collision. The core period is measured
  // from port B's own clock.
  realtime written_at [8192];
  realtime read_at    [8192];
  realtime b_edge, b_period;

  /* verilator lint_off BLKSEQ */

  initial begin
    for (int index = 0; index < 8192; index++) begin
      written_at[index] = -1.0e12;
      read_at[index]    = -1.0e12;
    end
    b_edge   = 0;
    b_period = 0;
  end

  always @(posedge b_clk) begin
    if (b_edge != 0) b_period = $realtime - b_edge;
    b_edge = $realtime;
    if (b_read && b_period != 0) begin
      read_at[b_address] = $realtime;
      if ($realtime - written_at[b_address] < 2 * b_period)
        $fatal(1, "assertion: union table port B read of entry %0d %0t after a port A write", b_address,
               $realtime - written_at[b_address]);
    end
  end

  always @(posedge a_clk) begin
    if (a_write) begin
      written_at[a_address] = $realtime;
      if (b_period != 0 && $realtime - read_at[a_address] < 2 * b_period)
        $fatal(1, "assertion: union table port B read of entry %0d %0t before a port A write", a_address,
               $realtime - read_at[a_address]);
    end
  end
  /* verilator lint_on BLKSEQ */
`endif

endmodule

// Union table of one ticket pool: port A reads and writes, port B reads
module ticket_union_ram (
  input  logic        clk,
  input  logic        a_write,
  input  logic [11:0] a_address,
  input  logic [17:0] a_write_data,
  output logic [17:0] a_read_data,
  input  logic [11:0] b_address,
  output logic [17:0] b_read_data
);

  logic [11:0] b_registered;

  // Port B registers its address rather than its data, which lets Yosys share
  // one block RAM between both ports instead of copying the table
  always_ff @(posedge clk) b_registered <= b_address;

  // The table is cut into slices of four bits, so that each slice fills one
  // block RAM as 4,096 x 4. A single 4,096 x 18 memory takes one block RAM
  // fewer, but as four banks of 1,024 x 18 behind a multiplexer that made the
  // port B lookup the critical path of the engine.
  for (genvar slice = 0; slice < 5; slice++) begin : slice_of
    localparam int LOW  = 4 * slice;
    localparam int BITS = slice == 4 ? 2 : 4;

    logic [BITS-1:0] memory [4096];

    always_ff @(posedge clk) begin
      if (a_write) memory[a_address] <= a_write_data[LOW +: BITS];
    end

    always_ff @(posedge clk) a_read_data[LOW +: BITS] <= memory[a_address];

    assign b_read_data[LOW +: BITS] = memory[b_registered];
  end

endmodule

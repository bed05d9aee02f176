// The port B data flops sit in a module of their own below the block RAM's,
// so the delay tool sees the submodule, not a flop, driving the RAM
module ram_port_b_sub (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [8:0]  address;
  logic [31:0] data;
  logic [31:0] memory [512];
  logic [31:0] word;

  (* keep_hierarchy *) ram_port_b_shift shift (.clk, .d, .data);

  always_ff @(posedge clk) begin
    address <= address + 9'd1;
    memory[address] <= data;
    word <= memory[~address];
    q <= ^word;
  end
endmodule

module ram_port_b_shift (
  input  logic        clk,
  input  logic        d,
  output logic [31:0] data
);
  always_ff @(posedge clk) data <= {data[30:0], d};
endmodule

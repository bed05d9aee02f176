// The port B data flops sit one level above the block RAM, so the delay tool cannot see what drives it
module ram_port_b_hier (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [31:0] data;

  always_ff @(posedge clk) data <= {data[30:0], d};

  (* keep_hierarchy *) ram_port_b_memory memory (.clk, .data, .q);
endmodule

module ram_port_b_memory (
  input  logic        clk,
  input  logic [31:0] data,
  output logic        q
);
  logic [8:0]  address;
  logic [31:0] memory [512];
  logic [31:0] word;

  always_ff @(posedge clk) begin
    address <= address + 9'd1;
    memory[address] <= data;
    word <= memory[~address];
    q <= ^word;
  end
endmodule

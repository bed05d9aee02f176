// A 512 x 32 block RAM whose upper write data bits enter port B straight from their flops
module ram_port_b (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [31:0] data;
  logic [8:0]  address;
  logic [31:0] memory [512];
  logic [31:0] word;

  always_ff @(posedge clk) begin
    data <= {data[30:0], d};
    address <= address + 9'd1;
    memory[address] <= data;
    word <= memory[~address];
    q <= ^word;
  end
endmodule

// A level whose falling edge is taken from the first synchronizer flop
module sync_first_logic (
  input  wire write_clk,
  input  wire read_clk,
  input  wire rst_n,
  input  wire level_in,
  output reg  fell
);

  reg level;
  always @(posedge write_clk or negedge rst_n)
    if (!rst_n) level <= 1'b0;
    else level <= !level_in;

  reg [1:0] level_sync;
  always @(posedge read_clk or negedge rst_n)
    if (!rst_n) begin
      level_sync <= 2'b00;
      fell       <= 1'b0;
    end else begin
      level_sync <= {level_sync[0], level};
      fell       <= level_sync[1] && !level_sync[0];
    end

endmodule

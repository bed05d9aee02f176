// A reset synchronizer whose first flop also clears a register
module sync_reset_shared (
  input  wire       clk,
  input  wire       request_n,
  input  wire [3:0] data,
  output reg  [3:0] held,
  output wire       rst_n
);

  reg [1:0] reset_sync;
  always @(posedge clk or negedge request_n)
    if (!request_n) reset_sync <= 2'b00;
    else reset_sync <= {reset_sync[0], 1'b1};
  assign rst_n = reset_sync[1];

  always @(posedge clk or negedge reset_sync[0])
    if (!reset_sync[0]) held <= 4'h0;
    else held <= data + 4'h1;

endmodule

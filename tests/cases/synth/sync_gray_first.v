// A Gray pointer decoded from its first synchronizer flop, the second one left unread
module sync_gray_first (
  input  wire       write_clk,
  input  wire       read_clk,
  input  wire       rst_n,
  input  wire       push,
  output reg  [3:0] count_seen
);

  reg [3:0] binary;
  reg [3:0] gray;
  always @(posedge write_clk or negedge rst_n)
    if (!rst_n) begin
      binary <= 4'h0;
      gray   <= 4'h0;
    end else if (push) begin
      binary <= binary + 4'h1;
      gray   <= (binary + 4'h1) ^ ((binary + 4'h1) >> 1);
    end

  reg [3:0] gray_first;
  reg [3:0] gray_second;
  wire [3:0] decoded;
  always @(posedge read_clk or negedge rst_n)
    if (!rst_n) begin
      gray_first  <= 4'h0;
      gray_second <= 4'h0;
      count_seen  <= 4'h0;
    end else begin
      gray_first  <= gray;
      gray_second <= gray_first;
      count_seen  <= decoded;
    end

  assign decoded[3] = gray_first[3];
  assign decoded[2] = decoded[3] ^ gray_first[2];
  assign decoded[1] = decoded[2] ^ gray_first[1];
  assign decoded[0] = decoded[1] ^ gray_first[0];

endmodule

// Crossings built as the design builds them, every first flop feeding only its second
module sync_good (
  input  wire       write_clk,
  input  wire       read_clk,
  input  wire       rst_n,
  input  wire       push,
  input  wire [7:0] data,
  output wire       read_rst_n,
  output wire       flag_seen,
  output reg  [7:0] data_seen,
  output wire [3:0] count_seen
);

  // Reset synchronizer
  reg [1:0] read_reset;
  always @(posedge read_clk or negedge rst_n)
    if (!rst_n) read_reset <= 2'b00;
    else read_reset <= {read_reset[0], 1'b1};
  assign read_rst_n = read_reset[1];

  // Write side: a level, a toggle with held data and a Gray counter
  reg       flag;
  reg       toggle;
  reg [7:0] held;
  reg [3:0] binary;
  reg [3:0] gray;
  always @(posedge write_clk or negedge rst_n)
    if (!rst_n) begin
      flag   <= 1'b0;
      toggle <= 1'b0;
      held   <= 8'h00;
      binary <= 4'h0;
      gray   <= 4'h0;
    end else if (push) begin
      flag   <= !flag;
      toggle <= !toggle;
      held   <= data;
      binary <= binary + 4'h1;
      gray   <= (binary + 4'h1) ^ ((binary + 4'h1) >> 1);
    end

  // Read side
  reg [1:0] flag_sync;
  reg [2:0] toggle_sync;
  reg [3:0] gray_first;
  reg [3:0] gray_second;
  always @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      flag_sync   <= 2'b00;
      toggle_sync <= 3'b000;
      gray_first  <= 4'h0;
      gray_second <= 4'h0;
      data_seen   <= 8'h00;
    end else begin
      flag_sync   <= {flag_sync[0], flag};
      toggle_sync <= {toggle_sync[1:0], toggle};
      gray_first  <= gray;
      gray_second <= gray_first;
      if (toggle_sync[2] != toggle_sync[1])
        data_seen <= held;
    end
  assign flag_seen = flag_sync[1];

  // Gray decode from the second flop
  assign count_seen[3] = gray_second[3];
  assign count_seen[2] = count_seen[3] ^ gray_second[2];
  assign count_seen[1] = count_seen[2] ^ gray_second[1];
  assign count_seen[0] = count_seen[1] ^ gray_second[0];

endmodule

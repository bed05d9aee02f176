// SDRAM write FIFO: core_clk to sdram_clk, 512 words, with the block RAM's output register
//
// The pointers and resets work as in async_fifo. The read side differs: the
// block RAM keeps its output register on, so a word takes two read cycles,
// one into the RAM's own read stage and one into its output register, and the
// word leaves the RAM 0.86 ns after the clock at grade 7 instead of 5.05 ns.
// The read side therefore runs up to two words ahead of the reader, and each
// stage holds its word while the stage after it is full.
module sdram_write_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_data,
  output logic [9:0]  write_free,

  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data,
  output logic        read_running
);

  localparam int DEPTH_LOG2 = 9;
  localparam int DEPTH      = 1 << DEPTH_LOG2;

  // Reset of both sides
  logic both_rst_n;
  logic [1:0] write_sync_rst;
  logic [1:0] read_sync_rst;
  logic write_local_n;
  logic read_local_n;

  assign both_rst_n = write_rst_n & read_rst_n;

  always_ff @(posedge write_clk or negedge both_rst_n) begin
    if (!both_rst_n)
      write_sync_rst <= '0;
    else
      write_sync_rst <= {write_sync_rst[0], 1'b1};
  end

  always_ff @(posedge read_clk or negedge both_rst_n) begin
    if (!both_rst_n)
      read_sync_rst <= '0;
    else
      read_sync_rst <= {read_sync_rst[0], 1'b1};
  end

  assign write_local_n = write_sync_rst[1];
  assign read_local_n  = read_sync_rst[1];

  // Peer running flags
  logic [1:0] write_peer;
  logic [1:0] read_peer;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge write_clk or negedge write_local_n) begin
    if (!write_local_n)
      write_peer <= '0;
    else
      write_peer <= {write_peer[0], read_local_n};
  end

  always_ff @(posedge read_clk or negedge read_local_n) begin
    if (!read_local_n)
      read_peer <= '0;
    else
      read_peer <= {read_peer[0], write_local_n};
  end
  /* verilator lint_on SYNCASYNCNET */

  function automatic logic [DEPTH_LOG2:0] gray_of(input logic [DEPTH_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Write side
  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_binary_plus;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_gray_plus;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_sync [2];
  logic [DEPTH_LOG2:0] read_gray_full;
  logic [DEPTH_LOG2:0] read_binary_decoded;
  logic [DEPTH_LOG2:0] read_binary_seen;
  logic [DEPTH_LOG2:0] free_words;
  logic [DEPTH_LOG2:0] free_words_less;
  logic                full;
  logic                push;

  always_comb begin
    read_binary_decoded[DEPTH_LOG2] = read_gray_sync[1][DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      read_binary_decoded[i] = read_binary_decoded[i + 1] ^ read_gray_sync[1][i];
  end

  assign read_gray_full  = {~read_gray_sync[1][DEPTH_LOG2 -: 2], read_gray_sync[1][DEPTH_LOG2-2:0]};
  assign write_ready     = write_peer[1] && !full;
  assign push            = write_valid && write_ready;

  assign free_words      = (read_binary_seen - write_binary) ^ (DEPTH_LOG2 + 1)'(DEPTH);
  assign free_words_less = (read_binary_seen + ~write_binary) ^ (DEPTH_LOG2 + 1)'(DEPTH);

  always_ff @(posedge write_clk or negedge write_local_n) begin
    if (!write_local_n) begin
      write_binary      <= '0;
      write_binary_plus <= (DEPTH_LOG2 + 1)'(1);
      write_gray        <= '0;
      write_gray_plus   <= (DEPTH_LOG2 + 1)'(1);
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
      read_binary_seen  <= '0;
      full              <= 1'b0;
      write_free        <= '0;
    end else begin
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      read_binary_seen  <= read_binary_decoded;
      if (push) begin
        write_binary      <= write_binary_plus;
        write_binary_plus <= write_binary_plus + 1'b1;
        write_gray        <= write_gray_plus;
        write_gray_plus   <= gray_of(write_binary_plus + 1'b1);
        full              <= write_gray_plus == read_gray_full;
      end else begin
        full              <= write_gray == read_gray_full;
      end
      if (!write_peer[1])
        write_free <= '0;
      else if (push)
        write_free <= free_words_less;
      else
        write_free <= free_words;
    end
  end

  // Read side
  logic [DEPTH_LOG2-1:0] read_binary;
  logic [DEPTH_LOG2:0]   read_binary_plus;
  logic [DEPTH_LOG2:0]   read_gray_plus;
  logic [DEPTH_LOG2:0]   write_gray_sync [2];
  logic                  stored;
  logic                  fetch;
  logic                  staged;
  logic                  advance;
  logic                  shown;

  // staged: a word in the RAM's read stage; shown: a word in its output
  // register. The output register loads whenever it is free or being taken,
  // and a fetch needs the read stage free or moving on.
  assign advance      = !shown || read_ready;
  assign fetch        = read_peer[1] && stored && (!staged || advance);
  assign read_valid   = shown;
  assign read_running = read_peer[1];

  always_ff @(posedge read_clk or negedge read_local_n) begin
    if (!read_local_n) begin
      read_binary        <= '0;
      read_binary_plus   <= (DEPTH_LOG2 + 1)'(1);
      read_gray          <= '0;
      read_gray_plus     <= (DEPTH_LOG2 + 1)'(1);
      write_gray_sync[0] <= '0;
      write_gray_sync[1] <= '0;
      stored             <= 1'b0;
      staged             <= 1'b0;
      shown              <= 1'b0;
    end else begin
      write_gray_sync[0] <= write_gray;
      write_gray_sync[1] <= write_gray_sync[0];
      if (fetch) begin
        read_binary      <= read_binary_plus[DEPTH_LOG2-1:0];
        read_binary_plus <= read_binary_plus + 1'b1;
        read_gray        <= read_gray_plus;
        read_gray_plus   <= gray_of(read_binary_plus + 1'b1);
        stored           <= read_gray_plus != write_gray_sync[1];
      end else begin
        stored <= read_gray != write_gray_sync[1];
      end
      if (fetch)
        staged <= 1'b1;
      else if (advance)
        staged <= 1'b0;
      if (advance)
        shown <= staged;
    end
  end

  // Block RAM, 512 x 36 with port A writing and port B reading
`ifdef SYNTHESIS
  // Yosys maps no output register, so the block RAM is instantiated here.
  // Port B's output enable drives the output register of all 36 bits in
  // this mode, as the PDPW16KD primitive has only the read side's enable,
  // and OCEA is tied high as nextpnr ties it for that primitive.
  logic [35:0] ram_in;
  logic [35:0] ram_out;

  assign ram_in = {4'b0000, write_data};

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
    .CLKAMUX("CLKA"), .CLKBMUX("CLKB"), .GSR("DISABLED")
  ) memory (
    .CLKA(write_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(write_binary[8]), .ADA12(write_binary[7]), .ADA11(write_binary[6]), .ADA10(write_binary[5]),
    .ADA9(write_binary[4]), .ADA8(write_binary[3]),
    .ADA7(write_binary[2]), .ADA6(write_binary[1]), .ADA5(write_binary[0]), .ADA4(1'b0),
    .ADA3(push), .ADA2(push),
    .ADA1(push), .ADA0(push),
    .DIA17(ram_in[17]), .DIA16(ram_in[16]), .DIA15(ram_in[15]), .DIA14(ram_in[14]),
    .DIA13(ram_in[13]), .DIA12(ram_in[12]),
    .DIA11(ram_in[11]), .DIA10(ram_in[10]), .DIA9(ram_in[9]), .DIA8(ram_in[8]),
    .DIA7(ram_in[7]), .DIA6(ram_in[6]),
    .DIA5(ram_in[5]), .DIA4(ram_in[4]), .DIA3(ram_in[3]), .DIA2(ram_in[2]),
    .DIA1(ram_in[1]), .DIA0(ram_in[0]),
    .DIB17(ram_in[35]), .DIB16(ram_in[34]), .DIB15(ram_in[33]), .DIB14(ram_in[32]),
    .DIB13(ram_in[31]), .DIB12(ram_in[30]),
    .DIB11(ram_in[29]), .DIB10(ram_in[28]), .DIB9(ram_in[27]), .DIB8(ram_in[26]),
    .DIB7(ram_in[25]), .DIB6(ram_in[24]),
    .DIB5(ram_in[23]), .DIB4(ram_in[22]), .DIB3(ram_in[21]), .DIB2(ram_in[20]),
    .DIB1(ram_in[19]), .DIB0(ram_in[18]),
    .CLKB(read_clk), .CEB(fetch), .OCEB(advance), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(read_binary[8]), .ADB12(read_binary[7]), .ADB11(read_binary[6]), .ADB10(read_binary[5]),
    .ADB9(read_binary[4]), .ADB8(read_binary[3]),
    .ADB7(read_binary[2]), .ADB6(read_binary[1]), .ADB5(read_binary[0]), .ADB4(1'b0),
    .ADB3(1'b0), .ADB2(1'b0),
    .ADB1(1'b0), .ADB0(1'b0),
    .DOA17(ram_out[17]), .DOA16(ram_out[16]), .DOA15(ram_out[15]), .DOA14(ram_out[14]),
    .DOA13(ram_out[13]), .DOA12(ram_out[12]),
    .DOA11(ram_out[11]), .DOA10(ram_out[10]), .DOA9(ram_out[9]), .DOA8(ram_out[8]),
    .DOA7(ram_out[7]), .DOA6(ram_out[6]),
    .DOA5(ram_out[5]), .DOA4(ram_out[4]), .DOA3(ram_out[3]), .DOA2(ram_out[2]),
    .DOA1(ram_out[1]), .DOA0(ram_out[0]),
    .DOB17(ram_out[35]), .DOB16(ram_out[34]), .DOB15(ram_out[33]), .DOB14(ram_out[32]),
    .DOB13(ram_out[31]), .DOB12(ram_out[30]),
    .DOB11(ram_out[29]), .DOB10(ram_out[28]), .DOB9(ram_out[27]), .DOB8(ram_out[26]),
    .DOB7(ram_out[25]), .DOB6(ram_out[24]),
    .DOB5(ram_out[23]), .DOB4(ram_out[22]), .DOB3(ram_out[21]), .DOB2(ram_out[20]),
    .DOB1(ram_out[19]), .DOB0(ram_out[18])
  );

  assign read_data = ram_out[31:0];

`else
  logic [31:0] memory [DEPTH];
  logic [31:0] read_stage;

  always_ff @(posedge write_clk) begin
    if (push)
      memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge read_clk) begin
    if (fetch)
      read_stage <= memory[read_binary];
    if (advance)
      read_data <= read_stage;
  end
`endif

endmodule

// Line memory with one write port and a three-cycle read port
//
// Each bank of 1,024 words is a row of DP16KD block RAMs of 18 bits, written
// on port A and read on port B through the block RAM's own output register,
// which Yosys never uses when it maps a memory. The bank multiplexer sits
// behind that register, so a block RAM's slow clock to output ends at a
// flip-flop inside the block RAM and the multiplexer gets a cycle of its own.
module line_buffer #(
  parameter int DEPTH = 5120,
  parameter int WIDTH = 36
) (
  input  logic                     clk,

  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,

  /* verilator lint_off UNUSEDSIGNAL */
  // The read enable only arms the collision check
  input  logic                     read_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int BANKS        = (DEPTH + 1023) / 1024;
  localparam int SLICES       = (WIDTH + 17) / 18;
  localparam int BANK_BITS    = ADDRESS_BITS > 10 ? ADDRESS_BITS - 10 : 1;

  logic [18*SLICES-1:0] padded_data;
  logic [9:0]           write_word, read_word;
  logic [BANK_BITS-1:0] write_bank, read_bank;

  assign padded_data = (18*SLICES)'(write_data);
  assign write_word  = 10'(write_address);
  assign read_word   = 10'(read_address);
  assign write_bank  = BANK_BITS'(write_address >> 10);
  assign read_bank   = BANK_BITS'(read_address >> 10);

  // Banks
  logic [18*SLICES-1:0] bank_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;

    assign bank_write = write_enable && write_bank == BANK_BITS'(bank);

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      logic [17:0] data_in, data_out;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0] port_a_data;
      /* verilator lint_on UNUSEDSIGNAL */

      assign data_in = padded_data[18*slice +: 18];
      assign bank_data[bank][18*slice +: 18] = data_out;

      // Port A writes both bytes, whose enables are address bits 1 and 0
      DP16KD #(
        .DATA_WIDTH_A        (18),
        .DATA_WIDTH_B        (18),
        .REGMODE_A           ("NOREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("DISABLED")
      ) memory (
        .CLKA  (clk),
        .CEA   (1'b1),
        .OCEA  (1'b1),
        .WEA   (bank_write),
        .RSTA  (1'b0),
        .CSA2  (1'b0),
        .CSA1  (1'b0),
        .CSA0  (1'b0),
        .ADA13 (write_word[9]),
        .ADA12 (write_word[8]),
        .ADA11 (write_word[7]),
        .ADA10 (write_word[6]),
        .ADA9  (write_word[5]),
        .ADA8  (write_word[4]),
        .ADA7  (write_word[3]),
        .ADA6  (write_word[2]),
        .ADA5  (write_word[1]),
        .ADA4  (write_word[0]),
        .ADA3  (1'b0),
        .ADA2  (1'b0),
        .ADA1  (1'b1),
        .ADA0  (1'b1),
        .DIA17 (data_in[17]),
        .DIA16 (data_in[16]),
        .DIA15 (data_in[15]),
        .DIA14 (data_in[14]),
        .DIA13 (data_in[13]),
        .DIA12 (data_in[12]),
        .DIA11 (data_in[11]),
        .DIA10 (data_in[10]),
        .DIA9  (data_in[9]),
        .DIA8  (data_in[8]),
        .DIA7  (data_in[7]),
        .DIA6  (data_in[6]),
        .DIA5  (data_in[5]),
        .DIA4  (data_in[4]),
        .DIA3  (data_in[3]),
        .DIA2  (data_in[2]),
        .DIA1  (data_in[1]),
        .DIA0  (data_in[0]),
        .DOA17 (port_a_data[17]),
        .DOA16 (port_a_data[16]),
        .DOA15 (port_a_data[15]),
        .DOA14 (port_a_data[14]),
        .DOA13 (port_a_data[13]),
        .DOA12 (port_a_data[12]),
        .DOA11 (port_a_data[11]),
        .DOA10 (port_a_data[10]),
        .DOA9  (port_a_data[9]),
        .DOA8  (port_a_data[8]),
        .DOA7  (port_a_data[7]),
        .DOA6  (port_a_data[6]),
        .DOA5  (port_a_data[5]),
        .DOA4  (port_a_data[4]),
        .DOA3  (port_a_data[3]),
        .DOA2  (port_a_data[2]),
        .DOA1  (port_a_data[1]),
        .DOA0  (port_a_data[0]),

        .CLKB  (clk),
        .CEB   (1'b1),
        .OCEB  (1'b1),
        .WEB   (1'b0),
        .RSTB  (1'b0),
        .CSB2  (1'b0),
        .CSB1  (1'b0),
        .CSB0  (1'b0),
        .ADB13 (read_word[9]),
        .ADB12 (read_word[8]),
        .ADB11 (read_word[7]),
        .ADB10 (read_word[6]),
        .ADB9  (read_word[5]),
        .ADB8  (read_word[4]),
        .ADB7  (read_word[3]),
        .ADB6  (read_word[2]),
        .ADB5  (read_word[1]),
        .ADB4  (read_word[0]),
        .ADB3  (1'b0),
        .ADB2  (1'b0),
        .ADB1  (1'b0),
        .ADB0  (1'b0),
        .DIB17 (1'b0),
        .DIB16 (1'b0),
        .DIB15 (1'b0),
        .DIB14 (1'b0),
        .DIB13 (1'b0),
        .DIB12 (1'b0),
        .DIB11 (1'b0),
        .DIB10 (1'b0),
        .DIB9  (1'b0),
        .DIB8  (1'b0),
        .DIB7  (1'b0),
        .DIB6  (1'b0),
        .DIB5  (1'b0),
        .DIB4  (1'b0),
        .DIB3  (1'b0),
        .DIB2  (1'b0),
        .DIB1  (1'b0),
        .DIB0  (1'b0),
        .DOB17 (data_out[17]),
        .DOB16 (data_out[16]),
        .DOB15 (data_out[15]),
        .DOB14 (data_out[14]),
        .DOB13 (data_out[13]),
        .DOB12 (data_out[12]),
        .DOB11 (data_out[11]),
        .DOB10 (data_out[10]),
        .DOB9  (data_out[9]),
        .DOB8  (data_out[8]),
        .DOB7  (data_out[7]),
        .DOB6  (data_out[6]),
        .DOB5  (data_out[5]),
        .DOB4  (data_out[4]),
        .DOB3  (data_out[3]),
        .DOB2  (data_out[2]),
        .DOB1  (data_out[1]),
        .DOB0  (data_out[0])
      );
    end
  end

  // Bank multiplexer, its select delayed to the output register
  logic [BANK_BITS-1:0] select_1, select_2;

  always_ff @(posedge clk) begin
    select_1  <= read_bank;
    select_2  <= select_1;
    read_data <= WIDTH'(bank_data[select_2]);
  end

`ifndef SYNTHESIS
  // A block RAM read that meets a write of the same address on the other
  // port returns an undefined word, so a read whose data is used must never
  // do that.
  always_ff @(posedge clk) begin
    if (read_enable && write_enable && read_address == write_address)
      $fatal(1, "assertion: line buffer %m read and wrote address %0d in one cycle", read_address);
  end
`endif

endmodule

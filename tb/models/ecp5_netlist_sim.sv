// Behavioral models of the ECP5 block RAM and multiplier for the synthesized netlist
`timescale 1ns / 1ps

// Block RAM in the modes that Yosys maps to: no output register, no chip
// select decode and a port of 1, 2, 4, 9, 18 or 36 bits. The array is 1,024
// words of 18 bits. A 36-bit port takes two neighbouring words, and ports
// of 1 to 4 bits use only the eight data bits of each 9-bit byte. Both ports
// read the array as it was before the clock edge, so a read on one port
// that meets a write on the other gives the old word.
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter string GSR                 = "ENABLED",
  parameter logic [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam logic [319:0] INITVAL [64] = '{
    INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
    INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
    INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
    INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
    INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
    INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
    INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F
  };

  logic [17:0] memory [1024];
  logic [17:0] data_in_a, data_in_b, data_out_a, data_out_b;
  logic [13:0] address_a, address_b;
  logic        clock_a, clock_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock_a   = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b   = CLKBMUX == "INV" ? !CLKB : CLKB;

  // In 36-bit mode port A writes and port B reads all 36 bits
  logic [35:0] wide_in;
  logic [35:0] wide_out;

  assign wide_in = {data_in_b, data_in_a};

  // A 36-bit port's output register, loaded on port B's clock and enable
  logic [35:0] wide_register;
  logic [35:0] wide_shown;

  assign wide_shown = REGMODE_B == "OUTREG" ? wide_register : wide_out;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? wide_shown[17:0] : data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? wide_shown[35:18] : data_out_b;

  // Unmodelled modes stop the simulation rather than give a wrong word
  initial begin
    if ((REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
        && !(DATA_WIDTH_B == 36 && REGMODE_A == "OUTREG" && REGMODE_B == "OUTREG"))
      $fatal(1, "DP16KD %m: output registers are modelled only on a 36-bit port");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decode is not modelled");
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: a 36-bit port pairs only with another");
    if (!(DATA_WIDTH_A inside {1, 2, 4, 9, 18, 36}) || !(DATA_WIDTH_B inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "DP16KD %m: width %0d or %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    for (int row = 0; row < 64; row++)
      for (int word = 0; word < 16; word++)
        memory[row * 16 + word] = INITVAL[row][word * 20 +: 18];
  end

  // Bit of an 18-bit word that carries bit "index" of a port of 1 to 4
  // bits, skipping the ninth bit of each byte
  function automatic int narrow_bit(input int index);
    return index < 8 ? index : index + 1;
  endfunction

  // Word read and written by one port, in its own width
  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    logic [35:0] value;
    value = '0;
    case (width)
      36: value = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
      18: value[17:0] = memory[address[13:4]];
      9:  value[8:0] = address[3] ? memory[address[13:4]][17:9] : memory[address[13:4]][8:0];
      default:
        for (int i = 0; i < width; i++)
          value[i] = memory[address[13:4]][narrow_bit((32'(address[3:0]) & ~(width - 1)) + i)];
    endcase
    return value;
  endfunction

  // Byte enables are the low address bits of an 18 or 36-bit port
  task automatic write_word(input int width, input logic [13:0] address, input logic [35:0] value);
    case (width)
      36: begin
        if (address[0]) memory[{address[13:5], 1'b0}][8:0]  <= value[8:0];
        if (address[1]) memory[{address[13:5], 1'b0}][17:9] <= value[17:9];
        if (address[2]) memory[{address[13:5], 1'b1}][8:0]  <= value[26:18];
        if (address[3]) memory[{address[13:5], 1'b1}][17:9] <= value[35:27];
      end
      18: begin
        if (address[0]) memory[address[13:4]][8:0]  <= value[8:0];
        if (address[1]) memory[address[13:4]][17:9] <= value[17:9];
      end
      9:
        if (address[3])
          memory[address[13:4]][17:9] <= value[8:0];
        else
          memory[address[13:4]][8:0] <= value[8:0];
      default:
        for (int i = 0; i < width; i++)
          memory[address[13:4]][narrow_bit((32'(address[3:0]) & ~(width - 1)) + i)] <= value[i];
    endcase
  endtask

  // Merged word that a write-through port shows
  function automatic logic [35:0] written_word(input int width, input logic [13:0] address,
                                               input logic [35:0] value);
    logic [35:0] old;
    old = read_word(width, address);
    if (width == 36)
      return {address[3] ? value[35:27] : old[35:27], address[2] ? value[26:18] : old[26:18],
              address[1] ? value[17:9] : old[17:9], address[0] ? value[8:0] : old[8:0]};
    if (width == 18)
      return {18'd0, address[1] ? value[17:9] : old[17:9], address[0] ? value[8:0] : old[8:0]};
    return value;
  endfunction

  // Ports
  logic reset_a, reset_b;

  assign reset_a = RESETMODE == "ASYNC" && RSTA;
  assign reset_b = RESETMODE == "ASYNC" && RSTB;

  always @(posedge clock_a or posedge reset_a) begin
    if (reset_a || RSTA) begin
      data_out_a <= '0;
    end else if (CEA) begin
      if (DATA_WIDTH_A == 36) begin
        if (WEA)
          write_word(36, address_a, wide_in);
      end else begin
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
          data_out_a <= read_word(DATA_WIDTH_A, address_a)[17:0];
        else if (WRITEMODE_A == "WRITETHROUGH")
          data_out_a <= written_word(DATA_WIDTH_A, address_a, {18'd0, data_in_a})[17:0];
        if (WEA)
          write_word(DATA_WIDTH_A, address_a, {18'd0, data_in_a});
      end
    end
  end

  always @(posedge clock_b or posedge reset_b) begin
    if (reset_b || RSTB) begin
      data_out_b <= '0;
      wide_out   <= '0;
    end else if (CEB) begin
      if (DATA_WIDTH_B == 36) begin
        wide_out <= read_word(36, address_b);
      end else begin
        if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
          data_out_b <= read_word(DATA_WIDTH_B, address_b)[17:0];
        else if (WRITEMODE_B == "WRITETHROUGH")
          data_out_b <= written_word(DATA_WIDTH_B, address_b, {18'd0, data_in_b})[17:0];
        if (WEB)
          write_word(DATA_WIDTH_B, address_b, {18'd0, data_in_b});
      end
    end
  end

  always @(posedge clock_b or posedge reset_b) begin
    if (reset_b || RSTB)
      wide_register <= '0;
    else if (OCEB)
      wide_register <= wide_out;
  end
endmodule

// Multiplier without pipeline registers, the only mode that Yosys maps to
module MULT18X18D #(
  parameter string REG_INPUTA_CLK    = "NONE",
  parameter string REG_INPUTB_CLK    = "NONE",
  parameter string REG_INPUTC_CLK    = "NONE",
  parameter string REG_PIPELINE_CLK  = "NONE",
  parameter string REG_OUTPUT_CLK    = "NONE",
  parameter string GSR               = "ENABLED",
  parameter string SOURCEB_MODE      = "B_SHIFT",
  parameter string RESETMODE         = "SYNC"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output logic P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);
  logic [17:0] a, b;
  logic [35:0] product;

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
        || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: pipeline registers are not modelled");

  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign product = 36'($signed({SIGNEDA & a[17], a}) * $signed({SIGNEDB & b[17], b}));
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
endmodule

// Pad of the netlist. Verilator rejects the Yosys model of TRELLIS_IO, which
// compares T with z, so run.sh renames the netlist's pads to this model.
module TRELLIS_IO_SIM #(
  parameter string DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);
  if (DIR != "INPUT") begin : g_driver
    assign B = T ? 1'bz : I;
  end

  assign O = B;
endmodule

// Simulation model of the ECP5 block RAM, for the RTL and the synthesized netlist
`timescale 1ns / 1ps

// DP16KD with ports of 1, 2, 4, 9, 18 or 36 bits, with or without the output
// register, and no chip select decode. The array is 1,024 words of 18 bits.
// A 36-bit port takes two neighbouring words, and ports of 1 to 4 bits use
// only the eight data bits of each 9-bit byte. A port reads the array as it
// was before its clock edge. A read on one port that meets a write of the
// same word on the other port at the same instant returns an undefined
// word, as the block RAM does, and the write goes ahead. Collisions between
// edges of two different clocks are not modelled.
// The string parameters are untyped, because Icarus 13 aborts when it
// compares string-typed parameters of different lengths.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter        REGMODE_A           = "NOREG",
  parameter        REGMODE_B           = "NOREG",
  parameter        RESETMODE           = "SYNC",
  parameter        ASYNC_RESET_RELEASE = "SYNC",
  parameter        CSDECODE_A          = "0b000",
  parameter        CSDECODE_B          = "0b000",
  parameter        WRITEMODE_A         = "NORMAL",
  parameter        WRITEMODE_B         = "NORMAL",
  parameter        CLKAMUX             = "CLKA",
  parameter        CLKBMUX             = "CLKB",
  parameter        GSR                 = "ENABLED",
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
  // Initial value of one row of 16 words
  function automatic logic [319:0] initial_row(input int row);
    case (row)
      0: return INITVAL_00;
      1: return INITVAL_01;
      2: return INITVAL_02;
      3: return INITVAL_03;
      4: return INITVAL_04;
      5: return INITVAL_05;
      6: return INITVAL_06;
      7: return INITVAL_07;
      8: return INITVAL_08;
      9: return INITVAL_09;
      10: return INITVAL_0A;
      11: return INITVAL_0B;
      12: return INITVAL_0C;
      13: return INITVAL_0D;
      14: return INITVAL_0E;
      15: return INITVAL_0F;
      16: return INITVAL_10;
      17: return INITVAL_11;
      18: return INITVAL_12;
      19: return INITVAL_13;
      20: return INITVAL_14;
      21: return INITVAL_15;
      22: return INITVAL_16;
      23: return INITVAL_17;
      24: return INITVAL_18;
      25: return INITVAL_19;
      26: return INITVAL_1A;
      27: return INITVAL_1B;
      28: return INITVAL_1C;
      29: return INITVAL_1D;
      30: return INITVAL_1E;
      31: return INITVAL_1F;
      32: return INITVAL_20;
      33: return INITVAL_21;
      34: return INITVAL_22;
      35: return INITVAL_23;
      36: return INITVAL_24;
      37: return INITVAL_25;
      38: return INITVAL_26;
      39: return INITVAL_27;
      40: return INITVAL_28;
      41: return INITVAL_29;
      42: return INITVAL_2A;
      43: return INITVAL_2B;
      44: return INITVAL_2C;
      45: return INITVAL_2D;
      46: return INITVAL_2E;
      47: return INITVAL_2F;
      48: return INITVAL_30;
      49: return INITVAL_31;
      50: return INITVAL_32;
      51: return INITVAL_33;
      52: return INITVAL_34;
      53: return INITVAL_35;
      54: return INITVAL_36;
      55: return INITVAL_37;
      56: return INITVAL_38;
      57: return INITVAL_39;
      58: return INITVAL_3A;
      59: return INITVAL_3B;
      60: return INITVAL_3C;
      61: return INITVAL_3D;
      62: return INITVAL_3E;
      63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  function automatic bit legal_width(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // Modes are constants, so that Verilator folds the clock inversion away.
  // A port clock computed at run time is a clock of its own with its own
  // trigger, and the 140 line buffer RAMs gave 140 of the top-level
  // testbench's 364 triggers.
  localparam bit INVERT_A            = CLKAMUX == "INV";
  localparam bit INVERT_B            = CLKBMUX == "INV";
  localparam bit ASYNC_RESET         = RESETMODE == "ASYNC";
  localparam bit OUTPUT_REGISTER_A   = REGMODE_A == "OUTREG";
  localparam bit OUTPUT_REGISTER_B   = REGMODE_B == "OUTREG";
  localparam bit READ_BEFORE_WRITE_A = WRITEMODE_A == "READBEFOREWRITE";
  localparam bit READ_BEFORE_WRITE_B = WRITEMODE_B == "READBEFOREWRITE";
  localparam bit WRITE_THROUGH_A     = WRITEMODE_A == "WRITETHROUGH";
  localparam bit WRITE_THROUGH_B     = WRITEMODE_B == "WRITETHROUGH";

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
  assign clock_a   = INVERT_A ? !CLKA : CLKA;
  assign clock_b   = INVERT_B ? !CLKB : CLKB;

  // In 36-bit mode port A writes and port B reads all 36 bits
  logic [35:0] wide_in;
  logic [35:0] wide_out;

  assign wide_in = {data_in_b, data_in_a};

  // Diagnosis of collisions. +ram_collisions lists each one, and
  // +ram_undefined=TEXT keeps the undefined word only in the instances whose
  // path contains TEXT, the others returning the old word. Verilator has two
  // states and reads the undefined word as zeros, so +ram_collision_ones
  // makes it all ones, and a used read that hits a zero word still shows.
  bit report_collisions = 1'b0;
  bit undefined_word    = 1'b1;
  bit undefined_ones    = 1'b0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string part;
    report_collisions = $test$plusargs("ram_collisions");
    undefined_ones    = $test$plusargs("ram_collision_ones");
    if ($value$plusargs("ram_undefined=%s", part))
      undefined_word = contains($sformatf("%m"), part);
  end

  // Output of each port: the read latch, or the output register behind it
  logic [17:0] latch_a, latch_b, register_a, register_b;
  logic [35:0] wide_latch, wide_register;
  logic        collision_a, collision_b;

  assign latch_a    = collision_a && undefined_word ? (undefined_ones ? '1 : 'x) : data_out_a;
  assign latch_b    = collision_b && undefined_word ? (undefined_ones ? '1 : 'x) : data_out_b;
  assign wide_latch = collision_b && undefined_word ? (undefined_ones ? '1 : 'x) : wide_out;

  logic [17:0] port_a_out, port_b_out;

  always @* begin
    if (DATA_WIDTH_B == 36) begin
      port_a_out = OUTPUT_REGISTER_B ? wide_register[17:0] : wide_latch[17:0];
      port_b_out = OUTPUT_REGISTER_B ? wide_register[35:18] : wide_latch[35:18];
    end else begin
      port_a_out = OUTPUT_REGISTER_A ? register_a : latch_a;
      port_b_out = OUTPUT_REGISTER_B ? register_b : latch_b;
    end
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = port_a_out;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = port_b_out;

  // Unmodelled modes stop the simulation rather than give a wrong word
  initial begin
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: register mode %s or %s", REGMODE_A, REGMODE_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decode is not modelled");
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: a 36-bit port pairs only with another");
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
      $fatal(1, "DP16KD %m: width %0d or %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    for (int row = 0; row < 64; row++) begin
      logic [319:0] words;
      words = initial_row(row);
      for (int word = 0; word < 16; word++)
        memory[row * 16 + word] = words[word * 20 +: 18];
    end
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

  assign reset_a = ASYNC_RESET && RSTA;
  assign reset_b = ASYNC_RESET && RSTB;

  // Word of the array that an address touches, a pair of words if either
  // port is 36 bits wide
  function automatic logic [9:0] row(input logic [13:0] address);
    return DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36 ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  // Collisions. Each port keeps the time and word of its last read and
  // write. At an edge that both ports share, the port whose block runs
  // second sees the other's access, so either order of the two blocks finds
  // the collision. The flags are nonblocking, like the latch they qualify,
  // so the output register still takes the previous read's flag.
  realtime     write_time_a = -1.0, write_time_b = -1.0, read_time_a = -2.0, read_time_b = -2.0;
  logic [9:0]  write_row_a = '0, write_row_b = '0, read_row_a = '0, read_row_b = '0;
  int unsigned reads_a = 0, reads_b = 0;
  int unsigned latched_read_a = 0, latched_read_b = 0;
  int unsigned met_read_a = '1, met_read_b = '1;
  bit          met_write_a = 1'b0, met_write_b = 1'b0;

  assign collision_a = met_write_a || met_read_a == latched_read_a;
  assign collision_b = met_write_b || met_read_b == latched_read_b;

  // A write with every byte enable low leaves the word alone, and Yosys
  // decodes the block of a deep memory on the byte enables of a 36-bit port
  function automatic bit writes_bytes(input int width, input logic [13:0] address);
    return width == 36 ? |address[3:0] : width == 18 ? |address[1:0] : 1'b1;
  endfunction

  function automatic bit port_reads(input int width, input bit write,
                                    input bit read_before_write, input bit write_through);
    return width == 36 ? !write : !write || read_before_write || write_through;
  endfunction

  always @(posedge clock_a) begin
    if (RSTA) begin
      latched_read_a <= 0;
      met_write_a    <= 1'b0;
    end else if (CEA) begin
      if (DATA_WIDTH_A != 36 && port_reads(DATA_WIDTH_A, WEA, READ_BEFORE_WRITE_A, WRITE_THROUGH_A)) begin
        reads_a++;
        read_time_a = $realtime;
        read_row_a  = row(address_a);
        latched_read_a <= reads_a;
        met_write_a    <= write_time_b == $realtime && write_row_b == read_row_a;
        if (report_collisions && write_time_b == $realtime && write_row_b == read_row_a)
          $display("DP16KD %m: collision at %0.3f ns, port A reads word %0d as port B writes it",
                   $realtime, read_row_a);
      end
      if (WEA && writes_bytes(DATA_WIDTH_A, address_a)) begin
        write_time_a = $realtime;
        write_row_a  = row(address_a);
        if (read_time_b == $realtime && read_row_b == write_row_a) begin
          met_read_b <= reads_b;
          if (report_collisions)
            $display("DP16KD %m: collision at %0.3f ns, port B reads word %0d as port A writes it",
                     $realtime, read_row_b);
        end
      end
    end
  end

  always @(posedge clock_b) begin
    if (RSTB) begin
      latched_read_b <= 0;
      met_write_b    <= 1'b0;
    end else if (CEB) begin
      if (port_reads(DATA_WIDTH_B, WEB, READ_BEFORE_WRITE_B, WRITE_THROUGH_B)) begin
        reads_b++;
        read_time_b = $realtime;
        read_row_b  = row(address_b);
        latched_read_b <= reads_b;
        met_write_b    <= write_time_a == $realtime && write_row_a == read_row_b;
        if (report_collisions && write_time_a == $realtime && write_row_a == read_row_b)
          $display("DP16KD %m: collision at %0.3f ns, port B reads word %0d as port A writes it",
                   $realtime, read_row_b);
      end
      if (WEB && DATA_WIDTH_B != 36 && writes_bytes(DATA_WIDTH_B, address_b)) begin
        write_time_b = $realtime;
        write_row_b  = row(address_b);
        if (read_time_a == $realtime && read_row_a == write_row_b) begin
          met_read_a <= reads_a;
          if (report_collisions)
            $display("DP16KD %m: collision at %0.3f ns, port A reads word %0d as port B writes it",
                     $realtime, read_row_a);
        end
      end
    end
  end

  always @(posedge clock_a or posedge reset_a) begin
    if (reset_a || RSTA) begin
      data_out_a <= '0;
    end else if (CEA) begin
      if (DATA_WIDTH_A == 36) begin
        if (WEA)
          write_word(36, address_a, wide_in);
      end else begin
        if (!WEA || READ_BEFORE_WRITE_A)
          data_out_a <= 18'(read_word(DATA_WIDTH_A, address_a));
        else if (WRITE_THROUGH_A)
          data_out_a <= 18'(written_word(DATA_WIDTH_A, address_a, {18'd0, data_in_a}));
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
        if (!WEB || READ_BEFORE_WRITE_B)
          data_out_b <= 18'(read_word(DATA_WIDTH_B, address_b));
        else if (WRITE_THROUGH_B)
          data_out_b <= 18'(written_word(DATA_WIDTH_B, address_b, {18'd0, data_in_b}));
        if (WEB)
          write_word(DATA_WIDTH_B, address_b, {18'd0, data_in_b});
      end
    end
  end

  // Output registers, loaded from the latch when OCE is high
  always @(posedge clock_a or posedge reset_a) begin
    if (reset_a || RSTA)
      register_a <= '0;
    else if (OCEA)
      register_a <= latch_a;
  end

  always @(posedge clock_b or posedge reset_b) begin
    if (reset_b || RSTB) begin
      register_b    <= '0;
      wide_register <= '0;
    end else if (OCEB) begin
      register_b    <= latch_b;
      wide_register <= wide_latch;
    end
  end
endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */

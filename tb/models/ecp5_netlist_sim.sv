// Behavioral models of the ECP5 multiplier and pad for the synthesized netlist
`timescale 1ns / 1ps

// Multiplier, with or without its output register
module MULT18X18D #(
  parameter string REG_INPUTA_CLK    = "NONE",
  parameter string REG_INPUTB_CLK    = "NONE",
  parameter string REG_INPUTC_CLK    = "NONE",
  parameter string REG_PIPELINE_CLK  = "NONE",
  parameter string REG_OUTPUT_CLK    = "NONE",
  parameter string REG_OUTPUT_CE     = "CE0",
  parameter string REG_OUTPUT_RST    = "RST0",
  parameter string GSR               = "ENABLED",
  parameter string SOURCEB_MODE      = "B_SHIFT",
  parameter string RESETMODE         = "SYNC",

  // Settings that a hand-made instance lists in full, none of them used here
  parameter string REG_INPUTA_CE     = "CE0",
  parameter string REG_INPUTA_RST    = "RST0",
  parameter string REG_INPUTB_CE     = "CE0",
  parameter string REG_INPUTB_RST    = "RST0",
  parameter string REG_INPUTC_CE     = "CE0",
  parameter string REG_INPUTC_RST    = "RST0",
  parameter string REG_PIPELINE_CE   = "CE0",
  parameter string REG_PIPELINE_RST  = "RST0",
  parameter string CLK0_DIV          = "ENABLED",
  parameter string CLK1_DIV          = "ENABLED",
  parameter string CLK2_DIV          = "ENABLED",
  parameter string CLK3_DIV          = "ENABLED",
  parameter string HIGHSPEED_CLK     = "NONE",
  parameter string CAS_MATCH_REG     = "FALSE",
  parameter string MULT_BYPASS       = "DISABLED"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CLK0, CE0, RST0,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output logic P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);
  logic [17:0] a, b;
  logic [35:0] product, held;

  // Only the output register on CLK0, CE0 and RST0 is modelled
  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
        || REG_PIPELINE_CLK != "NONE" || !(REG_OUTPUT_CLK inside {"NONE", "CLK0"})
        || REG_OUTPUT_CE != "CE0" || REG_OUTPUT_RST != "RST0" || RESETMODE != "SYNC"
        || MULT_BYPASS != "DISABLED" || CAS_MATCH_REG != "FALSE")
      $fatal(1, "MULT18X18D %m: register settings that are not modelled");

  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign product = 36'($signed({SIGNEDA & a[17], a}) * $signed({SIGNEDB & b[17], b}));

  always_ff @(posedge CLK0) begin
    if (RST0)
      held <= '0;
    else if (CE0)
      held <= product;
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0}
    = REG_OUTPUT_CLK == "NONE" ? product : held;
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

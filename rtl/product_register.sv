// Multiplier and product register in one DSP block
//
// The product register is the MULT18X18D's own output register, so the
// multiplier never sits between two routes of one cycle. Both operands reach
// the block's pins within a cycle from anywhere on the die, and the product
// leaves it from a register. A and B are at most 18 bits with the sign bit.
module product_register #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int P_WIDTH = 36,
  parameter bit SIGNED  = 1'b0
) (
  input  logic               clk,
  input  logic               enable,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] product
);

`ifdef SYNTHESIS
  logic [17:0] a_pins, b_pins;
  logic [35:0] p_pins;

  assign a_pins = SIGNED ? 18'($signed(a)) : 18'(a);
  assign b_pins = SIGNED ? 18'($signed(b)) : 18'(b);
  assign product = p_pins[P_WIDTH-1:0];

  MULT18X18D #(
    .REG_OUTPUT_CLK ("CLK0"),
    .REG_OUTPUT_CE  ("CE0"),
    .REG_OUTPUT_RST ("RST0"),
    .GSR            ("DISABLED")
  ) multiplier (
    .A17(a_pins[17]), .A16(a_pins[16]), .A15(a_pins[15]), .A14(a_pins[14]), .A13(a_pins[13]), .A12(a_pins[12]),
    .A11(a_pins[11]), .A10(a_pins[10]), .A9(a_pins[9]), .A8(a_pins[8]), .A7(a_pins[7]), .A6(a_pins[6]),
    .A5(a_pins[5]), .A4(a_pins[4]), .A3(a_pins[3]), .A2(a_pins[2]), .A1(a_pins[1]), .A0(a_pins[0]),
    .B17(b_pins[17]), .B16(b_pins[16]), .B15(b_pins[15]), .B14(b_pins[14]), .B13(b_pins[13]), .B12(b_pins[12]),
    .B11(b_pins[11]), .B10(b_pins[10]), .B9(b_pins[9]), .B8(b_pins[8]), .B7(b_pins[7]), .B6(b_pins[6]),
    .B5(b_pins[5]), .B4(b_pins[4]), .B3(b_pins[3]), .B2(b_pins[2]), .B1(b_pins[1]), .B0(b_pins[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
    .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
    .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(SIGNED), .SIGNEDB(SIGNED), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(enable), .RST0(1'b0),
    .SROA17(), .SROA16(), .SROA15(), .SROA14(), .SROA13(), .SROA12(), .SROA11(), .SROA10(), .SROA9(),
    .SROA8(), .SROA7(), .SROA6(), .SROA5(), .SROA4(), .SROA3(), .SROA2(), .SROA1(), .SROA0(),
    .SROB17(), .SROB16(), .SROB15(), .SROB14(), .SROB13(), .SROB12(), .SROB11(), .SROB10(), .SROB9(),
    .SROB8(), .SROB7(), .SROB6(), .SROB5(), .SROB4(), .SROB3(), .SROB2(), .SROB1(), .SROB0(),
    .ROA17(), .ROA16(), .ROA15(), .ROA14(), .ROA13(), .ROA12(), .ROA11(), .ROA10(), .ROA9(),
    .ROA8(), .ROA7(), .ROA6(), .ROA5(), .ROA4(), .ROA3(), .ROA2(), .ROA1(), .ROA0(),
    .ROB17(), .ROB16(), .ROB15(), .ROB14(), .ROB13(), .ROB12(), .ROB11(), .ROB10(), .ROB9(),
    .ROB8(), .ROB7(), .ROB6(), .ROB5(), .ROB4(), .ROB3(), .ROB2(), .ROB1(), .ROB0(),
    .ROC17(), .ROC16(), .ROC15(), .ROC14(), .ROC13(), .ROC12(), .ROC11(), .ROC10(), .ROC9(),
    .ROC8(), .ROC7(), .ROC6(), .ROC5(), .ROC4(), .ROC3(), .ROC2(), .ROC1(), .ROC0(),
    .P35(p_pins[35]), .P34(p_pins[34]), .P33(p_pins[33]), .P32(p_pins[32]), .P31(p_pins[31]), .P30(p_pins[30]),
    .P29(p_pins[29]), .P28(p_pins[28]), .P27(p_pins[27]), .P26(p_pins[26]), .P25(p_pins[25]), .P24(p_pins[24]),
    .P23(p_pins[23]), .P22(p_pins[22]), .P21(p_pins[21]), .P20(p_pins[20]), .P19(p_pins[19]), .P18(p_pins[18]),
    .P17(p_pins[17]), .P16(p_pins[16]), .P15(p_pins[15]), .P14(p_pins[14]), .P13(p_pins[13]), .P12(p_pins[12]),
    .P11(p_pins[11]), .P10(p_pins[10]), .P9(p_pins[9]), .P8(p_pins[8]), .P7(p_pins[7]), .P6(p_pins[6]),
    .P5(p_pins[5]), .P4(p_pins[4]), .P3(p_pins[3]), .P2(p_pins[2]), .P1(p_pins[1]), .P0(p_pins[0]),
    .SIGNEDP()
  );
`else
  always_ff @(posedge clk) begin
    if (enable) begin
      if (SIGNED)
        product <= P_WIDTH'($signed(36'($signed(a))) * $signed(36'($signed(b))));
      else
        product <= P_WIDTH'(36'(a) * 36'(b));
    end
  end
`endif

endmodule

// Fabric stand-ins for the SDRAM pin cells, for a band buffer placed and routed out of context

// An out-of-context run has no I/O cells, so these keep each pin register
// as a fabric flop on the same clock and the paths into and out of it in
// place. They say nothing about the pins themselves.
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic toggle;

  // Two different inputs make the forwarded clock, which becomes a toggle
  // flop here, so that its clock keeps a path to be timed
  always_ff @(posedge SCLK) begin
    toggle <= !toggle && !RST;
    Q      <= D0 == D1 ? D0 : toggle;
  end
endmodule

module IDDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D,
  output logic Q0,
  output logic Q1
);
  always_ff @(posedge SCLK) begin
    Q0 <= D & !RST;
    Q1 <= D & !RST;
  end
endmodule

// The pad is read only, and the drive joins it in logic so that the output
// registers and their enable stay in the netlist
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
  assign O = T ? B : I;
endmodule

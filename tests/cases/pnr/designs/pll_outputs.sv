// Two outputs of one PLL on one VCO, 90 and 78.75 MHz, with a level through two flops and a bus between them
module pll_outputs (
  input  logic       clk_ref,
  input  logic [3:0] d,
  output logic [3:0] q,
  output logic       flag
);
  logic core_clk;
  logic loop_clk;

  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (18),
    .CLKOP_DIV    (7),
    .CLKOP_CPHASE (6),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (8),
    .CLKOS_CPHASE (7),
    .CLKOS_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) pll (
    .CLKI (clk_ref), .CLKFB (core_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (core_clk), .CLKOS (loop_clk), .CLKOS2 (), .CLKOS3 (), .LOCK (), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  logic [3:0] bus_core;
  logic       level_core;
  logic [1:0] sync_loop;

  always_ff @(posedge core_clk) begin
    bus_core   <= d;
    level_core <= ^d;
  end

  always_ff @(posedge loop_clk) begin
    sync_loop <= {sync_loop[0], level_core};
    q         <= bus_core + {bus_core[0], bus_core[3:1]};
    flag      <= sync_loop[1];
  end
endmodule

// As ref_listed, with a register of loop_clk taken straight into ref_clk and one of ref_clk into loop_clk, neither in the table
module ref_unlisted (
  input  logic       ref_clk,
  input  logic       ft_clk,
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
    .CLKI (ref_clk), .CLKFB (core_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (core_clk), .CLKOS (loop_clk), .CLKOS2 (), .CLKOS3 (), .LOCK (), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // ft_clk reset request, released by two flops of ft_clk
  logic       hold_n;
  logic [1:0] ft_release;

  always_ff @(posedge ref_clk)
    hold_n <= d[0];

  always_ff @(posedge ft_clk or negedge hold_n)
    if (!hold_n)
      ft_release <= '0;
    else
      ft_release <= {ft_release[0], 1'b1};

  // Gray count of ft_clk sampled in ref_clk
  logic [3:0] binary;
  logic [3:0] gray;
  logic [3:0] gray_first;
  logic [3:0] gray_seen;

  always_ff @(posedge ft_clk or negedge ft_release[1])
    if (!ft_release[1]) begin
      binary <= '0;
      gray   <= '0;
    end else begin
      binary <= binary + 1'b1;
      gray   <= (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
    end

  logic loop_seen;

  always_ff @(posedge ref_clk) begin
    {gray_seen, gray_first} <= {gray_first, gray};
    loop_seen               <= q[0];
  end

  // Level into core_clk
  logic [1:0] level_core;

  always_ff @(posedge core_clk) begin
    level_core <= {level_core[0], ^gray_seen ^ loop_seen};
    flag       <= level_core[1];
  end

  always_ff @(posedge loop_clk)
    q <= q + {d[3:1], d[0] ^ gray_seen[0]};
endmodule

// Clocks, domain resets, clock monitors and the core-restarted flag
//
// The four PLLs make the sensor edge clocks, core_clk, loop_clk and the two
// SDRAM clocks. Everything else runs on ref_clk: a power-on counter, the monitors
// that count sclk and ft_clk edges in 1 us windows, the start-up of each
// receiver's edge clock and divider, and one reset request per domain, which
// is asserted at once in the target domain and released through two of its
// flops. A core reset after the core has run sets the core-restarted flag,
// which stays until the host link acknowledges it. The internal oscillator
// watches ref_clk: while ref_clk is lost it holds the reference domain, and
// with it every domain but the bridge, in reset, and on its return the device
// starts as at power-on, with the loss kept in a flag of the oscillator's own.
module clock_reset (
  input  logic       ref_clk,
  input  logic       front_rx_clk,
  input  logic       back_rx_clk,
  input  logic       ft_clk,
  input  logic       front_sclk,
  input  logic       back_sclk,

  // Clocks
  output logic       core_clk,
  output logic       loop_clk,
  output logic       sdram_clk,
  output logic       sdram_clk_shift,
  output logic       front_pll_clk,
  output logic       back_pll_clk,
  output logic       osc_clk,

  // Receiver edge clock start-up
  output logic       front_eclk_stop,
  output logic       front_divider_rst,
  output logic       back_eclk_stop,
  output logic       back_divider_rst,

  // Domain resets
  output logic       power_rst_n,
  output logic       ref_rst_n,
  output logic       core_rst_n,
  output logic       sdram_rst_n,
  output logic       ft_rst_n,
  output logic       front_rst_n,
  output logic       back_rst_n,

  // Status in ref_clk
  output logic       front_fault,
  output logic       back_fault,
  output logic       front_good,
  output logic       back_good,
  output logic       bridge_good,
  output logic [3:0] pll_locked,
  output logic [7:0] front_edges,
  output logic [7:0] back_edges,
  output logic [7:0] bridge_edges,
  output logic       reference_lost,
  output logic       reference_stopped,

  // Core restart handshake with the host link
  output logic       core_restarted,
  input  logic       restart_ack
);

  // Edge counts that mean a good clock in a 1 us window
  localparam int SENSOR_LOW  = 38;
  localparam int SENSOR_HIGH = 42;
  localparam int BRIDGE_LOW  = 95;
  localparam int BRIDGE_HIGH = 105;

  // PLLs
  /* verilator lint_off PINCONNECTEMPTY */
  // Outputs of the PLLs that we do not use are left open
  logic front_feedback;
  logic back_feedback;
  logic core_feedback;
  logic core_lock;
  logic sdram_lock;
  logic front_lock;
  logic back_lock;

  // The sensor edge clock comes from CLKOS one VCO cycle (90 degrees, half a
  // bit) after CLKOP, a fixed sampling phase with no search behind it.
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV     (2),
    .CLKFB_DIV    (7),
    .CLKOP_DIV    (4),
    .CLKOP_CPHASE (3),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (4),
    .CLKOS_CPHASE (4),
    .CLKOS_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) front_pll (
    .CLKI         (front_rx_clk),
    .CLKFB        (front_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (front_feedback),
    .CLKOS        (front_pll_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (front_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV     (2),
    .CLKFB_DIV    (7),
    .CLKOP_DIV    (4),
    .CLKOP_CPHASE (3),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (4),
    .CLKOS_CPHASE (4),
    .CLKOS_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) back_pll (
    .CLKI         (back_rx_clk),
    .CLKFB        (back_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (back_feedback),
    .CLKOS        (back_pll_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (back_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // core_clk and loop_clk share the 630 MHz VCO, so 8 core_clk cycles and 7
  // loop_clk cycles take exactly 88.9 ns and their rising edges meet once in
  // that time. Every path between them still goes through a crossing.
  (* BEL = "X2/Y94/EHXPLL_LL" *)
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
  ) core_pll (
    .CLKI         (ref_clk),
    .CLKFB        (core_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_feedback),
    .CLKOS        (loop_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (core_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign core_clk = core_feedback;

  // The forwarded SDRAM clock leads by 45 degrees: one VCO cycle back (72
  // degrees) and three eighths of one forward
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV     (3),
    .CLKFB_DIV    (16),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (5),
    .CLKOS_CPHASE (3),
    .CLKOS_FPHASE (3),
    .FEEDBK_PATH  ("CLKOP")
  ) sdram_pll (
    .CLKI         (ref_clk),
    .CLKFB        (sdram_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sdram_clk),
    .CLKOS        (sdram_clk_shift),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (sdram_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Reference clock watch. The oscillator (about 9.7 MHz) samples ref_clk
  // divided by 16 and calls it lost after 16 of its own cycles without a
  // change. Its flops start from their configuration values and have no
  // reset, because they must run while every other domain is held.
  OSCG #(.DIV(32)) oscillator (
    .OSC (osc_clk)
  );

  /* verilator lint_off PROCASSINIT */
  logic [3:0] ref_divider    = '0;
  logic [2:0] ref_samples    = '0;
  logic [4:0] ref_quiet      = '0;
  logic       ref_lost       = 1'b0;
  logic       ref_lost_ever  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk)
    ref_divider <= ref_divider + 1'b1;

  always_ff @(posedge osc_clk) begin
    ref_samples <= {ref_samples[1:0], ref_divider[3]};
    if (ref_samples[2] != ref_samples[1])
      ref_quiet <= '0;
    else if (!ref_quiet[4])
      ref_quiet <= ref_quiet + 1'b1;
    ref_lost      <= ref_quiet[4];
    ref_lost_ever <= ref_lost_ever || ref_quiet[4];
  end

  assign reference_lost    = ref_lost_ever;
  assign reference_stopped = ref_lost;

  // A loss clears the power-on count at once, and the count starts again
  // two ref_clk edges after the watch sees the clock return
  logic ref_alive_n;

  sync_reset ref_alive (
    .clk       (ref_clk),
    .request_n (!ref_lost),
    .rst_n     (ref_alive_n)
  );

  // Power-on reset. The count starts from its configuration value, because
  // no pin resets the device. ref_rst_n itself has no initial value, so that
  // a four-state simulation sees it fall at the first edge and clears the
  // flops of clocks that are not running. power_rst_n falls only at
  // configuration, so what it resets lives through a loss of ref_clk.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] power_count = '0;
  logic       power_done  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk or negedge ref_alive_n) begin
    if (!ref_alive_n) begin
      power_count <= '0;
      ref_rst_n   <= 1'b0;
    end else begin
      if (!power_count[4])
        power_count <= power_count + 1'b1;
      ref_rst_n <= power_count[4];
    end
  end

  always_ff @(posedge ref_clk) begin
    power_done  <= power_done || power_count[4];
    power_rst_n <= power_done;
  end

  // PLL locks
  sync_level #(.WIDTH(4)) lock_sync (
    .clk    (ref_clk),
    .rst_n  (ref_rst_n),
    .level  ({back_lock, front_lock, sdram_lock, core_lock}),
    .synced (pll_locked)
  );

  // Clock monitors
  logic front_window;
  logic back_window;
  logic bridge_window;

  sync_edge_count front_count (
    .monitored_clk (front_sclk),
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .count         (front_edges),
    .window_done   (front_window)
  );

  sync_edge_count back_count (
    .monitored_clk (back_sclk),
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .count         (back_edges),
    .window_done   (back_window)
  );

  sync_edge_count bridge_count (
    .monitored_clk (ft_clk),
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .count         (bridge_edges),
    .window_done   (bridge_window)
  );

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      front_good  <= 1'b0;
      back_good   <= 1'b0;
      bridge_good <= 1'b0;
    end else begin
      if (front_window)
        front_good <= front_edges >= 8'(SENSOR_LOW) && front_edges <= 8'(SENSOR_HIGH);
      if (back_window)
        back_good <= back_edges >= 8'(SENSOR_LOW) && back_edges <= 8'(SENSOR_HIGH);
      if (bridge_window)
        bridge_good <= bridge_edges >= 8'(BRIDGE_LOW) && bridge_edges <= 8'(BRIDGE_HIGH);
    end
  end

  // Receiver edge clock start-up: once the PLL is locked, stop the edge
  // clock, release the divider and the gearboxes, then start the edge clock
  // again, so that sclk starts in step on every lane.
  logic [3:0] front_step;
  logic [3:0] back_step;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      front_step        <= '0;
      back_step         <= '0;
      front_eclk_stop   <= 1'b0;
      front_divider_rst <= 1'b1;
      back_eclk_stop    <= 1'b0;
      back_divider_rst  <= 1'b1;
    end else begin
      front_step        <= !pll_locked[2] ? 4'd0 : front_step + 4'(front_step != 4'd15);
      back_step         <= !pll_locked[3] ? 4'd0 : back_step + 4'(back_step != 4'd15);
      front_eclk_stop   <= front_step >= 4'd2 && front_step < 4'd10;
      front_divider_rst <= front_step < 4'd6;
      back_eclk_stop    <= back_step >= 4'd2 && back_step < 4'd10;
      back_divider_rst  <= back_step < 4'd6;
    end
  end

  // Domain reset requests. A sensor's reset follows its fault one cycle
  // later, so the core sees the fault first and names it.
  logic core_hold_n;
  logic sdram_hold_n;
  logic ft_hold_n;
  logic front_hold_n;
  logic back_hold_n;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      front_fault  <= 1'b1;
      back_fault   <= 1'b1;
      core_hold_n  <= 1'b0;
      sdram_hold_n <= 1'b0;
      front_hold_n <= 1'b0;
      back_hold_n  <= 1'b0;
    end else begin
      front_fault  <= !front_good || !pll_locked[2];
      back_fault   <= !back_good || !pll_locked[3];
      core_hold_n  <= pll_locked[0];
      sdram_hold_n <= pll_locked[1];
      front_hold_n <= !front_fault;
      back_hold_n  <= !back_fault;
    end
  end

  // The bridge hold is reset only at configuration and keeps its value while
  // ref_clk is lost, so the link can still tell the host. After a reference
  // reset the first window starts late and counts short, so it is skipped.
  logic bridge_counted;

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n)
      bridge_counted <= 1'b0;
    else if (bridge_window)
      bridge_counted <= 1'b1;
  end

  always_ff @(posedge ref_clk or negedge power_rst_n) begin
    if (!power_rst_n)
      ft_hold_n <= 1'b0;
    else if (bridge_window && bridge_counted)
      ft_hold_n <= bridge_edges >= 8'(BRIDGE_LOW) && bridge_edges <= 8'(BRIDGE_HIGH);
  end

  sync_reset core_reset (
    .clk       (core_clk),
    .request_n (core_hold_n),
    .rst_n     (core_rst_n)
  );

  // Each band buffer releases the SDRAM reset through its own two flops in
  // sdram_clk, beside its controller, so no SDRAM reset net crosses the die
  // in sdram_clk
  assign sdram_rst_n = sdram_hold_n;

  sync_reset ft_reset (
    .clk       (ft_clk),
    .request_n (ft_hold_n),
    .rst_n     (ft_rst_n)
  );

  sync_reset front_reset (
    .clk       (front_sclk),
    .request_n (front_hold_n),
    .rst_n     (front_rst_n)
  );

  sync_reset back_reset (
    .clk       (back_sclk),
    .request_n (back_hold_n),
    .rst_n     (back_rst_n)
  );

  // Core-restarted flag. A core reset that comes while the host link still
  // holds its acknowledge is kept pending, so it is not cleared unseen. The
  // flag lives through a loss of ref_clk, which then counts as a core reset
  // because the lock synchronizer starts again from unlocked.
  logic ack_seen;
  logic core_ran;
  logic restart_pending;

  sync_level ack_sync (
    .clk    (ref_clk),
    .rst_n  (ref_rst_n),
    .level  (restart_ack),
    .synced (ack_seen)
  );

  always_ff @(posedge ref_clk or negedge power_rst_n) begin
    if (!power_rst_n) begin
      core_ran        <= 1'b0;
      core_restarted  <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      core_ran <= core_ran || pll_locked[0];
      if (!pll_locked[0] && core_ran) begin
        if (ack_seen)
          restart_pending <= 1'b1;
        else
          core_restarted <= 1'b1;
      end else if (ack_seen) begin
        core_restarted <= 1'b0;
      end else if (restart_pending) begin
        core_restarted  <= 1'b1;
        restart_pending <= 1'b0;
      end
    end
  end

endmodule

# Fourth place and route of the grade 7 design

`flow/pnr.sh` at speed 7 and at speed 8 on seeds 1 to 4, all eight side by
side at a raised priority, from a synthesis of commit 8870c15 (42,719 LUT4,
5,324 CCU2C, 40,667 flip-flops, 188 DP16KD, 82 MULT18X18D). Other work kept
the machine's load between 17 and 27 on 15 cores.

## What changed since the third attempt

Every seed of the third attempt (runs/pnr-grade7-third) ended in the band's
color writer, from the color beat through the push decision to the staging
FIFOs' write enables and data. Seed 2 of the second attempt ended in the
window sequencer's next column, the read address of a line buffer 5.2 ns
away.

- The band registers each color beat as it enters, so the route from the
  color unit ends at a flop, and the color writer writes its staging FIFOs a
  cycle after the push decision. The room check counts the write in flight,
  so a line stops at the same occupancy as before.
- The window sequencer registers its compares of the column (line end,
  period end, lag end) with the column, so the next column is one
  multiplexer behind the step and clear decisions. A simulation check holds
  the registered compares to the column on every cycle.

The pixel and band unit testbenches pass on the change.

## Figures

MHz after routing, from tools/pnr_report.py:

| Clock | Target | g7 seed1 | g7 seed2 | g7 seed3 | g7 seed4 | g8 seed1 | g8 seed2 |
|---|---|---|---|---|---|---|---|
| core_clk | 90.0 | 83.3 | 84.8 | 87.0 | 90.0 | 93.6 | 99.5 |
| loop_clk | 78.75 | 96.8 | 98.3 | 95.6 | 93.2 | 111.2 | 107.9 |
| sdram_clk | 133.33 | 141.3 | 140.8 | 136.7 | 141.5 | 163.1 | 157.6 |
| ft_clk | 100.0 | 127.0 | 118.8 | 120.3 | 124.7 | 139.1 | 150.9 |
| worst hold slack (ns) | 0 | 0.015 | 0.015 | -0.063 | 0.015 | 0.042 | 0.042 |

At grade 7 only seed 4 meets every clock and hold, with core_clk at 90.04
MHz. At grade 8 the committed seed 1 and seed 2 meet every clock, the hold
check and every crossing endpoint, so the grade 8 rule is met on this
netlist. Grade 8 seeds 3 and 4 were stopped while still routing, when the
next netlist was ready, and have no figures.

## What limits core_clk now

The color writer is gone from the worst paths. The band's two other writers
take its place, with the same shape:

```
g7 seed 1: window.stroke_9 (32,71) -> band.window_pixel (35,47) -> (26,14), the plane
           chunk push and the plane chunk FIFO's enable, 12.01 ns, 10.09 ns routing
g7 seed 2: band.beat_same (6,42) -> chunk_out -> code_take -> code_stage write pointer
           -> code_stage.memory WRE, 11.79 ns, 9.40 ns routing
g7 seed 3: the plane writer again, 11.49 ns, 9.56 ns routing
g7 seed 4: color.g_horizontal[0].middle.multiplier.P5 (44,34) -> 5.32 ns -> (29,85),
           the horizontal sum's carry chain into filtered_10, 11.11 ns
```

The window stream reaches the band from the window engine's output logic 30
to 60 rows away, and the plane and code writers still write their staging
FIFOs in the cycle of the decision. On seed 4 a descreen multiplier was
placed 50 rows from its adder.

## Hold

Seed 3 misses the flow's hold check by 63 ps at two block RAM data inputs,
each driven straight from a flop of the same clock with 0.465 ns of arrival
(`band.read_fifo.memory.0.0.DIB9` on sdram_clk, `layer.plane_ram.0.0.DIB3`
on core_clk). The check assumes 0.30 ns of global clock skew (README, known
issue 4), and the other seeds keep at least 15 ps.

## Not run

The golden image (unchanged by these commits), grade 8 seeds 3 and 4, and
the top-level CI list on 8870c15 beyond the unit testbenches before the run
started.

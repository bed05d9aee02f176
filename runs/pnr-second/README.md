# Second place and route of the whole design, grade 8

Commit faf4c58, which adds to the first run's design a local release of the
SDRAM reset in each band buffer and a registered issue decision in the layer
builder. It was synthesized with `flow/synth.tcl` (39,114 LUT4, 4,846 CCU2C,
178 DP16KD, 82 MULT18X18D, 37,871 flip-flops) and placed and routed with
`PLACER=heap flow/pnr.sh` on seeds 1 to 4 side by side. Each seed took about
47 minutes on a loaded machine: 10 to 13 minutes of HeAP, 14 to 15 of
annealing and 20 to 24 of routing.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | First run, best |
|---|---|---|---|---|---|---|
| core_clk | 90 | 75.8 | 76.3 | 76.1 | 83.8 | 75.7 |
| sdram_clk | 133.33 | 135.3 | 116.9 | 124.7 | 108.6 | 104.7 |
| ft_clk | 100 | 123.7 | 111.8 | 128.0 | 116.3 | 119.0 |
| front_sclk | 40 | 140.2 | 133.2 | 127.6 | 106.6 | 161.6 |
| back_sclk | 40 | 133.6 | 148.7 | 113.9 | 142.5 | 151.7 |
| ref_clk | 25 | 120.4 | 118.9 | 118.0 | 103.7 | 115.0 |

No seed meets every clock. sdram_clk passes on seed 1 only.

## Causes

Yosys merged equal flip-flops of the two sides, because the design is
flattened before `opt_merge` and both SDRAM controllers run the same
initialization from the same reset. The front controller's `pin_cke` drives
the back controller's logic as well, so the worst sdram_clk path of every
seed crosses the die:

```
clk-to-q  0.40  0.40 Source g_sides.front.band.controller.pin_cke_TRELLIS_FF_Q.Q
routing   7.09  7.48 Net g_sides.back.band.pin_cke (20,9) -> (120,73)
logic     0.18  7.66 Source g_sides.back.band.write_fifo.fetch_LUT4_Z_D_LUT4_Z_1.F
routing   0.79  8.95 Net g_sides.back.band.write_fifo.fetch (120,73) -> (120,82)
setup     0.26  9.21 Source g_sides.back.band.write_fifo.memory.0.0.CEB
```

A scan of the netlist for nets that one side drives into the other finds
`pin_cke`, `pin_cs_n` and two LUTs of the band's SDRAM reset pipe, besides
the register decoders, which both sides share by design.

The core_clk limit is the front layer builder on every seed: a path from the
intake skid register through the plane RAM address, the keep FIFO, the issue
decision and the record write enable into the clock enable of `job_in`, ten
LUT levels with 2.6 to 3.4 ns of routing on its first net alone, because the
skid register sits at the top of the die and the rest near the middle.

The DQ output enable of each SDRAM is one fabric flip-flop that drives all
32 tristate buffers. On the front side the net runs 4.6 to 5.0 ns along the
top edge, from the command group in bank 0 to the byte lanes in bank 1.

## Next

1. Keep the per-side SDRAM pin registers and reset pipes apart in synthesis,
   and stop using the CKE pin register as controller state.
2. Shorten the layer builder's intake decision, timed alone out of context.
3. Give each DQ byte lane its own output enable register.
4. Try region constraints that keep each side in its own half of the die.

## Region constraints, tried and dropped

`flow/floorplan.py` constrains each side's color unit, window engine,
component engine, band buffer and layer builder to its own half of the die
(front upper, back lower) before placement. A first version that also
constrained the register blocks failed to place: the legalizer found no
site for `g_sides.back.rx_regs.hit_LUT4_Z`, a decoder LUT that both sides
share. Without the register blocks, heap seed 1 on the same netlist placed
in 28 minutes of HeAP (against 10) and routed at 68.1 MHz on core_clk and
105.3 MHz on sdram_clk, against 75.8 and 135.3 without regions. Its worst
core_clk path ran from a register decoder near the back sensor through the
back layer builder's output into the host link's side writer at the lower
left. The flow does not use the regions.

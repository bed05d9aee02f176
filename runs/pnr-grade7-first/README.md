# First place and route of the grade 7 design

`flow/pnr.sh` at speed 7 on seeds 1 to 4 side by side, from a synthesis of
commit 56592d6 (the RTL of the head when this record was written): the
component engine on `loop_clk` with bounded finds, the pipelined ticket
lookups, the paced flush and every unit's grade 7 cuts. Synthesis gives
42,923 LUT4, 41,562 flip-flops, 184 DP16KD and 82 MULT18X18D. A clean-clone
CI run, a second worker's long simulations and two grade 8 seeds of the same
netlist shared the machine, with a load of 10 to 20 on 15 cores.

## Whole design, grade 7

MHz after routing, from each seed's nextpnr log:

| Clock | Target | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 85.4 FAIL | 83.8 FAIL | 86.3 FAIL | 83.4 FAIL |
| loop_clk | 78.75 | 100.9 | 96.2 | 93.4 | 93.8 |
| sdram_clk | 133.33 | 139.4 | 140.3 | 136.7 | 141.2 |
| ft_clk | 100.0 | 115.3 | 124.8 | 127.2 | 113.6 |
| front_sclk, back_sclk | 40.0 | 90.6, 137.6 | 131.0, 121.6 | 129.9, 113.2 | 115.7, 109.7 |
| ref_clk | 25.0 | 100.6 | 103.0 | 98.9 | 103.9 |

Every clock but core_clk meets its target on all four seeds. An
earlier trial of a partial merge (the engine on loop_clk, the pixel and band
cuts, without the layer builder's register stage) gave core_clk 84.8 and
79.1 MHz on two seeds, limited by the layer builder's background path from
`s3_odd` through a multiplier into `bg_write_data` (11.8 and 12.6 ns, eight
nanoseconds of it routing). The layer builder's register stage removed that
path from the top of the list.

## What limits core_clk

On all four seeds the worst path is a multiplier whose site nextpnr put far from
both its operand register and its product's sink, with no register at
either end:

```
seed 1: factor[1] (39,85) -> (49,34), 4.04 ns, and the product
        (49,34) -> (39,80), 3.71 ns; 11.71 ns in all
seed 2: 0.46 clk-to-q  g_sides.front.window.factor
        4.17 routing   factor[3] (31,85) -> (49,34)
        3.50 logic     g_sides.front.window.start_tap_MULT18X18D ... P7
        11.93 ns in all, 3.96 ns logic, 7.97 ns routing
seed 3: the same path as seed 2, factor[3] (38,85) -> (35,34), 3.86 ns,
        and the product (35,34) -> (33,78), 3.77 ns; 11.59 ns in all
seed 4: 0.46 clk-to-q  g_sides.front.color.matrix
        4.08 routing   matrix[65] (14,52) -> (31,10)
        3.50 logic     g_sides.front.color.product_2 MULT18X18D ... P4
        12.00 ns in all, 3.96 ns logic, 8.04 ns routing
```

The window engine's `start_sum` multiplier and the color matrix multipliers
take their coefficient operand (`factor`, `matrix`) from registers that hold
a page's settings, and the unregistered multiplier spends 3.5 ns of its own.
Out of context both units passed 120 MHz (runs/ooc-grade7-pixel), where the
multiplier sites lie close to the unit. In the whole device the DSP columns
are shared with the other units and the route in alone takes about 4 ns.
The fix we would make next is a copy of each page-constant operand in a
register of its own beside its multiplier, loaded a cycle after the page's
settings, which needs an argument or an assertion that no pixel uses the
multiplier in the cycle after a page start loads new settings. It was not
made or run.

The worst `loop_clk` path on seed 2 is the engine's write-out total into the
hold (10.4 ns, 8.3 ns routing), with 27% to spare.

## Hold, crossings and pad enables

From pnr.sh's summary:

```
| worst hold slack (ns), tools/pnr_hold.py | 0 | 0.015 | 0.015 | -0.063 | 0.015 |
crossings: FAIL seed1: endpoint g_sides.front.engine.tickets.walk_pool_..._TRELLIS_FF_Q.DI,
  reached from several clocks, takes 8.76 ns, over the smallest bound into core_clk of 7.50 ns
crossings: FAIL seed4: endpoint g_sides.back.receiver.pixel_fifo.read_sync_rst_TRELLIS_FF_Q.LSR,
  reached from several clocks, takes 8.35 ns, over the smallest bound into core_clk of 7.50 ns
| core_clk | loop_clk | 26 to 41 | 11.11 | 5.50 | 5.29 | 5.93 | 5.63 |
pad_enables: 4 of 4 routed designs pass
Seeds meeting every clock and hold: none
pnr: NOT met
```

Seed 3 misses the hold check by 63 ps. tools/pnr_hold.py names the input:

```
hold: FAIL -0.063 ns g_sides.back.band.read_fifo.memory.0.0.DIB1 on $glbnet$sdram_clk,
  net g_sides.back.band.ctrl_read_data[19], launch $glbnet$sdram_clk: least arrival 0.465 ns
```

The SDRAM controller's read data register was placed beside the read FIFO's
block RAM, and the RAM's data input needs 0.228 ns of hold at grade 7, so
with the assumed 0.30 ns of global skew the 0.465 ns arrival is 63 ps short.
The other three seeds meet the hold check, each with its worst slack of
0.015 ns elsewhere, so this input's arrival depends on where the placer puts
the register, and the check has to catch it seed by seed. Every path
between ``loop_clk`` and ``core_clk`` is within its 11.11 ns bound (5.29 to
5.93 ns at worst). The crossing check fails on all four seeds at endpoints
that more than one clock reaches, where it holds the path to the smallest
bound into core_clk (7.50 ns, the SDRAM rows). On seeds 1 to 3 that is the
page-end walk's pool register of the front engine's ticket pools, which
takes the held data of the walk toggle from ``loop_clk`` through LUTs that
also carry core_clk logic (8.34 to 8.76 ns). Its data is held until the
toggle is answered, so its own row bound is 11.11 ns. The check cannot tell
the sources apart, so the fix is to capture the held data in a register
with no logic in front of it. On seed 4 it is the back receiver's pixel FIFO
reset synchronizer (8.35 ns), which the grade 8 runs kept under 7.5 ns.

## Not run

The golden image was not routed at grade 7, and seeds 3 and 4 of the
netlist were not routed at grade 8.

## The same netlist at grade 8

Seeds 1 and 2 at speed 8, side by side with the grade 7 runs:

| Clock | Target | seed1 | seed2 |
|---|---|---|---|
| core_clk | 90.0 | 96.8 | 95.8 |
| loop_clk | 78.75 | 107.8 | 108.0 |
| sdram_clk | 133.33 | 158.4 | 163.9 |
| ft_clk | 100.0 | 141.7 | 145.6 |
| worst hold slack (ns) | 0 | 0.042 | 0.027 |

Both seeds meet every clock and the hold check, but the crossing check fails
on the same kind of endpoint as at grade 7: the back pixel FIFO's reset
synchronizer on seed 1 (7.91 ns) and the front walk pool register on seed 2
(8.03 ns), each against the 7.50 ns bound that the check takes for an
endpoint reached from several clocks. So the grade 8 release rule is not met
by this netlist either.

## The crossing check re-read with traced launch clocks

tools/pnr_crossings.py now traces each register input that several clocks
reach back through the routed netlist to the clocks that launch into it, and
holds it to their rows' bounds. Run again on the reports and routed netlists
of this record (`python3 tools/pnr_report.py --speed 7` on the four grade 7
seeds, `--speed 8` on the two grade 8 seeds), every one of the 370 such
inputs of each seed is within its bound. The largest, in ns, with the bound
of 11.11 ns that their rows give:

| Launch clocks | Capture | g7 s1 | g7 s2 | g7 s3 | g7 s4 | g8 s1 | g8 s2 |
|---|---|---|---|---|---|---|---|
| core_clk, loop_clk | core_clk | 8.76 | 8.50 | 8.34 | 7.79 | 7.03 | 8.03 |
| back_sclk, core_clk | core_clk | 8.08 | 7.63 | 8.04 | 8.35 | 7.91 | 7.28 |

With it, the grade 8 seeds 1 and 2 meet the release rule. The grade 7 seeds
still miss core_clk, and seed 3 hold.

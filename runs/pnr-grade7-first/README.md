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
| core_clk | 90.0 | SEED1_CORE | 83.8 FAIL | 86.3 FAIL | 83.4 FAIL |
| loop_clk | 78.75 | SEED1_LOOP | 96.2 | 93.4 | 93.8 |
| sdram_clk | 133.33 | SEED1_SDRAM | 140.3 | 136.7 | 141.2 |
| ft_clk | 100.0 | SEED1_FT | 124.8 | 127.2 | 113.6 |
| front_sclk, back_sclk | 40.0 | SEED1_SENSOR | 131.0, 121.6 | 129.9, 113.2 | 115.7, 109.7 |
| ref_clk | 25.0 | SEED1_REF | 103.0 | 98.9 | 103.9 |

Every clock but core_clk meets its target on the seeds that routed. An
earlier trial of a partial merge (the engine on loop_clk, the pixel and band
cuts, without the layer builder's register stage) gave core_clk 84.8 and
79.1 MHz on two seeds, limited by the layer builder's background path from
`s3_odd` through a multiplier into `bg_write_data` (11.8 and 12.6 ns, eight
nanoseconds of it routing). The layer builder's register stage removed that
path from the top of the list.

## What limits core_clk

On all three seeds the worst path is a multiplier whose site nextpnr put far from
both its operand register and its product's sink, with no register at
either end:

```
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

## Not run or not read

The hold check, the crossing check and the pad enable check of pnr.sh read
all four seeds, and their summary is SUMMARY_STATE. The golden image was not
routed at grade 7. Seeds 1 and 2 of the same netlist at grade 8 are in
GRADE8_STATE.

# Ninth place and route

`make pnr` and `make pnr-golden` on a clean clone of commit ddb6138, the
design after release 1.0. Against the release commit cff7fb6 it adds three
function fixes: the bridge domain keeps running while ref_clk is lost
(a8e771d), a soft reset gives error 9 to every started page of the side
(439c91f), and the ticket return engine shortens the chains of joined tickets
that it walks (259b36c). Synthesis gives 41,497 LUT4, 5,209 CCU2C, 184 DP16KD,
82 MULT18X18D and 40,486 flip-flops, against 41,299 LUT4 and 40,380
flip-flops at cff7fb6. A clean-clone CI run shared the machine for the first
22 minutes.

## Whole design

```
| Clock | Target | seed1 | seed2 | seed3 | seed4 |
| core_clk | 90.0 | 95.6 PASS | 96.2 PASS | 94.7 PASS | 97.0 PASS |
| sdram_clk | 133.33 | 159.8 PASS | 151.3 PASS | 167.8 PASS | 162.5 PASS |
| ft_clk | 100.0 | 137.9 PASS | 126.9 PASS | 137.1 PASS | 135.0 PASS |
| ref_clk | 25.0 | 115.6 PASS | 114.0 PASS | 110.0 PASS | 112.8 PASS |
| front_sclk | 40.0 | 138.3 PASS | 151.3 PASS | 162.5 PASS | 146.1 PASS |
| back_sclk | 40.0 | 117.3 PASS | 112.1 PASS | 126.5 PASS | 111.0 PASS |
| worst hold slack (ns), tools/pnr_hold.py | 0 | 0.042 | 0.042 | 0.042 | 0.042 |
Seeds meeting every clock and hold: seed1, seed2, seed3, seed4
Crossings of the committed seed: within their bounds
pnr: met on the committed seed and another
pad_enables: 4 of 4 routed designs pass
```

The crossing check now also holds each path to one period of its launching
clock (c37433c), and every seed passes it. The new crossing of the lost
reference level into ft_clk (row 25) takes at most 0.91 to 0.94 ns on the
four seeds against 10 ns.

The committed seed's core_clk limit moved from the front layer builder to
the back component engine: the run FIFO's head tag, through the ticket
pools' walk selection and the scanner's line-end test, to the FIFO's read
enable, eight LUT levels across about 20 columns. The other seeds are
limited in the front color unit (its line buffer read and filter stages).

```
Info:   clk-to-q  0.40  0.40 Source g_sides.back.engine.run_fifo.head_tag_TRELLIS_FF_Q.Q
Info:    routing  1.47  2.84 Net g_sides.back.engine.tickets.walk_pool_LUT4_B_Z_TRELLIS_FF_DI_Q[1] (99,35) -> (87,44)
Info:                          Sink g_sides.back.engine.run_fifo.storage.memory.0.1.CEB
```

| Seed | core_clk at cff7fb6 (MHz) | core_clk at ddb6138 (MHz) |
|---|---|---|
| 1 | 95.8 | 95.6 |
| 2 | 93.9 | 96.2 |
| 3 | 95.0 | 94.7 |
| 4 | 96.1 | 97.0 |

Bus enables to their pads: at most 4.58 ns against 6.87 for the DQ lanes and
2.02 ns against 9.37 for the bridge, four of four seeds.

## Golden build

Four of four seeds meet every clock and the hold check: core_clk 197.1,
214.0, 190.8 and 200.0 MHz, ft_clk 155.7 to 162.9 MHz, worst hold slack
0.042, 0.042, 0.042 and 0.027 ns, crossings within bounds.

## Not run on this commit

The release items other than place and route: the protocol models, quality,
the long top-level tests, coverage, the netlist smoke test and the flash
image. CI passed on a clean clone of ddb6138 in 1,322 s.

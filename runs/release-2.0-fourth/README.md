# Fourth release 2.0 run

`make release` (tools/release.sh) from a clean clone of commit 5ae855b, with
the Python packages of tools/requirements.txt in a fresh environment and
`RELEASE_SKIP="full-length top-long"`, started at 16:19. The netlist is the
third run's (91e610f) with one change: tools/hold_delay.py, now a step of
synthesis, puts a LUT4 buffer after every flop that drives a block RAM input
whose hold the shortest route cannot meet. The RTL, the testbench and the
model are those of 91e610f, so the full-length run and the long list were
left out and their figures stand from runs/release-2.0-third. The summary
below is build/release/summary.md of that checkout, with the cause of each
failure read from its log.

| Item | Result | Minutes | Notes |
|---|---|---|---|
| synth | pass: 42,848 LUT4 (106 of them delays), 5,354 CCU2C, 188 DP16KD, 82 MULT18X18D, 41,972 flip-flops; sync_check: 402 first synchronizer flops, none driving more than its second flop | 8 | |
| pnr7 | FAILED: seed 1 misses sdram_clk (126.2 MHz against 133.33); seeds 2 to 4 meet every clock; hold met on four of four seeds; crossings of the committed seed within bounds, pad enables 4 of 4 | 74 | see below |
| pnr8 | pass: four of four seeds meet every clock and the hold check, crossings of the committed seed within bounds, pad enables 4 of 4, seed 1 packed | 101 | |
| synth-golden, pnr-golden7, pnr-golden8 | pass: four of four seeds meet every clock and hold at each grade, the same figures as the third run (the golden netlist has no hold delays) | 0, 7, 8 | |
| flash | pass: update image at 0, golden image at 0x800000, jump page at 0xFFFF00, checked | 0 | the update image is packed from grade 7 seed 1, which misses sdram_clk |
| netlist-smoke, netlist-smoke-ones | pass: the model's packets on a 4-line page a side, block RAM collisions read as zeros and as ones, on the netlist with the delays | 26, 9 | |
| model | pass: 17 of 17, both Murphi models and their planted faults | 12 | |
| quality | FAILED: photo bar missed on heldout4, 0.823% against 0.5% | 0 | known issue 34, the model is unchanged |
| top-long, full-length | skipped (RELEASE_SKIP) | | RTL unchanged since runs/release-2.0-third |
| test | pass: 22 of 22 stages | 35 | |
| coverage | pass: 96.4% of rtl/ lines (bar 90%) | 33 | |

## Grade 7

MHz after routing, from tools/pnr_report.py, with the third run's committed
seed for comparison:

| Clock | Target | seed1 | seed2 | seed3 | seed4 | third run, seed1 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 98.0 | 95.0 | 93.0 | 95.9 | 98.7 |
| loop_clk | 78.75 | 95.9 | 89.4 | 88.1 | 94.2 | 96.4 |
| sdram_clk | 133.33 | 126.2 FAIL | 138.6 | 140.6 | 136.9 | 139.2 |
| ft_clk | 100.0 | 118.5 | 112.9 | 110.1 | 129.1 | 116.2 |
| ref_clk | 25.0 | 97.3 | 100.1 | 100.8 | 96.4 | 102.7 |
| front_sclk, back_sclk | 40.0 | 129.6, 107.1 | 125.8, 122.4 | 121.4, 125.0 | 118.8, 129.7 | 114.1, 127.5 |
| worst hold slack (ns) | 0 | 0.015 | 0.015 | 0.015 | 0.015 | -0.063 FAIL |
| least arrival at a DP16KD DIB input (ns) | 0.528 | 1.562 | 1.597 | 1.719 | 1.697 | 0.465 |

```
Seeds meeting every clock and hold: seed2, seed3, seed4
Crossings of the committed seed: within their bounds
pnr: NOT met
ERROR: Max frequency for clock '$glbnet$sdram_clk': 126.25 MHz (FAIL at 133.33 MHz)
Info: 1.95 ns logic, 5.97 ns routing
pad_enables: 4 of 4 routed designs pass
```

The hold mend works as intended. Every port B data input of the four seeds
now arrives at least 1.562 ns after the clock against the 0.528 ns that
its 0.228 ns hold and the 0.30 ns skew need, and the worst hold slack of
every seed is the bridge's ft_txe_n input register (0.015 ns), as on seeds
2 to 4 of the third run. The worst endpoint on core_clk is now a port A
input at 0.072 ns.

The committed seed misses sdram_clk instead. Its worst path is in the front
SDRAM controller at the top left corner of the die: from a flop of the
slow-command decision through seven LUT and mux stages to another of its
flops, 7.92 ns of which 5.97 ns is routing. Yosys names the path's nets
after decide_bank, prepare_row_next and refresh_due, and the flops at both
ends come from the controller's state process; the RTL signals behind them
were not traced further. The third run's committed seed
was limited by the same decision logic on the back side at 7.18 ns (139.2
MHz), so the controller has about 4% of margin at grade 7, and the 106
delay cells, none of them on this path, were enough to move it by 10%.
Because nextpnr failed the seed, flow/pnr.sh did not pack its bitstream. No
second layout was made in this session: a change to the controller would
need its own tests and another run of both grades.

placement-grade7-seed1.png is the committed seed, drawn by
tools/placement_png.py. The sides, engines and host link sit where they did
in the third run.

## Grade 8

| Clock | Target | seed1 | seed2 | seed3 | seed4 | third run, seed1 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 104.0 | 115.8 | 113.7 | 107.0 | 107.4 |
| loop_clk | 78.75 | 102.8 | 101.4 | 104.4 | 105.8 | 107.8 |
| sdram_clk | 133.33 | 159.6 | 169.9 | 158.6 | 170.6 | 156.9 |
| ft_clk | 100.0 | 152.5 | 140.0 | 135.7 | 149.5 | 151.3 |
| worst hold slack (ns) | 0 | 0.042 | 0.027 | 0.027 | 0.042 | 0.042 |
| least arrival at a DP16KD DIB input (ns) | 0.497 | 1.366 | 1.505 | 1.278 | 1.357 | 1.033 |

```
Seeds meeting every clock and hold: seed1, seed2, seed3, seed4
pnr: met on the committed seed and another
pnr.sh: seed 1 packed
pad_enables: 4 of 4 routed designs pass
```

Seed 2 finished routing last, about 15 minutes after the others. The golden image routes as in
the third run at both grades, since its netlist has no delays.

## Not run or not checked

The full-length run and the long top-level list were skipped, as said
above, so the release summary lists them as skipped and `make release`
failed on them as well as on pnr7 and quality. The netlist's delay cells were checked in the netlist smoke test and
by the hold figures above, not by a separate equivalence check against the
netlist before them.

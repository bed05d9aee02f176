# Fifth release 2.0 run

`make release` (tools/release.sh) from a clean clone of commit c77fbcb,
with the Python packages of tools/requirements.txt in a fresh environment
and nothing skipped, started at 22:57. CI's own run of the same commit on
another clean clone ran beside it for its first 25 minutes, and CI of the
record commit caea55b for 18 minutes near its end. c77fbcb maps
the SDRAM controller apart from the rest of the design (flow/synth_map.tcl)
and registers a third flag of each timing rule's wait in the controller,
to mend the fourth run's grade 7 miss (runs/release-2.0-fourth: the
committed seed at sdram_clk 126.2 MHz in the front controller). The summary
below is build/release/summary.md of that checkout, with the cause of each
failure read from its log.

| Item | Result | Minutes | Notes |
|---|---|---|---|
| synth | pass: 43,065 LUT4 (106 of them hold delays, 765 a side in the SDRAM controller), 5,358 CCU2C, 188 DP16KD, 82 MULT18X18D, 42,022 flip-flops; sync_check: 402 first synchronizer flops, none driving more than its second flop | 25 | the machine was loaded by CI's run |
| pnr7 | pass: seeds 1 and 4 meet every clock and the hold check; seeds 2 and 3 miss sdram_clk, seed 2 also core_clk; hold met on four of four seeds; crossings of the committed seed within bounds, pad enables 4 of 4, seed 1 packed | 90 | see below |
| pnr8 | pass: four of four seeds meet every clock and the hold check, crossings of the committed seed within bounds, pad enables 4 of 4, seed 1 packed | 102 | |
| synth-golden, pnr-golden7, pnr-golden8 | pass: four of four seeds meet every clock and hold at each grade | 0, 8, 6 | |
| flash | pass: update image at 0 (the grade 7 committed seed, packed by flow/pnr.sh), golden image at 0x800000, jump page at 0xFFFF00, checked | 0 | |
| netlist-smoke, netlist-smoke-ones | pass: the model's packets on a 4-line page a side, block RAM collisions read as zeros and as ones | 33, 8 | |
| model | FAILED in the run, then pass: band.pages and band.tickets ran into their 300 s limit while the release's CI list and seeds loaded the machine (a load of up to 42 on 15 cores); run again in the same checkout after the list and coverage had ended, 17 of 17 (band.pages 126.6 s, band.tickets 83.7 s) | 26, then 12 | the models do not read the RTL; the first log is kept as model-first.log |
| quality | FAILED: photo bar missed on heldout4, 0.823% against 0.5% | 3 | known issue 34, the model is unchanged |
| top-long | pass: 18 of 18 as listed, list_below_short still the listed miss (its fifth page finds its band entry 404.8 us early) | 160 | |
| full-length | pass: two 6,600-line pages a side whole and equal to the model, back 7,733 lines/s on both pages, front 8,723 and 8,021, 34.72 and 34.70 MB/s a side over the run, last mask lines 1.185, 34.446, 1.206 and 1.185 ms after the last scanned lines, the same figures as the third run; 16,005 s of simulation | 279 | over the 4-hour target, known issue 24 |
| test | pass: 22 of 22 stages | 36 | |
| coverage | pass: 96.5% of rtl/ lines (bar 90%) | 36 | |

## Grade 7

MHz after routing, from tools/pnr_report.py, with the fourth run's
committed seed for comparison:

| Clock | Target | seed1 | seed2 | seed3 | seed4 | fourth run, seed1 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 91.4 | 87.7 FAIL | 94.9 | 101.7 | 98.0 |
| loop_clk | 78.75 | 96.5 | 99.0 | 92.3 | 92.4 | 95.9 |
| sdram_clk | 133.33 | 139.7 | 130.1 FAIL | 128.7 FAIL | 136.2 | 126.2 FAIL |
| ft_clk | 100.0 | 123.0 | 125.4 | 124.3 | 124.8 | 118.5 |
| ref_clk | 25.0 | 104.9 | 100.6 | 96.3 | 95.6 | 97.3 |
| front_sclk, back_sclk | 40.0 | 135.5, 94.6 | 130.3, 115.4 | 122.7, 99.8 | 116.3, 93.4 | 129.6, 107.1 |
| worst hold slack (ns) | 0 | 0.015 | 0.015 | 0.015 | 0.015 | 0.015 |
| least arrival at a DP16KD DIB input (ns) | 0.528 | 1.917 | 1.548 | 1.663 | 1.581 | 1.562 |

```
Seeds meeting every clock and hold: seed1, seed4
Crossings of the committed seed: within their bounds
pnr: met on the committed seed and another
pnr.sh: seed 1 packed
pad_enables: 4 of 4 routed designs pass
```

No seed is limited by the controller's decisions any more. On seeds 1 and
3 sdram_clk ends on the DQ enable: from a controller flop through three
LUTs of the word decision and the enable's OR, out of the controller
unregistered, and through a LUT of the PHY into the flop beside a lane's
pads (7.16 and 7.77 ns). The controller's logic sits at the left of the top
edge (columns 8 to 13) and the lanes spread along it, so one route of 2.64
ns (seed 1) or 3.07 ns (seed 3) takes the enable to the far lane. On seeds
2 and 4 it ends on the controller's reset: from the band's reset flop
(`command_fifo.read_rst_n`, which Yosys merged with `sdram_local_rst_n`)
through one inverting LUT to the LSR of a controller flop (7.69 and
7.34 ns), two routes of 3.1 to 3.5 ns across the top of the die. The
fourth run's netlist had the same inverting LUT, shared with the band, in
front of the same flops. Seed 2's core_clk ends in the band's line logic
(`color_next_seq` into `band_line`, 11.4 ns, 9.3 ns routing), as core_clk
did on earlier runs. The golden image reached core_clk 163.4 to 180.9 MHz
and ft_clk 141.3 to 144.9 MHz.

placement-grade7-seed1.png is the committed seed, drawn by
tools/placement_png.py. The sides, engines and host link sit where they did
in the fourth run.

## Grade 8

| Clock | Target | seed1 | seed2 | seed3 | seed4 | fourth run, seed1 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 105.3 | 106.8 | 106.5 | 107.2 | 104.0 |
| loop_clk | 78.75 | 106.2 | 100.2 | 103.4 | 111.8 | 102.8 |
| sdram_clk | 133.33 | 150.9 | 157.6 | 149.8 | 137.9 | 159.6 |
| ft_clk | 100.0 | 137.2 | 144.3 | 135.2 | 136.2 | 152.5 |
| worst hold slack (ns) | 0 | 0.042 | 0.042 | 0.042 | 0.027 | 0.042 |
| least arrival at a DP16KD DIB input (ns) | 0.497 | 1.346 | 1.303 | 1.386 | 1.387 | 1.366 |

```
Seeds meeting every clock and hold: seed1, seed2, seed3, seed4
Crossings of the committed seed: within their bounds
pnr: met on the committed seed and another
pnr.sh: seed 1 packed
```

Seed 4 finished routing last, 5 to 11 minutes after the others. The golden
image reached core_clk 187.1 to 203.2 MHz and ft_clk 159.2 to 172.1 MHz.

## Long runs

Top-level long list (this run): drain_worst's last mask lines 92.0 ms
after the last scanned lines, ticket_drain's 92.3 ms (worst fully ticketed
line 11,666 core cycles, 8,075 on average over 2,034 lines), record_drain's
116.1 ms, all as in the third run, since the controller's command timing
did not change. list_below_short is the listed miss, as before.


The full-length run gave the third run's figures exactly, as the
controller's command timing is unchanged.

`make release` failed on quality alone in its summary. The model item in
the summary is the second run described above.

## Not run or not checked

The netlist's controller was not checked for equivalence with the RTL
beyond the netlist smoke test and the band testbench on the RTL; the random
controller test's words, cycles and refreshes on seeds 1 to 8 equal those
of 4accfcc, which is the evidence that no command moved.

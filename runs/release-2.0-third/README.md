# Third release 2.0 run

`make release` (tools/release.sh) from a clean clone of commit 91e610f, with
the Python packages of tools/requirements.txt in a fresh environment,
started at 08:50. A clean-clone CI of the same commit ran beside it until
09:45 at nice 10. The netlist carries the mends of the host port's read edge,
the synchronizers' first flops, the soft reset's status registers and the
host link's reply capture (commits 078cc7a to 91e610f), and the crossing
table's named ref_clk rows. The summary below is build/release/summary.md of
that checkout, with the cause of each failure read from its log.

| Item | Result | Minutes | Notes |
|---|---|---|---|
| synth | pass: 42,742 LUT4, 5,354 CCU2C, 188 DP16KD, 82 MULT18X18D, 41,972 flip-flops; sync_check: 402 first synchronizer flops, none driving more than its second flop | 11 | |
| pnr7 | FAILED: every clock met on four of four seeds, hold met on seeds 2 to 4, the committed seed 1 misses hold by 63 ps at one block RAM data input; crossings of the committed seed within bounds, pad enables 4 of 4 | 71 | see below |
| pnr8 | pass: four of four seeds meet every clock and the hold check, crossings of the committed seed within bounds, pad enables 4 of 4, seed 1 packed | 97 | |
| synth-golden, pnr-golden7, pnr-golden8 | pass: four of four seeds meet every clock and hold at each grade | 0, 8, 8 | |
| flash | pass: update image at 0, golden image at 0x800000, jump page at 0xFFFF00, checked | 0 | |
| netlist-smoke, netlist-smoke-ones | pass: the model's packets on a 4-line page a side, block RAM collisions read as zeros and as ones | 40, 6 | |
| model | pass: 17 of 17, both Murphi models and their planted faults | 17 | |
| quality | FAILED: photo bar missed on heldout4, 0.823% against 0.5% | 1 | known issue 34, the model is unchanged |
| top-long | FAILED: 17 of 18 as listed; list_below_short's fifth page starts 404.8 us before its entry frees, 4.8 us beyond its 400 us window (now a listed miss, README known issue 12); drain_worst 92.0 ms, ticket_drain 92.3 ms, record_drain 116.1 ms | 135 | six jobs |
| full-length | pass: two 6,600-line pages a side, whole and equal to the model, at 34.72 and 34.70 MB/s a side; 14,652 s, 252 s over 4 hours | 244 | README known issue 24 |
| test | pass: 22 of 22 stages | 35 | |
| coverage | pass: 96.4% of rtl/ lines (bar 90%) | 33 | |

## Grade 7

MHz after routing, from tools/pnr_report.py:

| Clock | Target | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 98.7 | 101.4 | 97.0 | 98.7 |
| loop_clk | 78.75 | 96.4 | 92.5 | 95.6 | 91.6 |
| sdram_clk | 133.33 | 139.2 | 143.9 | 141.8 | 150.2 |
| ft_clk | 100.0 | 116.2 | 124.2 | 118.9 | 122.6 |
| ref_clk | 25.0 | 102.7 | 91.9 | 98.6 | 95.8 |
| front_sclk, back_sclk | 40.0 | 114.1, 127.5 | 114.0, 104.7 | 132.2, 128.8 | 115.3, 104.0 |
| worst hold slack (ns) | 0 | -0.063 FAIL | 0.015 | 0.015 | 0.015 |

```
Seeds meeting every clock and hold: seed2, seed3, seed4
Crossings of the committed seed: within their bounds
pnr: NOT met
pad_enables: 4 of 4 routed designs pass    (SDRAM lanes 0.66 to 4.88 ns, bound 6.87; bridge 0.18 to 2.26 ns, bound 9.37)
hold: FAIL -0.063 ns g_sides.back.layer.mask_ram.0.0.DIB13 on $glbnet$core_clk, launch $glbnet$core_clk: least arrival 0.465 ns
```

Every clock closes on every seed, with core_clk 7 to 13% above its target
where the second run's committed seed had 2%. The one miss is the hold of a
block RAM data input of the back layer builder's mask RAM, the same figure
(-63 ps, least arrival 0.465 ns) as the plane RAM of the second run's seed 3
and the fourth attempt's seed 3. The mask RAM is 512 x 32 and maps to one
DP16KD in its 36-bit mode, where bits 18 and up enter on port B. The Trellis
tables give port B's data inputs a hold of 0.228 ns at grade 7 against
0.028 ns on port A, and with a flop placed beside the block RAM the shortest
route leaves 0.237 ns, less than the 0.30 ns of clock skew that
tools/pnr_hold.py assumes. With 0.20 ns of skew every seed passes. No other
block RAM input of the four seeds comes within 0.10 ns of failing. nextpnr
has no hold repair, so nothing in the flow lengthens such a route. Because
pnr_report.py failed the item, flow/pnr.sh stopped before packing, and the
committed seed's configuration was packed by hand with `ecppack --compress`
(1,758,623 bytes, not kept).

placement-grade7-seed1.png is the committed seed, drawn by
tools/placement_png.py. The sides, engines and host link sit where they did
in the second run.

## Grade 8

| Clock | Target | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 107.4 | 110.1 | 113.9 | 107.5 |
| loop_clk | 78.75 | 107.8 | 111.5 | 100.8 | 111.7 |
| sdram_clk | 133.33 | 156.9 | 159.2 | 157.3 | 162.0 |
| ft_clk | 100.0 | 151.3 | 144.8 | 145.8 | 140.8 |
| worst hold slack (ns) | 0 | 0.042 | 0.042 | 0.027 | 0.027 |

```
Seeds meeting every clock and hold: seed1, seed2, seed3, seed4
pnr: met on the committed seed and another
pad_enables: 4 of 4 routed designs pass
pnr.sh: seed 1 packed
```

## Full-length run

| Page | Mask lines a second | MB/s | Last mask line after the last scanned line |
|---|---|---|---|
| back, page 0 | 7,733 | 34.69 | 1.185 ms |
| front, page 0 | 8,723 | 33.41 | 34.446 ms |
| back, page 1 | 7,733 | 34.71 | 1.206 ms |
| front, page 1 | 8,021 | 36.14 | 1.185 ms |

The item took 14,652 s, 252 s over 4 hours (13,939 s of simulation).

## Not checked

The full-length run's second pages were not profiled. The hold miss was not
mended: the release ran once, as the RTL changes it carries asked.

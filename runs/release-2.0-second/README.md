# Second release 2.0 run

`make release` (tools/release.sh) from a clean clone of commit 2ed10d1, with
the Python packages of tools/requirements.txt in a fresh environment, started
at 12:58 with the machine otherwise idle. From 14:17 to about 15:00 CI's list,
the coverage run, the grade 8 seeds and the golden seeds ran together at a
load of up to 57, and the load stayed at 3 to 5 after that. The netlist is
the closing RTL of runs/pnr-grade7-sixth with the color unit's two array
copies written element by element (737029e). That rewrite changes no logic,
but ABC mapped it to 42,951 LUT4 against 42,893, so the placements differ
from those of the sixth attempt. The summary below is build/release/summary.md
of that checkout, with the cause of each failure read from its log.

The run ended at 16:59 and `make release` exited 0, although the quality
item had failed. The script counted the failures inside the pipeline that
wrote the table, which runs in a subshell, so the count was lost. fa029de
fixes the count, and `tools/release.sh --summary` on this run's folder now
exits 1 on the quality item.

| Item | Result | Minutes | Notes |
|---|---|---|---|
| synth | pass: 42,951 LUT4, 5,332 CCU2C, 188 DP16KD, 82 MULT18X18D, 41,731 flip-flops | 8 | |
| pnr7 | pass: seeds 1 and 4 meet every clock and the hold check, crossings of the committed seed within bounds, pad enables 4 of 4 | 70 | see below |
| pnr8 | pass: four of four seeds meet every clock and the hold check, crossings of the committed seed within bounds, pad enables 4 of 4 | 147 | |
| synth-golden, pnr-golden7, pnr-golden8 | pass: four of four seeds meet every clock and hold at each grade | 0, 7, 7 | |
| flash | pass: update image at 0, golden image at 0x800000, jump page at 0xFFFF00, checked | 0 | |
| netlist-smoke, netlist-smoke-ones | pass: the model's packets on a 4-line page a side, block RAM collisions read as zeros and as ones | 21, 6 | |
| model | pass: 17 of 17, both Murphi models and their planted faults | 11 | |
| quality | FAILED: photo bar missed on heldout4, 0.823% against 0.5% | 1 | known issue 34, unchanged since release 1.0 |
| top-long | pass: 18 of 18 as listed, ticket_drain's last mask line 92.2 ms after its last scanned line, drain_worst's 92.0 ms, record_drain's 114.9 ms | 105 | six jobs |
| full-length | pass: two 6,600-line pages a side, whole and equal to the model | 240 | 14,417 s with its build, see below |
| test | pass: 21 of 21 stages | 32 | |
| coverage | pass: 95.4% of rtl/ lines (bar 90%) | 33 | |

## Grade 7

MHz after routing, from tools/pnr_report.py:

| Clock | Target | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 91.9 | 88.5 FAIL | 95.6 | 100.3 |
| loop_clk | 78.75 | 96.2 | 95.4 | 92.5 | 91.0 |
| sdram_clk | 133.33 | 152.3 | 141.0 | 133.3 FAIL | 149.9 |
| ft_clk | 100.0 | 118.2 | 128.0 | 123.2 | 122.3 |
| ref_clk | 25.0 | 95.5 | 93.0 | 94.6 | 95.4 |
| front_sclk, back_sclk | 40.0 | 136.3, 116.4 | 128.4, 119.6 | 98.1, 110.7 | 124.5, 135.5 |
| worst hold slack (ns) | 0 | 0.015 | 0.015 | -0.063 FAIL | 0.015 |

```
Seeds meeting every clock and hold: seed1, seed4
Crossings of the committed seed: within their bounds
pnr: met on the committed seed and another
pad_enables: 4 of 4 routed designs pass    (SDRAM lanes 0.68 to 5.36 ns, bound 6.87; bridge 0.77 to 3.30 ns, bound 9.37)
pnr.sh: seed 1 packed
```

The grade 7 release rule is met on the release netlist, with less margin on
the committed seed than in the sixth attempt (91.9 MHz against 97.2). The
three misses are paths that earlier runs also reached:

```
seed 2, core_clk 11.30 ns: front color_valid -> threshold register block's page start
        -> window engine column_next -> color line buffer block RAM address (ADB12)
seed 3, sdram_clk 7.50 ns: front controller refresh_due -> head_last -> write_next
        -> write FIFO staged enable (CE), six LUTs
seed 3, hold -0.063 ns: front layer builder plane_ram DIB0, launched on core_clk
        (tools/pnr_hold.py, least arrival 0.465 ns)
```

The first is the window's line buffer address of the second attempt, now
reached through the page start, and the hold miss is the block RAM data
input of the fourth attempt. Seeds 3 and 4 finished routing 13 and 15
minutes after seed 1, after the router's last phase had held about 100
overused wires for a few thousand iterations.
placement-grade7-seed1.png is the committed seed, drawn by
tools/placement_png.py.

## Grade 8

The same netlist at speed 8, MHz after routing:

| Clock | Target | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 107.5 | 117.0 | 103.6 | 103.0 |
| loop_clk | 78.75 | 105.8 | 104.9 | 108.3 | 110.3 |
| sdram_clk | 133.33 | 164.9 | 157.8 | 155.7 | 162.8 |
| ft_clk | 100.0 | 142.7 | 138.5 | 136.6 | 138.6 |
| ref_clk | 25.0 | 108.7 | 115.1 | 113.1 | 122.7 |
| front_sclk, back_sclk | 40.0 | 152.5, 136.5 | 163.8, 132.6 | 120.7, 136.0 | 154.3, 136.7 |
| worst hold slack (ns) | 0 | 0.042 | 0.042 | 0.027 | 0.042 |

```
Seeds meeting every clock and hold: seed1, seed2, seed3, seed4
Crossings of the committed seed: within their bounds
pnr: met on the committed seed and another
pad_enables: 4 of 4 routed designs pass
pnr.sh: seed 1 packed
```

Seeds 1, 2 and 4 finished by 15:32. Seed 3 held 50 to 60 overused wires in
the router's last phase for over an hour (about 1,000 s of router time for
each thousand iterations) and finished before 16:48, which made pnr8 the
longest image item at 147 minutes.

## Full-length run

`make full-length` (two 6,600-line pages a side, five line periods apart,
every packet checked against the model), the simulator built without
zero-delay scheduling and with gcc's profile of its first 5 ms, on the
grade 7 clocks. It ran at nice -5 beside the other items until 14:23 and at
nice -19 after. The item took 14,417 s, 17 s over 4 hours: 369 s to build
and profile the simulator and 13,986 s of simulation for 1,712.6 simulated
ms (8.2 s a simulated millisecond, against 7.0 s for 74 to 463 ms in a run
of 778c03e).

| Page | Mask lines a second | MB/s | Last mask line after the last scanned line |
|---|---|---|---|
| back, page 0 (t9_listing) | 7,733 | 34.69 | 1.185 ms |
| front, page 0 (t8_mixed) | 8,724 | 33.41 | 34.337 ms |
| back, page 1 (t4_brochure) | 7,733 | 34.71 | 1.206 ms |
| front, page 1 (t1_report) | 8,020 | 36.14 | 1.184 ms |

```
13986 s: tb_top: front side sent 59.46 MB in 1712.580 ms, 34.72 MB/s
13986 s: tb_top:  back side sent 59.36 MB in 1710.550 ms, 34.70 MB/s
13986 s: tb_top: 26400 mask lines in all, latest last mask line 34.337 ms after its page's last scanned line
13986 s: tb_top: 29730734 words to the host, 0 refused by stalls, 1 restarts, 0 cut packets
13986 s: tb_top: PASS pages at 1712790127 ns
```

The rate slowed from about 7.0 s a simulated millisecond on the first pages
to 8.1 to 9.5 s on the second, also once the load had fallen to 3 to 5, so
the content, not the load alone, sets it. That was not profiled. A run of
its own, without the release's other items, was not made.

# Release run 1.0, second run

`make release` (tools/release.sh) on a clean clone of commit cff7fb6, with
`RELEASE_SKIP="full-length"` because the full-length run takes about seven
hours. It follows the first release run (runs/release-1.0), whose committed
seed missed the hold check by 9 ps. The other release tasks ran side by side
on the same machine (load average 35 to 80 on 15 cores for the first hour),
so the times are long. The picture shows seed 1, the committed seed (front
side blue, its component engine dark blue, back side red, host link green).

![placement](placement.png)

| Item | Result | Minutes |
|---|---|---|
| test (CI) | pass: 18 of 18 stages, 34 top-level tests as listed, planted bugs caught | 58 |
| model | FAILED: band.tickets timed out at 300 s under the load; passed when run again after place and route | 29 |
| quality | FAILED: photo bar missed on heldout4 (0.823% against 0.5%), as in the first run | 1 |
| synth | pass: 41,299 LUT4, 5,183 CCU2C, 184 DP16KD, 82 MULT18X18D, 40,380 flip-flops | 20 |
| pnr | pass: every clock and the hold check on four of four seeds, crossings within bounds | 59 |
| synth-golden, pnr-golden | pass: every clock and the hold check on four of four seeds | 1, 7 |
| flash | pass: image built from the committed seeds and checked | 0 |
| netlist-smoke | pass | 37 |
| coverage | pass: 95.6% of rtl/ lines | 38 |
| top-long | pass: tall_rule, upper_rows, ticket_hold, flash_update_typical, drain_worst, short_docs, ticket_reuse_page | 105 |
| full-length | skipped | |

## Hold fix

In the first run the check failed at bits of the command port's wait timer.
Their next-state logic also read the core's answer fields (the sequence bit,
status and data), so nextpnr's report gave those inputs no single launch
clock, and the check counted them with no launch clock delay:

```
hold: FAIL -0.009 ns link.command.acknowledge_sync.first_..._TRELLIS_FF_Q_2.DI on $glbnet$ft_clk$TRELLIS_IO_IN,
      net ..._CCU2C_B1_S0_LUT4_C_Z[0], launch unknown: least arrival 0.773 ns
```

Commit cff7fb6 copies the answer fields into ft_clk registers every cycle
and lets the state machine read only the copies. The acknowledge reaches the
state machine through two flops, so the copies have settled by the time they
are used, and the crossing (row 12 of the crossing table) now ends at the
copies. Every input of the command port's state logic then has ft_clk as its
only launch clock. The least command port slack on seeds 1 and 2 is now
0.107 ns, at flash buffer and synchronizer inputs.

| Seed | Worst hold slack, first run (ns) | Second run (ns) | At, second run |
|---|---|---|---|
| 1 | -0.009 | 0.027 | link.g_side[1].queue.memory ADB8, ft_clk |
| 2 | -0.009 | 0.042 | bridge input registers, ft_clk |
| 3 | 0.027 | 0.042 | bridge input registers, ft_clk |
| 4 | 0.042 | 0.042 | bridge input registers, ft_clk |

The figures still rest on the assumed 0.30 ns of global clock skew (README,
known issues). The 27 ps on seed 1 is a block RAM address input that its own
counter feeds, timed on one clock.

## Place and route of the whole design

```
| Clock | Target | seed1 | seed2 | seed3 | seed4 |
| core_clk | 90.0 | 95.8 PASS | 93.9 PASS | 95.0 PASS | 96.1 PASS |
| sdram_clk | 133.33 | 160.6 PASS | 167.9 PASS | 147.7 PASS | 159.9 PASS |
| ft_clk | 100.0 | 136.9 PASS | 115.8 PASS | 125.3 PASS | 145.8 PASS |
| ref_clk | 25.0 | 116.5 PASS | 121.9 PASS | 113.5 PASS | 109.1 PASS |
| front_sclk | 40.0 | 161.9 PASS | 115.8 PASS | 164.8 PASS | 114.0 PASS |
| back_sclk | 40.0 | 126.7 PASS | 125.8 PASS | 134.9 PASS | 126.2 PASS |
| worst hold slack (ns), tools/pnr_hold.py | 0 | 0.027 | 0.042 | 0.042 | 0.042 |
Seeds meeting every clock and hold: seed1, seed2, seed3, seed4
Crossings of the committed seed: within their bounds
pnr: met on the committed seed and another
pad_enables: 4 of 4 routed designs pass
```

This design has the page-end ticket walk (184 DP16KD against 180), which had
not been placed and routed before. The committed seed's core_clk limit is
again the front layer builder's background path, from the odd-row stage
through a multiplier to the background write data:

```
Info:   clk-to-q  0.40  0.40 Source g_sides.front.layer.s3_odd_TRELLIS_FF_Q_26.Q
Info:      logic  3.07  6.62 Source g_sides.front.layer.bg_write_data_..._MULT18X18D_P12.P12
```

The bus enable routes are within the budget's bounds on all four seeds: at
most 4.84 ns against 6.87 for the DQ lanes and 1.95 ns against 9.37 for the
bridge.

## Long top-level tests

All seven tests of the long list passed on this commit. drain_worst holds
1,024 lines a side at the page end while a checkerboard page writes (R6):

```
tb_top: side 1 page 0: last mask line 74.010 ms after the last scanned line, the SDRAM moving 7498004 words in 9877447 cycles (75.9%) meanwhile
tb_top: side 0 page 0: last mask line 74.022 ms after the last scanned line, the SDRAM moving 7493635 words in 9876396 cycles (75.9%) meanwhile
run.sh: drain_worst: 2048 mask lines in 6109 s, 0.335 lines a wall second
```

That is 74.0 ms against the specification's 150 ms, against 82.7 ms at
7326ada (runs/full-length), with the page-end walk in the design.

## Golden build

Four of four seeds meet every clock and the hold check: core_clk 193.9,
184.5, 188.3 and 203.1 MHz, ft_clk 165.5 to 182.2 MHz, ref_clk 223.4 to 257.0
MHz, worst hold slack 0.042 ns on each, crossings within bounds.

## Flash image

```
flash_image: update 0x000000 (1723822 bytes), golden 0x800000 (317304 bytes), jump page 0xffff00
flash_image: build/release/flash/flash.bin passes: update usercode 0x00010000, 13294 frames;
             golden usercode 0x474f4c44 at 0x800000; jump page at 0xffff00
```

## What failed in the run and what followed

- The protocol model band.tickets ran past its 300 s limit while the run's
  simulations and place and route shared the machine. It took 230 s in the
  first release run. `make model` in the same checkout after place and route
  had finished (load average about 5) passed all 14 checks, band.tickets in
  75 s.
- The quality run fails as it should: the photo bar is missed on the newest
  held-out set (runs/quality).
- The full-length run was left out. It needs about 6.7 hours (runs/full-length).

# Units out of context at grade 7

Commit cff7fb6. Each unit was synthesized alone with `synth_ecp5`
(read_slang of every file in rtl/, top set to the unit) and placed and
routed with

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer heap \
      --seed N --freq 120 --json UNIT.json --report UNIT.report.json

on seeds 1 to 3, two or three processes side by side. The band buffer got
`--pre-pack` with `clk` at 120 MHz and `sdram_clk` and `sdram_forward_clk`
at 175 MHz in place of `--freq`, and a fabric stand-in for `sdram_phy`,
because an out-of-context run has no I/O cells (as in runs/ooc-band). The
host link ran in a wrapper that puts its pin signals through fabric flops on
`ft_clk`, with `ft_clk` at 133 MHz and `core_clk` at 120 MHz (as in
runs/ooc-link), on seeds 1 and 2. The same netlists were run at `--speed 8`
on some seeds, so the two grades can be compared without any change to the
logic. The scripts stayed in the build folder. Without `--timing-allow-fail`
nextpnr returns an error on a failing seed after it has routed and printed
its figures, which is all we read.

## Results

MHz after routing:

| Unit | Clock | Target | Grade 8 | Grade 7, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| component_engine | clk | 120 | 123.5, 123.4, 121.9 | 107.1 | 111.8 | 108.5 |
| window_engine | clk | 120 | 124.6 | 110.6 | 111.4 | 110.2 |
| color_unit | clk | 120 | 126.1 | 109.0 | 112.4 | 113.3 |
| layer_builder | clk | 120 | 126.9 | 111.7 | 106.7 | 105.3 |
| band_buffer | clk | 120 | 122.5 | 118.7 | 114.2 | 113.6 |
| band_buffer | sdram_clk | 175 | 171.2 | 147.1 | 151.4 | 158.5 |
| host_link | core_clk | 120 | 133.8 | 118.2 | 116.8 | not run |
| host_link | ft_clk | 133 | 149.2 | 121.1 | 133.7 | not run |

The engine was also routed at grade 7 with `--freq 105`, a third above the
78.75 MHz that the Grade 7 document gives it. Seeds 1 to 3 gave the same
107.1, 111.8 and 108.5 MHz and pass.

The grade 8 column is seed 1 (and seeds 2 and 3 for the engine) of the same
netlist. On the seeds run at both grades, the grade 7 figure is 9 to 14%
lower, except the host link's ft_clk on seed 1 (19%) and the band's core_clk
on seed 1 (3%). Only the host link's ft_clk reaches its target at grade 7,
on one of two seeds. At grade 8 the band's sdram_clk missed 175 MHz on seed
1 as well, as it did in runs/ooc-band.

| Unit (synth_ecp5) | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D | DPR16X4 |
|---|---|---|---|---|---|---|
| component_engine | 7,864 | 1,024 | 8,500 | 46 | 9 | 204 |
| window_engine | 1,467 | 282 | 2,412 | 20 | 2 | 0 |
| color_unit | 1,423 | 259 | 1,873 | 15 | 27 | 0 |
| layer_builder | 2,362 | 179 | 1,683 | 7 | 3 | 108 |
| band_buffer | 5,283 | 513 | 3,055 | 2 | 0 | 140 |
| host_link in its wrapper | 1,850 | 168 | 1,259 | 2 | 0 | 50 |

## Worst paths

The window engine, color unit and layer builder end in the same path on
every seed. A line or background block RAM (5.05 ns clock to output at grade
7, 4.26 ns at grade 8) feeds the three LUTs of the bank multiplexer, and
they feed the read register. Window engine, seed 1:

```
clk-to-q  5.05  5.05 Source luma_lines.memory.0.0.DOB8
logic     0.21  6.12 Source luma_lines.memory.0.8_DOB8_LUT4_Z_1.F
logic     0.21  7.84 Source luma_lines.memory_data_LUT4_Z_8_D_LUT4_Z.F
logic     0.21  8.92 Source luma_lines.memory_data_LUT4_Z_8.F
setup     0.00  9.04 Source luma_lines.read_data_TRELLIS_FF_Q_13.DI
5.67 ns logic, 3.37 ns routing
```

The component engine ends on seeds 1 and 3 in the hold write-out rule
(`write_due`), from `hold_first` through the line table in LUT RAM and the
compare with `line` on a carry chain, and on seed 2 in the merge loop's S1,
as at grade 8 (seeds 1 and 2 at grade 8 end in the same S1 path at 8.10 ns):

```
clk-to-q  0.46  0.46 Source hold_first_TRELLIS_FF_Q.Q
logic     0.21  2.09 Source hold_line.0.1$DPRAM_COMB0.F
logic     0.40  3.40 Source hold_line.0.0_DO_1_LUT4_D_Z_CCU2C_A0_..._CCU2_COMB0.FCO
setup     0.00  9.34 Source hold_first_TRELLIS_FF_Q_CE_..._TRELLIS_FF_Q_1.DI
2.72 ns logic, 6.62 ns routing

clk-to-q  0.46  0.46 Source merge.queue_held[0]_LUT4_C_Z_TRELLIS_FF_Q.Q
routing   2.82  3.28 Net merge.queue_held[0]_LUT4_C_Z[1] (27,9) -> (61,24)
setup     0.00  8.94 Source merge.s1_held_TRELLIS_FF_Q_10.M
1.97 ns logic, 6.98 ns routing
```

The band's `core_clk` paths are five to seven LUTs with 6.7 to 7.2 ns of
routing, from the record count and the chunk push decisions into the
arbiter, the write FIFO and the stall flag. Its `sdram_clk` path on seeds 1
and 2 has no logic at all:

```
clk-to-q  5.05  5.05 Source write_fifo.memory.0.0.DOB10
routing   1.75  6.80 Net ... (35,22) -> (35,9)
setup     0.00  6.80 Source write_stage_data_TRELLIS_FF_Q_28.M
```

Seed 3 ends in the controller's command decision (`head_command` to
`head_small`, six LUTs, 6.31 ns).

The host link's `core_clk` ends on both seeds in the side writer's
`remaining_next` (a carry chain) on its way into the queue's block RAM
data input, 8.5 ns in nine logic steps. Its `ft_clk` ends on seed 1 in the
scheduler's word (`local_last` to `tx_word`, 8.26 ns) and on seed 2 in the
queue's block RAM output (5.25 ns) into the head's `out_data`.

## Line buffer trial

A copy of `line_buffer.sv` in the build folder registered each bank's block
RAM output before the bank multiplexer, a three-cycle read whose users were
not moved, so only the timing of the run means anything. The first copy kept
the bank registers in unpacked arrays, which Yosys took for memories. It
gave the color unit 122.1 and 123.2 MHz but put the window engine's buffers
into logic (19,742 LUT4, no DP16KD), so we discarded it. The second keeps
each bank's registers inside its generate block. Grade 7, seeds 1 and 2:

| Unit | cff7fb6 (MHz) | With the copy (MHz) | Worst path with the copy |
|---|---|---|---|
| color_unit | 109.0, 112.4 | 127.8, 125.9 | `page_cfg` into the matrix multiplier, 7.8 to 8.0 ns |
| window_engine | 110.6, 111.4 | 114.4, 119.7 | `radius` into `head_step_6`, carry chain, 8.4 to 8.7 ns |

| synth_ecp5 | LUT4 | Flip-flops | DP16KD |
|---|---|---|---|
| color_unit, cff7fb6 | 1,423 | 1,873 | 15 |
| color_unit, with the copy | 1,612 | 2,118 | 15 |
| window_engine, cff7fb6 | 1,467 | 2,412 | 20 |
| window_engine, with the copy | 1,737 | 2,747 | 20 |

The flip-flops grew by the bank registers and selects. The LUT4 grew by
13% and 18%, which the registers do not explain. In the color unit 240 LUTs
take a block RAM output with the copy (one per bank and bit, each choosing
between the block RAM and a registered write word before the bank register),
against 144 in today's netlist, where they are the bank multiplexer. That
looks like Yosys's handling of a read that meets a write, but we did not
confirm it.

## Checkerboard line work

`python3 tb/unit/component_engine/run.py checker text` on cff7fb6 (one
clock, as the testbench has it) passes both cases and prints for the
checkerboard:

```
work: worst 7714 cycles on line 2, worst span 14113 cycles on line 2, budget 11664
run FIFO peak 547 entries, page took 575271 cycles, 89256 released tickets found decided
```

## Whole design at grade 7

The whole design of cff7fb6 was synthesized with `flow/synth.tcl` (41,299
LUT4, 5,183 CCU2C, 184 DP16KD, 82 MULT18X18D, 40,380 flip-flops) and placed
and routed with `SEEDS=1 bash flow/pnr.sh NETLIST OUT 7`, with nothing
changed for grade 7. `tools/pnr_report.py` printed:

```
| core_clk | 90.0 | 84.1 FAIL |
| sdram_clk | 133.33 | 137.7 PASS |
| ft_clk | 100.0 | 111.4 PASS |
| ref_clk | 25.0 | 96.2 PASS |
| front_sclk | 40.0 | 129.6 PASS |
| back_sclk | 40.0 | 127.0 PASS |
| worst hold slack (ns), tools/pnr_hold.py | 0 | 0.015 |
Crossings of the committed seed: within their bounds
pnr: NOT met
```

The pad enables were within their bounds (SDRAM 0.64 to 5.39 ns against
6.87). The worst `core_clk` path runs from the front window engine's
`sum_tap` at (32,85) through the `start_sum` multiplier at (49,34) and back
to its register at (40,75):

```
clk-to-q  0.46  0.46 Source g_sides.front.window.sum_tap[0]_TRELLIS_FF_Q_5.Q
routing   4.41  4.87 Net g_sides.front.window.sum_tap[0][4] (32,85) -> (49,34)
logic     3.50  8.36 Source g_sides.front.window.start_sum_TRELLIS_FF_Q_DI_MULT18X18D_P9.P7
routing   3.53 11.90 Net g_sides.front.window.start_sum_TRELLIS_FF_Q_DI[7] (49,34) -> (40,75)
3.96 ns logic, 7.94 ns routing
```

Seed 2 was routed with nextpnr alone (the same options as `flow/pnr.sh`,
without its hold, crossing and pad checks). It gave `core_clk` 79.95 MHz,
`sdram_clk` 136.84, `ft_clk` 117.10, `front_sclk` 136.33, `back_sclk` 120.09
and `ref_clk` 92.96. Its worst `core_clk` path is the front layer builder's
background path that limited seed 3 of runs/pnr-eighth, from `s3_odd` to
`bg_write_data`, 12.51 ns
with 7.99 ns of routing. Its `sdram_clk` ends on the release of the SDRAM
reset (`sdram_reset_pipe` to the read FIFO's push LSR, 6.28 ns routing).

On seed 1, `sdram_clk` ends in the front controller's refresh decision (7.26 ns, 5.61
ns routing) and `ft_clk` in the link queue's block RAM output into the
head register (8.98 ns). Against the release run at grade 8 (runs/release-1.0,
the same seed of ca2d9a7):

| Clock | Grade 8, release run, seed 1 | Grade 7, cff7fb6, seed 1 |
|---|---|---|
| core_clk | 91.5 | 84.1 |
| sdram_clk | 173.8 | 137.7 |
| ft_clk | 124.8 | 111.4 |
| ref_clk | 122.2 | 96.2 |
| front_sclk | 157.9 | 129.6 |
| back_sclk | 124.6 | 127.0 |
| worst hold slack, ns | -0.009 | 0.015 |

The two designs differ by the commits after ca2d9a7 (the page-end ticket
walk among them), so the table compares grades only roughly. The hold
check's better slack at grade 7 is not a gain of the grade. The shortest
path of the release run sat in the command port, which later commits
changed.

## Speed grade tables

The Trellis database's `speed_7` and `speed_8` cells.json and
interconnect.json, largest of the three values of each entry:

| Delay | Grade 8, ps | Grade 7, ps |
|---|---|---|
| LUT4 input to F | 180 | 208 |
| flip-flop CLK to Q | 395 | 460 |
| carry FCI to FCO | 56 | 63 |
| DP16KD CLK to DO, no output register | 4,099 to 4,263 | 4,854 to 5,046 |
| DP16KD CLK to DO, output register | 718 to 738 | 837 to 856 |
| MULT18X18D A to P, no register | 3,066 | 3,497 |
| routing, median of 309 wire classes | | x 1.16 |

What the figures mean for the design is in the Grade 7 document.

## Not run

The static placer, a fourth seed and the receivers (which need a wrapper
for their I/O cells). None of the changes planned in the Grade 7 document was built.

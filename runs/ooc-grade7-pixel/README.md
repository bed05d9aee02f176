# Color unit and window engine out of context at grade 7

Commit 2cfe473. Each unit was synthesized alone and placed and routed at
grade 7 with

    UNIT=color_unit SYNTH_OUT=build/px/color_unit yosys -q -l build/px/color_unit.log -c flow/unit_synth.tcl
    SEEDS="1 2 3" bash flow/ooc.sh build/px/color_unit.json build/px/ooc-color 7 "clk=120"

and the same for `window_engine`. The netlists that were routed came from the
working tree just before b13a475, and synthesizing 2cfe473 gives the same
cells with the same connections. The figures before are those of
runs/ooc-grade7 (commit cff7fb6).

## Results

MHz after routing, target 120:

| Unit | Before, seeds 1 to 3 | After, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| color_unit | 109.0, 112.4, 113.3 | 127.3 | 128.0 | 128.5 |
| window_engine | 110.6, 111.4, 110.2 | 124.8 | 130.4 | 126.7 |

Both units now meet 120 MHz on every seed.

| Unit (synth_ecp5) | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| color_unit, baseline 278ff0b | 1,423 | 259 | 1,873 | 15 | 27 |
| color_unit, 2cfe473 | 1,371 | 259 | 1,922 | 15 | 27 |
| window_engine, baseline 278ff0b | 1,467 | 282 | 2,412 | 20 | 2 |
| window_engine, 2cfe473 | 1,441 | 275 | 2,298 | 20 | 2 |

Every unit of the unit table synthesized alone at 1b9b493 (the commands of
`flow/unit_table.sh`, one unit at a time) and compared with runs/unit-baseline
passes the growth check: LUT4 -3.7% and -1.8% for these two units, block
RAM and multipliers unchanged, and the other units as in the baseline
(the component engine 0.8% below it).

## Causes and fixes

Both units ended in a line buffer block RAM (5.05 ns clock to output) and
the three LUTs of the bank multiplexer. Yosys 0.69 cannot map a registered
read onto the DP16KD's output register: its ECP5 memory library
(`brams_16kd.txt`) has no register option and its mapping file sets
`REGMODE_A` and `REGMODE_B` to NOREG. The line buffer therefore instantiates
its DP16KD banks with `REGMODE_B` OUTREG and puts the bank multiplexer
behind them, and its users present the read address a cycle earlier. The
black box library that the flows read lacks the DP16KD, so the line buffer
declares it for synthesis.

With the block RAM paths gone, the color unit ended in the matrix
multipliers fed from `page_cfg`, and the window engine in the carry chain
that turned `radius` into a shift register tap ahead of `head_step_6`. The
matrix coefficients now have a register of their own, and the taps are
selected by `radius` directly. A first version indexed the taps by two
registered tap numbers instead, which cost 352 LUT4 (1,819 against 1,467),
because Yosys then builds a 64-way multiplexer over the 34 taps. The
`start_sum` multiplier reads a copy of tap 0 taken only at the handover.

The worst paths after the change, seed 1 of each:

```
color_unit
clk-to-q  0.46  0.46 Source page_cfg_TRELLIS_FF_Q_100.Q
routing   1.29  1.75 Net page_cfg[84] (54,35) -> (45,34)
logic     3.50  5.25 Source middle_9[0]_TRELLIS_FF_Q_36_DI_MULT18X18D_P9.P6
routing   2.60  7.85 Net middle_9[0]_TRELLIS_FF_Q_36_DI[6] (45,34) -> (61,15)
3.96 ns logic, 3.90 ns routing

window_engine
clk-to-q  0.46  0.46 Source column_next_..._TRELLIS_FF_Q.Q
logic     0.21  1.40 Source color_valid_LUT4_D_1_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
logic     0.21  5.67 Source column_next_LUT4_Z_3.F
routing   2.15  7.82 Net column_next[6] (64,16) -> (42,22)
setup     0.19  8.01 Source luma_lines.g_bank[2].g_slice[1].memory.ADB10
1.90 ns logic, 6.11 ns routing
```

The color unit now ends in the descreen multipliers, fed from `page_cfg`
like the matrix before (7.8 ns on all three seeds). The window engine ends
in the line buffers' read address, from the input beat through six LUTs of
the sequencer's next column into the address of the block RAMs (7.7 to 8.0
ns). Out of context the input beat comes from a port. In the whole design
it comes from the color unit's output register.

## Tests

The pixel unit testbench (`tb/unit/pixel/run.py --lint`) passed its five
cases and caught flush_bad under Verilator at b13a475, and caught
collision_bad at cf24264. Its default case passed under Icarus on the tree
of b13a475 (1,013 s), and its five cases passed at 48c4488, before the flush
was paced. The top-level lint, pages, custom and checker_end passed on the
working tree just before b13a475, which lacked only the block RAM model's
changes for Icarus, and xcheck and checker_end passed at b13a475 (checker_end
with no error packet and its last mask line 5.6 ms after the last scanned
line). five_short, whose pages come four line periods apart, passed at
1b9b493, so the paced flush ends before the next sheet. The unit
testbench reports every flushed line at 11,664 cycles and at most 4 beats
in 9 cycles, for example

```
color unit flush: 2 lines of 11664 cycles, at most 4 beats in 9 cycles
window engine flush: 4 lines of 11664 cycles, at most 4 beats in 9 cycles
flush_bad: caught: FAIL: color unit flush: flushed line took 11664 cycles at cycle 21928, expected 11663
collision_bad: caught: ... line buffer tb_pixel.window_engine.luma_lines read and wrote address 0 in one cycle
```

## Failed

`make synth` passed at 1b9b493 (70 DP16KD with `REGMODE_B` OUTREG, the
side and divided clock checks clean), but the netlist smoke test
(`bash tb/top/run.sh netlist_smoke` on that netlist) failed:

```
tb_top: FAIL at 1274870 ns: side 1 packet 3 (header 38000780) word 384: 000000ff, model ffffffff
```

That is the back side's first background row, at pixel 512. A second run
with a copy of the block RAM model in the working tree (not committed) that
returns the old word at a collision, as the model did before, and prints the
first collisions of each block RAM, passed. It printed collisions in the
component engine's Yosys-mapped memories (`hold`, `merge.stats_table`,
`merge.link_table`, `run_fifo.storage`, `run_ring`) and in bank 0 of the
color unit's line buffer. The line buffer's are reads that no beat uses (its
assertion stays silent). The engine's show that its netlist reads words as
they are written on the other port, which the block RAM does not define, so
either those reads are unused or the engine relies on a behaviour the part
does not give. That was not worked out. Until it is, the committed model's
undefined word makes the netlist smoke test fail.

## Not run

The whole design was not placed and routed with these changes, the static
placer and a fourth seed were not tried, and checker_end was run only with
the component engine on `core_clk`.

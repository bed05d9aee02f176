# Units timed out of context

Each unit was synthesized alone with `synth_ecp5` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static --freq F`, on several seeds side by side. The target of a 90 MHz unit
is 120 MHz, a third above its clock, because the full device takes some of
that back. These runs were made on the units as they stood before the commit
that adds them (the engine before its VOTE_MAX_EDGE term), and the scripts
were kept in the build folders, not in the repository, because
`--timing-allow-fail` was used to read the figures of failing seeds.

| Unit | Target | Seed results (MHz) | Met |
|---|---|---|---|
| component_engine, grade 8 | 120 | 121.4, 120.9, 118.4, 119.9 | 2 of 4 seeds |
| component_engine, grade 7 | 120 | 107.2, 106.1 | no |
| color_unit | 120 | 129.5 (seed 8); seeds 1 to 7 and 9 did not finish placing | 1 seed |
| window_engine | 120 | 135.0 (seed 4); seeds 1 to 3 did not finish placing | 1 seed |
| host_link, ft_clk | 133 | 134.8, 129.7, 136.1 | 2 of 3 seeds |
| host_link, core_clk | 120 | 139 to 160 | all |
| sensor_rx in a wrapper, front_sclk | 40 | 164.4, 165.0, 168.7, 168.6 | all |
| sensor_rx in a wrapper, core_clk | 120 | 140.3, 141.5, 146.2, 144.2 | all |

The engine's failing seeds end in controller paths (the run FIFO's read side
into the abort and clock-enable logic), not in the merge loop. At grade 7 the
limit is the path from the merge stage into the statistics read address.

The static placer did not finish on most seeds of the color unit and the
window engine: block RAM overlap stayed at 20 to 40% until the 600 s limit.
The seeds that finished met the target. The window engine first reached only
102.8 MHz, because its column sum was a chain of four adders, and it met the
target after the sum was split over two stages.

`sensor_rx` cannot be placed out of context, because nextpnr wants the D
input of an IDDR71B connected to a top-level port, so it was timed inside a
wrapper with `clock_reset` on the project's pins. nextpnr times no path on
the 140 MHz edge clock, which only the gearboxes use.

Block RAM and logic of the units in these runs:

| Unit | LUT4 | EBR | MULT18 |
|---|---|---|---|
| component_engine | 7,682 and 885 CCU2C | 43 | 8 |
| color_unit | 1,416 | 15 | 27 |
| window_engine | 1,479 | 20 | 2 |
| host_link | 1,642 and 141 CCU2C | 2 | 0 |
| sensor_rx | 427 and 54 CCU2C | 1 | 0 |

## Second round

The figures below come from commit 27f16b9 for the window engine and from
commit c52ce27 for the engine and the color unit, whose RTL is the same at
both. Each unit was synthesized alone with `synth_ecp5` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 120 --placer heap` on seeds 1 to 4, three processes
side by side. The "before" runs are of commit faf4c58. The middle rows are
of commit 50dc21f for the engine and c52ce27 for the window engine. We used
the heap placer for every unit, because the static placer stalls on block
RAM overlap in the color unit and the window engine. As before, the scripts
stayed in the build folder because `--timing-allow-fail` was used.

### Causes and fixes

Each failing engine seed ended somewhere else, so we read each path and
fixed its cause in the RTL. On heap seed 1 (113.0 MHz) the path ran from the
page parity through the ticket pool's 13-bit subtraction (next minus oldest
of the selected pool) into the hand-out decision of S2 and on to the
`match_last` compare. Each pool now counts its tickets out in a register of
its own, so the hand-out test is one bit behind the pool select. On seed 2
the path was the union table's port B lookup, where each pool's 4,096 x 18
table was four 1,024 x 18 block RAMs behind a bank multiplexer and then the
pool select. On seed 3 the path ended in the scan's lower window loads
behind the take decision, and the static seed ended in S2's compares behind
the select of the incoming slot.

In the scan the move decision (take or advance) is now the last select of
each window load, and whether upper runs are left is kept in a register. S2
compares all three candidate slots (find output, its own, and the parent
that the last write moved either to) with the survivor, ahead and new slots
side by side. The run FIFO keeps its head valid flag and the head's entry
kind in registers, which the controller's abort and pop decisions now read
in place of the ring's output select. This was the cause of the failing
seeds in the first round. One seed then ended in the scan start, from
`hold_first` through a read of `hold_count` at first plus count minus one
and the ring address addition, so the upper count and hold address are now
registers that follow every change to the hold table.

The union table needed two attempts. Slices of 4,096 x 4 per pool removed
the bank multiplexer, but at commit 50dc21f seed 3 still failed at 115.7 MHz,
because nextpnr placed the two pools' tables far apart and the pool select
sat beside one of them. Both pools now share one memory with the pool as
its top address bit, cut into 8,192 x 2 slices of one block RAM each, so
neither port has any multiplexer behind the block RAMs. Port B keeps its
bypass for a write in the same cycle. Yosys builds that bypass in logic only
when both bits of a slice are read on port B (otherwise it put the slice in
LUT RAM), so the entry is stored with root and keep side by side.

None of this changes the merge loop's stages or forwarding, so the Murphi
models were left as they were (`make model` still passes its 14 checks). The engine testbench gives the same cycle counts
as before (checkerboard 7,714 cycles a line, budget 11,664).

We also looked for high-fanout enables in the synthesized netlists:

| Unit | Signal | Loads before | Change |
|---|---|---|---|
| window_engine | stage 4 shift enable, a gate | 1,095 flip-flops | four kept register copies |
| color_unit | stage 6 shift enable, a gate | 222 flip-flops | two kept register copies |
| component_engine | ticket write queue drain, a gate | 281 enables | registered, a second copy for the shift |
| component_engine | statistics accumulator enable, a gate | 178 enables | registered from S3a, two copies |
| component_engine | statistics forwarding selects `hit_1`, `hit_2` | 462 and 235 | four copies, as intended |

The four copies of the forwarding selects were written with a kept signal,
but Yosys merged the flip-flops into one all the same. A copy only survives
when its process carries the keep attribute, so every duplicated register
is now written in a kept process of its own.

Gates of about 135 enables each remain in the merge loop's ready queue and
S1 (`queue_take`, `found_free`). They are the loop's own stall decisions, and
a register would delay them by a cycle. The resets were left as they are.
Inside each unit Yosys inverts `rst_n` in one LUT that drives the LSR of 705
flip-flops in the engine (677 before) and 224 in the window engine. A local
reset register would delay the release by a cycle, which the reset rules at
the ports would have to allow, so we did not add one.

### Results

MHz per heap seed at `--freq 120`:

| Unit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Met |
|---|---|---|---|---|---|
| component_engine, before | 113.0 | 119.2 | 118.0 | 118.9 | 0 of 4 |
| component_engine, 50dc21f | 123.8 | 126.8 | 115.7 | 124.3 | 3 of 4 |
| component_engine, after | 125.9 | 124.4 | 125.5 | 125.7 | 4 of 4 |
| color_unit, before | 128.9 | 126.6 | 127.5 | 127.7 | 4 of 4 |
| color_unit, after | 126.1 | 121.3 | 130.0 | 125.3 | 4 of 4 |
| window_engine, before | 131.5 | 128.3 | 128.7 | 128.2 | 4 of 4 |
| window_engine, enable copies | 126.6 | 122.7 | 128.0 | 123.2 | 4 of 4 |
| window_engine, after | 124.6 | 127.8 | 132.7 | 126.3 | 4 of 4 |

With the static placer, engine seed 3 reached 122.7 MHz before the changes
and 123.8 MHz after them. The color unit lost a few MHz on three seeds, as
did the window engine with the enable copies alone. Neither change touches
the line buffer paths that limit them, so we put this down to placement, but
did not check it further. The failing engine seed at 50dc21f:

```
clk-to-q  4.26  4.26 Source tickets.table_of[0].union_table.slice_of[3].memory.0.0.DOB2
routing   3.36  7.62 Net tickets.table_of[0].union_table.slice_of[3].memory.0.0_DOB2[1] (53,46) -> (87,21)
logic     0.18  7.80 Source tickets.table_of[1].union_table.slice_of[3].memory.0.0_DOB2_LUT4_Z.F
setup     0.00  8.65 Source tickets.looked_TRELLIS_FF_Q_1.M
Warning: Max frequency for clock 'clk': 115.66 MHz (FAIL at 120.00 MHz)
```

Before, heap seed 1:

```
clk-to-q  0.40  0.40 Source eng_page_odd_TRELLIS_FF_Q.Q
logic     0.18  4.61 Source merge.hand_out_LUT4_Z_D_LUT4_D.F
routing   0.47  7.95 Net merge.link_write (75,25) -> (75,26)
setup     0.00  8.85 Source merge.match_last_TRELLIS_FF_Q.M
Warning: Max frequency for clock 'clk': 113.02 MHz (FAIL at 120.00 MHz)
```

After, the slowest engine seed (seed 2) ends in the code of a write-out,
from S2's slot through the keep bits in LUT RAM, with three quarters of the
path in routing:

```
clk-to-q  0.40  0.40 Source merge.s2_held_TRELLIS_FF_Q_33_DI_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
logic     0.18  1.68 Source merge.keep_bits.0.5$DPRAM_COMB0.F
setup     0.00  8.04 Source merge.code_TRELLIS_FF_Q.M
1.86 ns logic, 6.18 ns routing
Info: Max frequency for clock 'clk': 124.36 MHz (PASS at 120.00 MHz)
```

Seeds 1 and 4 end in S1, from the ready queue's entries into `s1_held`,
and seed 3 in the run FIFO's new head kind register behind its block RAM.

The two pixel units are limited by their line buffers (4.26 ns of block RAM
clock-to-output and the bank multiplexer in front of the second read
register). With the enable copies alone, window engine seed 2 ended in the
stroke count, whose flag went through its two compares into the 32-bit
adder, so the flags now enable the foreground and stroke counts instead
(commit 27f16b9). The enable copies are meant for the full device, where the
enables' loads spread out. Out of context they were not on the critical
path.

| Unit | LUT4 before | LUT4 after | EBR before | EBR after | MULT18 |
|---|---|---|---|---|---|
| component_engine | 7,653 and 898 CCU2C | 7,631 and 898 CCU2C | 43 | 44 | 9 |
| color_unit | 1,416 and 259 CCU2C | 1,423 and 259 CCU2C | 15 | 15 | 27 |
| window_engine | 1,486 and 282 CCU2C | 1,467 and 282 CCU2C | 20 | 20 | 2 |

### Other checks

The engine testbench passes all seven cases in Verilator and the `text` and
`checker` cases in Icarus. The pixel testbench passes its five cases in
Verilator (with lint) at 27f16b9 and the `default` case in Icarus at
c52ce27. Each testbench was seen to fail on a corrupted expected file
(`--corrupt`). The top-level `pages` test passes at 27f16b9. At c52ce27
`lint` and `pages` pass, and `custom` fails at the same mask word (side 1, packet 1, word 53) as it did
before these changes, where it is a listed miss. `make synth` at c52ce27
reports 180 DP16KD and 39,099 LUT4 for the whole design.

### Not done or not checked

Grade 7 was not run, and the static placer only on engine seed 3. The other
top-level tests were not run. A port B read that meets a port A write of the
same address in the same cycle goes through the bypass, and we do not know
whether the engine testbench produces that case. The resets inside the
units still come from one inverter each (see above).

## Third round: engine with error 11 and the record-queue release

The engine was synthesized alone with `synth_ecp5` (read_slang of its twelve
files, top `component_engine`) and placed and routed with `nextpnr-ecp5
--85k --package CABGA554 --speed 8 --out-of-context --freq 120 --placer
heap` on seeds 1 to 3, three processes side by side on a loaded machine. As
before the scripts stayed in the build folder.

| Commit | Change | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|---|
| aac7621 | error 11 and the simulation assertions | 120.3 | 121.5 | 123.9 | 7,667 | 8,346 |
| ef09471 | release waits for an empty record queue | 120.8 | 112.9 | 119.8 | 7,772 | 8,346 |
| 3fc8611 | release candidate and abort code registered | 130.1 | 124.8 | 131.6 | 7,834 | 8,360 |

Every row has 898 CCU2C, 44 DP16KD and 9 MULT18X18D.

At ef09471 seed 1 ended in the new release enable, which Yosys had folded
into the compare of the oldest held line with the lowest top line:

```
clk-to-q  0.40  0.40 Source hold_first_TRELLIS_FF_Q_3.Q
setup     0.00  8.28 Source rec_valid_PFUMX_C0_Z_LUT4_B_1_D_LUT4_Z_C_CCU2C_COUT_CIN_..._CCU2C
2.42 ns logic, 5.86 ns routing
```

Seeds 2 and 3 ended in the scan's `lower_ended` through the run FIFO's
fetch into its block RAM's clock enable, with 6.5 to 7.0 ns of routing,
logic that the change did not touch. The candidate of the release is now a
register computed every cycle, and so is the abort code, so neither compare
nor overflow sits in an enable. At 3fc8611 all three seeds pass, and seed 2
ends in the merge loop's S1 as in the second round:

```
clk-to-q  0.40  0.40 Source merge.queue_held[0]_LUT4_D_Z_TRELLIS_FF_Q.Q
setup     0.00  8.01 Source merge.s1_held_TRELLIS_FF_Q_13.M
1.69 ns logic, 6.32 ns routing
Info: Max frequency for clock 'clk': 124.83 MHz (PASS at 120.00 MHz)
```

Seed 4 and grade 7 were not run. The simulation assertions are left out of
synthesis by `ifndef SYNTHESIS` (read_slang defines `SYNTHESIS`).

## Vote with the network and dot tests

The component engine was synthesized alone at 6e60904 (before) and at the
fourth tuning attempt's RTL (fe9889e, which adds the `8*s >= 7*n` and dot
tests and the `VOTE_DOT_PIXELS` port), then placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120
--placer heap --timing-allow-fail` on seeds 1 and 2. As before, the scripts
stayed in the build folder.

| Engine | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | CCU2C | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| 6e60904 | 117.9 | 130.9 | 7,702 | 898 | 8,344 | 44 | 9 |
| fe9889e | 132.7 | 121.3 | 7,800 | 1,011 | 8,412 | 44 | 9 |

The new tests cost 98 LUT4, 113 CCU2C and 68 flip-flops and no multiplier,
because their fractions are fixed and `7*n`, `31*n` and `7*area` are shifts
and subtractions. None of the four critical paths passes through the vote:
they start in the merge loop's ready queue and accumulator take and, on seed 2
before, in the run FIFO. The spread between seeds is larger than the change.
Seeds 3 and 4, the static placer and grade 7 were not run.

## Return engine with path compression

The component engine was synthesized alone at cff7fb6 (before) and at
259b36c (the return engine's second pass, whose logic 0283554 keeps and only
writes differently for Icarus), with `read_slang` of its twelve files and
`synth_ecp5 -top component_engine`, then placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120
--placer heap --timing-allow-fail`, two seeds side by side on a loaded
machine and seed 3 of 259b36c afterwards. As before, the script stayed in
the build folder.

| Engine | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | CCU2C | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| cff7fb6 | 123.5 | 123.4 | not run | 7,864 | 1,024 | 8,500 | 46 | 9 |
| 259b36c | 123.7 | 128.8 | 123.8 | 8,154 | 1,037 | 8,544 | 46 | 9 |

The second pass costs 290 LUT4, 13 CCU2C and 44 flip-flops, part of which
may be the spread between ABC runs (known issue 9). No critical path of
259b36c passes through the ticket pools. Seed 1 ends in the controller, from
`hold_first` into the operation queue's push, with 5.69 of its 8.08 ns in
routing, and seed 2 in the vote, from the sampled voting block into
`stroke_limit`, and seed 3 in the scan, from the run ring's block RAM into
`ring_q`. All three seeds of 259b36c meet 120 MHz. Seed 3 of
cff7fb6, seed 4, the static placer and grade 7 were not run.

# Band buffer out of context at grade 7

The band buffer with its SDRAM controller was synthesized alone and placed
and routed at grade 7 on heap seeds 1 to 3, with `clk` (core_clk) at 120 MHz
and `sdram_clk` and `sdram_forward_clk` at 175 MHz, a third above their
clocks:

    UNIT=band_buffer UNIT_EXTRA="-Wno-duplicate-definition flow/ooc/sdram_pins_fabric.sv" \
      SYNTH_OUT=build/band/band_buffer yosys -q -l build/band/synth.log -c flow/unit_synth.tcl
    SEEDS="1 2 3" bash flow/ooc.sh build/band/band_buffer.json build/band/ooc 7 \
      "clk=120 sdram_clk=175 sdram_forward_clk=175"

An out-of-context run has no I/O cells, so flow/ooc/sdram_pins_fabric.sv
replaces the SDRAM pin cells (ODDRX1F, IDDRX1F, BB) by fabric flops and a
loopback mux. The library copies of these cells come from Yosys's cell
library, and the warning switch lets the stand-ins take their place. The
forwarded clock's cell has constant inputs and becomes a toggle flop, so
that `sdram_forward_clk` is timed as well. Its figure (850 to 1,129 MHz)
means nothing else. The before column was run with a first version of the
stand-ins, a1 and a2 with a second, and a3 and a4 with the committed one.
Only the committed one leaves a flop on the forwarded clock. Without it,
flow/ooc.sh stops at the untimed clock without writing its summary, so the
earlier figures were read from the nextpnr logs. Columns a2 and a3 hold the
same RTL and differ only in the stand-ins, and their spread is what
placement alone does here.

## Causes and fixes

On the SDRAM side the write FIFO's block RAM drove the controller's stage
register straight from its output, 5.05 ns clock to output and 1.8 ns of
wire. The write FIFO is now a module of its own (rtl/sdram_write_fifo.sv)
that instantiates its DP16KD with REGMODE OUTREG, because Yosys maps no
output register. Its read side keeps two words in flight, one in the RAM's
read stage and one in its output register, each held while the stage after
it is full, and the controller takes the word from the output register
(0.86 ns clock to output). The band's own stage register is gone. The
controller's command decision was the next limit. A command now always
enters the controller's second entry, where its load flags (`head_small`,
`head_last`, the row and block sums) are worked out, and moves to the head
as a whole. The slow command flags a bank are decoded from the candidate a
cycle earlier, and a simulation assertion checks every cycle that they
equal the decision they stand for.

In core_clk the worst paths ran from the page table through the push
decisions. The color writer's abort flag, the record drop and the page done
wish are now registers. Each takes in the abort requests already registered
for the page table, so the color writer still stops a line at the same
pixel. A record is decided from its second cycle in the band, one cycle later
than before, and an abort after that is caught where it was before (the
record is written but not counted). Attempt a4 registered the arbiter's word
and push on their way into the write FIFO's block RAM, with a chunk then
starting only with room for 33 words. It made core_clk worse and was not
kept.

## Figures

MHz after routing, heap seeds 1 to 3:

| Run | RTL | Stand-in | core_clk (120) | sdram_clk (175) |
|---|---|---|---|---|
| before | dd6509e | first | 103.7, 105.6, 110.6 | 146.4, 145.9, 139.3 |
| a1 | write FIFO output register, controller second entry, registered lookups | second | 99.5, 106.6, 103.1 | 149.3, 148.0, 164.5 |
| a2 | 6c740a8 (a1 and the decoded slow command flags) | second | 103.8, 107.8, 111.0 | 164.6, 157.9, 159.5 |
| a3 | 6c740a8 | 4639473 | 110.5, 104.0, 109.0 | 154.0, 152.9, 166.2 |
| a4, not kept | 6c740a8 with the arbiter's word registered | 4639473 | 100.7, 106.7, 96.3 | 158.5, 153.5, 153.0 |

The grade 7 record (runs/ooc-grade7, cff7fb6, another stand-in) had core_clk
at 118.7, 114.2 and 113.6 MHz and sdram_clk at 147.1, 151.4 and 158.5 MHz.
Our before column, from dd6509e with our stand-in, is 5 to 13 MHz lower on
core_clk, and the difference was not traced.

Cell counts of `flow/unit_synth.tcl` without the stand-in, against the
unit baseline (5,379 LUT4, 2 DP16KD at 278ff0b, and the same at dd6509e):

| RTL | LUT4 | CCU2C | Flip-flops | DP16KD | DPR16X4 |
|---|---|---|---|---|---|
| dd6509e | 5,379 | 529 | 3,169 | 2 | 140 |
| 6c740a8 | 5,813 (+8.1%) | 529 | 3,178 | 2 | 140 |

The band's LUT4 count moves by 5 to 19% between ABC runs on small changes
(README, known issue 9), so a growth of 8% says little about the logic.
With the stand-ins, the RTL of 6c740a8 gave 5,951 LUT4 in a2 and 6,053 in
a3, whose stand-ins differ by a few cells.
The flip-flops grew by 9: the stage register's 33 went, and the second
entry's flags, the decoded slow flags and the registered lookups came.

## Worst paths

sdram_clk, a3 seed 3 (6.02 ns, 1.85 ns of it logic): from a controller flop
through six LUTs of the word decision (`issue_word`, `load`, `prepare_next`)
to the head entry's load enable.

```
clk-to-q  0.46  0.46 Source controller.refresh_due_LUT4_A_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_3.Q
logic     0.21  2.31 Source controller.prepare_next_LUT4_Z_C_LUT4_Z.F
routing   1.21  4.73 Net controller.head_last_LUT4_D_Z_PFUMX_ALUT_Z_TRELLIS_FF_DI_Q_LUT4_C_Z_LUT4_D_Z[1] (62,7) -> ...
setup     0.00  6.02 ... controller.head_last_..._TRELLIS_FF_Q.CE
```

core_clk, a3 seeds 1 and 2 (9.05 and 9.62 ns): the arbiter's source mux
into the write FIFO's block RAM data input, whose setup is 0.20 ns and
whose route is long. Seed 3 (9.17 ns) ends on the ring's `alloc_slot`
enable, from the color writer's entry through the line allocation.

```
logic     0.21  6.70 Source data_word_LUT4_Z_15.F
setup     0.20  9.05 Source write_fifo.memory.DIA14
```

In a4 the worst core_clk paths moved elsewhere and grew: on seed 1 from
the record count through the arbiter's decision into the new push register's
enable (9.94 ns, 8.23 ns routing), on seed 3 from the color writer into the
record slice (10.39 ns, 8.51 ns routing).

## What is not met or not checked

Neither clock reaches its target on any seed. sdram_clk gained 8 to 27 MHz
and is limited by the controller's word decision into the load enables of
the command entries, six LUTs with about two thirds routing. core_clk did
not move beyond placement noise. Its limits are spread over the arbiter's
word into the block RAM, the line allocation and the record path, each with
three quarters routing. Two attempts were made on sdram_clk (the output
register with the command entry flags, then the decoded slow flags) and
two on core_clk (the registered lookups, and the arbiter's word in a4), so
neither clock has had the three attempts that the rule asks for. Columns a2
and a3 are one attempt measured twice.

The block RAM's output register in its 36-bit mode is taken to follow port
B's clock and output enable for all 36 bits, as nextpnr's timing model and
the PDPW16KD primitive (which has only the read side's enable) imply. OCEA
is tied high, as nextpnr ties it for that primitive. This was not checked on
a part. The netlist simulation model (tb/models/ecp5_netlist_sim.sv) now
models that register, but `make netlist-smoke` was not run.

The abort cases were seen to fail on a broken copy whose color writer never
sees its page's abort (`color_abort_ignored` in tests/cases/band/faults.txt:
"the band still holds 2 slots and 0 records" in abort_phase_k). A copy with
a plain registered lookup, a cycle late and without the pending requests,
passed all seven abort cases it was run on (abort_phase_b to abort_phase_h,
around a line start), so the testbench does not tell that form from the
committed one. The committed form was kept because it needs no argument
about a line that starts in the cycle between. `--corrupt` on abort_phase_d
flipped an expected word after the abort, which the prefix rule for an
errored page does not compare, so that check says nothing here.

## Grade 7 read window

The controller's random test now also runs at grade 7, with the model's
capture span taken from the grade 7 IDDRX1F setup and hold
(`tests/cases/band/loop7.txt`, `tb/unit/band/run.py --loop-window 2`). On
6c740a8 2.76 and 6.08 ns passed and 2.74 and 6.10 ns ended in a wrong read
word on seeds 1 and 2, and 2.72, 2.75, 6.12 and 6.15 ns at grade 8 gave
their listed outcomes as before. In 1 ps steps on seed 1 with the grade 7
binary of that run:

```
2.752: FAIL: read word 661 is f38fc58f, expected ee4cf4a6
2.753: tb_controller: 8000 commands, 200798 words written, 200557 read, 532946 cycles, 504 refreshes
6.084: tb_controller: 8000 commands, 200798 words written, 200557 read, 532946 cycles, 504 refreshes
6.085: FAIL: read word 661 is 11b30b59, expected ee4cf4a6
```

so the simulated window is 2.753 to 6.084 ns, the I/O budget's 2.75 to 6.08.

## Tests

On 6c740a8, `tb/unit/band/run.py --lint --loop-window 2` passed lint, the
loop windows of both grades and all 33 band cases (the 14 before and the 19
abort cases), and `--faults` caught the four broken copies of the band
(before color_abort_ignored was added). On the final RTL (6c740a8, which
f2a48fb and a52f93d do not change) `--faults` caught all five broken copies,
color_abort_ignored by abort_phase_k, and the top-level tests lint, xcheck,
pages, stalls, sdram_alone and drain_error passed. `make synth` synthesized
the whole design with its side and gearbox checks passing, and both write
FIFOs' block RAMs have REGMODE OUTREG. A command now spends a cycle more in
the controller when it finds the controller idle. The band cases' SDRAM
efficiency was not compared with the figures before the change. The other
top-level tests, the planted bugs, packing, `make netlist-smoke` and the
Icarus runs of the band cases were not run.

The static placer, a fourth seed and a whole-design place and route with
these changes were not run.

## Third attempt, a5 (cfc1ffc, not kept)

A fresh run of the head (4907cd3, the RTL of 6c740a8 for the band) with the
committed stand-in gave exactly the a3 figures, so the runs repeat. For every
`core_clk` register input within 0.6 ns of the worst one we read the arrival
from nextpnr's detailed report and traced its fan-in cone through the
synthesized netlist. The worst inputs fell into a few groups on every seed:

| Group (head, seeds 1 to 3) | Worst arrival, ns | Inputs | What drives them |
|---|---|---|---|
| write FIFO block RAM data (DIA, DIB) | 8.85, 9.42, 8.85 | 9 to 18 | the arbiter's source mux of four stage heads and the record's word, five LUTs deep |
| page table registers | 8.51, 9.00, 8.77 | 76 to 117 | the engine's page lookup (`eng_page_odd`, `parity_seq`, `page_used`, `page_tag`, `page_refused`) into the enables of `page_release`, the ring counts (`in_use` compared with the ring size) into `color_allocate`, and `line_finish` |
| arbiter registers (enables) | 8.18, 8.96, under 8.2 | 13 to 26 | `record_request` through `ring_records`, `data_free` and the chunk FIFO counts |
| record slice (257 enables) | 8.32, under 8.3, 8.45 | 257 | `record_ready`, which waits on the command FIFO's slot |
| `alloc_slot` enables | 8.13, 8.03, 9.17 | 14 | `color_allocate` and the rollback lookups by `color_entry` |

On `sdram_clk` every seed ended in the controller's word decision
(`issue_word`, `load`) into the enables of the command entries and of the
current command, six LUTs with two thirds routing, as in a3.

We changed, each with a simulation assertion or an argument for the
register standing in for the decision:

- The record slice's data loads in every cycle in which the slice is empty,
  so its 257 enables come from `record_valid` alone. Nothing reads the data
  while the slice is empty, and a full slice holds it.
- The record's next word is a register (`record_word`), word 0 outside a
  move and stepped on each push, so the block RAM's data is one multiplexer
  of stage heads and registers. Asserted against `word_of(record, moved)`.
- The arbiter picks its source and chunk in every idle cycle; only the move
  waits for room and the record's decision. Neither is read while idle.
- `in_use_full` and `release_none` are kept beside the ring counts from the
  same next values and replace the three compares at a line start. Asserted
  every cycle.
- The engine's release line reaches `page_release` through a register, so
  the engine's page lookup drives three flops. The reader sees a release one
  cycle later.
- In the controller, `word_go` keeps the AND of the four word flags
  (`current_hit`, `stale`, `current_ready`, `word_blocked`), worked out from
  their next values, so `issue_word` waits on one flag. Asserted every cycle.

MHz after routing, heap seeds 1 to 3, the same commands, three seeds side by
side on a machine loaded by other work (a 1-minute load of 13 to 70):

| Run | RTL | core_clk (120) | sdram_clk (175) |
|---|---|---|---|
| head | 4907cd3 (6c740a8) | 110.46, 103.97, 109.03 | 153.99, 152.93, 166.17 |
| a5 first form, seeds 1 and 2 | record word from the next count, without the release register | 101.77, 101.70 | 159.13, 168.63 |
| a5 | cfc1ffc | 99.30, 100.68, 101.61 | 158.50, 166.36, 155.21 |

`core_clk` fell on every seed. The block RAM data path left the top of the
list, but the page table's lookups did not get shorter where it mattered.
In a5 each seed ends in three or four page table registers (the abort and
notify flags of the engine's page, `abort_pending` and `band_abort`), whose
cone is still the engine's page lookup and the color writer's page start:

```
clk-to-q  0.46  0.46 Source color_next_seq_TRELLIS_FF_Q_2.Q
routing   2.17  2.63 Net color_next_seq[1]
routing   1.64  5.34 ...
routing   1.77  7.32 ...
setup     0.00 10.07 ... (page table, abort flags)
2.08 ns logic, 7.99 ns routing
```

In the first form the record word took its index from the arbiter's next
count, and with it the write FIFO's ready, so it became a six-LUT path of
its own (9.47 ns on seed 2). On `sdram_clk` the controller's limit moved
into `word_go`'s own input (6.01 to 6.44 ns): the row compare behind
`current_hit` plus the AND is as long as the path it replaced, and the
seeds stayed within the spread that placement alone gives (a2 against a3).

The band testbench passed on cfc1ffc (`--lint --loop-window 2`: lint,
both loop windows as listed, all 35 cases) and none of the new assertions
fired. `--faults` was not run on it. Because neither clock gained, the
attempt is not kept: commit 8d22ba6 returns band_buffer.sv and
sdram_controller.sv to the head's RTL, so the band testbench results above
for 6c740a8 stand for the branch. Synthesis of cfc1ffc without the stand-in
gave 5,253 LUT4 (-2.3% against the baseline's 5,379), 529 CCU2C, 3,227
flip-flops, 2 DP16KD and 140 DPR16X4, against 5,813 LUT4 at 6c740a8.

This is the third attempt on each clock, so both targets stay missed with
their best figures, a3's (core_clk 104.0 to 110.5 MHz, sdram_clk 152.9 to
166.2 MHz). What the cones show for a further try: on `core_clk` every
group meets in the page table's lookups by an entry that the same cycle
works out (`engine_entry` from `eng_page_odd`, `color_entry` and
`color_next_seq` at a page start, `read_entry` with the `record_read`
compare of `line_finish`), so a lookup table per stream, updated beside the
page table as the abort flags already are (`color_aborted`), rather than
more registers on single paths; on `sdram_clk` the word decision itself
would have to be taken a cycle earlier with its own row compare, which
changes the controller's command timing and needs the controller test's
model checks again. Neither was tried.

## Controller mapped alone (c77fbcb)

The grade 7 layout of 5ae855b (runs/release-2.0-fourth) missed `sdram_clk`
on its committed seed in one of the controller's row hit registers, seven
LUT and mux stages. In the synthesized controller alone, ABC had mapped
`current_hit` as three LUTs and six PFUMX and L6MUX21 muxes and `head_hit`
as two and six, because a module's paths may grow to the delay of its
deepest one and the wide muxes cost little in `synth_ecp5`'s delay model.
Commit c77fbcb maps the controller as a module of its own, with four-input
LUTs and 800 ps a net (flow/synth_map.tcl), and registers a third flag of
each timing rule's wait so that no count compare lies on a decision path.
Counted on the controller alone, its deepest register input is five LUT
levels (one of them) and every other one four or less.

The same commands as above, heap seeds 1 to 3, three seeds side by side
while a release run loaded the machine:

| Run | RTL | core_clk (120) | sdram_clk (175) |
|---|---|---|---|
| before | 4accfcc | 115.90, 111.05, 106.88 | 152.51, 141.84, 150.47 |
| controller alone | c77fbcb | 108.05, 113.95, 114.52 | 165.56, 152.14, 143.51 |

On every seed of c77fbcb `sdram_clk` now ends outside the controller's
decisions, on the DQ enable: from a controller flop through three LUTs of
the word path and the enable's OR, out of the controller unregistered, and
through a LUT of the PHY into the wrapper's `released` flop (6.04 to
6.97 ns, 1.50 ns of logic; 1.45 to 2.79 ns on the longest route, which
crosses to the stand-in flops). Before, every seed ended in the controller's
own entries and registers. `core_clk` ends in the write FIFO's block RAM
data inputs from the record path, as before. Neither target is met, and
the band's out-of-context figures stay those of a3 in the README. The
whole-design layout of c77fbcb is the check that counts
(runs/release-2.0-fifth).

`flow/unit_synth.tcl` without the stand-in: 5,489 LUT4 (+2.0% over the
baseline; 5,406 at 4accfcc), 533 CCU2C, 3,545 flip-flops, 2 DP16KD, 140
DPR16X4. The band testbench (`make unit-band`) passed lint, both loop
windows as listed, all 35 cases, and caught all eight broken copies, among
them `wait_flag_not_stepped`, a wait whose soon flag is not stepped, caught
by the new assertion in the short case. The random controller test gave the
same words, cycles and refreshes as 4accfcc on seeds 1 to 8.

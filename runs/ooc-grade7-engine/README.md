# Component engine on two clocks, out of context at grade 7

Commit aed3302. The engine was synthesized alone and placed and routed at
speed 7 with the heap placer on seeds 1 to 3, three processes side by side
on a machine loaded by other work:

    UNIT=component_engine SYNTH_OUT=build/eng/component_engine yosys -q \
      -l build/eng/component_engine.log -c flow/unit_synth.tcl
    SEEDS="1 2 3" bash flow/ooc.sh build/eng/component_engine.json build/eng/ooc 7 \
      "clk=120 loop_clk=105"

`clk` is `core_clk`, judged against 120 MHz as every unit, and `loop_clk`
against 105 MHz, a third above 78.75 MHz. The run extractor, the run FIFO's
write side, the output FIFOs' read sides, the handshakes' core ends and the
ticket lookups are on `clk`, the rest of the engine on `loop_clk`.

## Results

| Seed | clk, MHz | loop_clk, MHz | clk to loop_clk, ns | loop_clk to clk, ns |
|---|---|---|---|---|
| 1 | 123.44 | 105.60 | 1.92 | 2.33 |
| 2 | 121.95 | 104.21 | 1.82 | 2.38 |
| 3 | 123.59 | 103.58 | 1.98 | 2.56 |

`clk` meets 120 MHz on all three seeds. `loop_clk` meets 105 MHz on seed 1
and misses by 0.8 and 1.4 MHz on seeds 2 and 3, so at 78.75 MHz it keeps a
margin of 32 to 34% out of context. The engine on one clock reached 107.1,
111.8 and 108.5 MHz at grade 7 on the same seeds (runs/ooc-grade7, commit
cff7fb6). The two columns of delays are nextpnr's longest paths between the
clocks, all far inside the bound of one core period (11.11 ns). Out of
context they say little about the whole device, where the crossing check
has to hold them.

Synthesis (`synth_ecp5`) against the unit baseline of 278ff0b:

| Cell | 278ff0b | aed3302 | Growth |
|---|---|---|---|
| LUT4 | 7,936 | 8,280 | 4.3% |
| CCU2C | 1,037 | 1,055 | 1.7% |
| Flip-flops | 8,553 | 8,644 | 1.1% |
| DP16KD | 46 | 46 | 0 |
| MULT18X18D | 9 | 9 | 0 |
| DPR16X4 | 204 | 204 | 0 |

The first two-clock commit, 6f9c9c6, took 8,184 LUT4 and the same other
cells.

## Worst paths

On seeds 2 and 3 `loop_clk` ends in the merge loop's S1, from the operation
queue (`queue_held`) through the ready-slot select into `s1_held`, 9.6 ns of
which 7.0 and 7.7 ns are routing. This is the same path that limited seed 2
of the engine on one clock, and the crossings do not touch it.

On seed 1 it ends in a path of ours, 9.47 ns with 7.76 ns of routing: from
the run FIFO's head ring (`popping`) through the overrun bit of the head
entry, `head_overrun_abort` and `abort_now` into the clock enable of the
voting block's sample registers (`max_edge_sampled`). Those registers load
only in `ST_IDLE`, where `abort_now` is never set, but they are written in
the branch that `abort_now` guards. Loading them in a block of their own,
on the state and the head kind alone, takes `abort_now` off the path. That
change is not made or measured.

`clk` ends on seeds 1 and 3 in the lookup request (`tres_req_valid` through
the port B state into the verdict table's write enable, 8.1 ns with 6.3 ns
of routing) and on seed 2 in the union table's port B block RAM output into
`looked` (8.2 ns, of which 5.05 ns is the block RAM's clock to output).

## The first attempt

On 6f9c9c6, seeds 1 and 2 reached 98.3 and 101.6 MHz on `loop_clk`. Both
ended in the controller's pop of the run FIFO: from the scan and the page
start logic through `after_pop` into the FIFO's `fetch`, which was the read
enable of its seven block RAMs, 10.2 ns with 8.0 ns of routing, 2.9 ns of
it the last route to the block RAMs' clock enables. Commit aed3302 reads
the block RAM at the read pointer in every cycle and keeps the word only on
a fetch, and takes the abort entry's pop from the head and the state alone.
`fetch` now only moves registers beside the controller. Seed 3 was not run
on 6f9c9c6.

## Not checked

The whole design was not placed and routed with the new engine, and no
crossing check was run on a routed netlist with two clocks. No hold check
was run.

## Voting block enables (91c7738)

The voting block's sample registers now load in a process of their own, on
`state == ST_IDLE` and the head entry's kind, the same condition as before.
`abort_now` is never set in `ST_IDLE` because `page_open` is low there, so
the registers load in exactly the same cycles and the path from the run
FIFO's head through `head_overrun_abort` and `abort_now` no longer reaches
their enables. The head of the branch, 4907cd3, has the bounded finds and the
relink pass since aed3302, so it was run again as the before column. The same
commands as above, three seeds side by side, on a machine with a load of 13
to 20 from other work:

| Seed | clk, 4907cd3 | clk, 91c7738 | loop_clk, 4907cd3 | loop_clk, 91c7738 |
|---|---|---|---|---|
| 1 | 122.52 | 118.32 | 100.51 | 110.17 |
| 2 | 114.76 | 134.41 | 103.09 | 104.62 |
| 3 | 106.35 | 129.35 | 108.75 | 102.72 |

At 4907cd3 the overrun abort path was no longer the worst one on any seed:
seed 1 ended in the merge loop's S2 (`match_last` into the last link write,
9.95 ns), seed 2 in the scan's lower window (from the run FIFO's head tag,
9.70 ns, 8.05 ns of it routing), seed 3 in the merge's mark table. The
voting block's own `stroke_limit_1` product (a multiplier from the sampled
`min_stroke`) was within 0.8 ns of the limit on seeds 1 and 3. `clk` missed
on seeds 2 and 3 at 4907cd3, in the ticket pools (seed 3: `b_next` through
`walk_request_core` into the verdict table's write enable, 9.40 ns with a
3.85 ns last route).

After the change `loop_clk` meets 105 MHz on seed 1 only, and `clk` misses
on seed 1. The seeds' spread (up to 28 MHz on `clk` between seeds of one
netlist) is much larger than anything the change moves, so the table says
little about the change itself. What limits each seed now:

```
seed 1 loop_clk 9.08 ns (2.35 logic): scan.fetched -> 11 LUTs of the fetch test -> scan.fetched CE
seed 2 loop_clk 9.56 ns (2.48 logic): merge.match_last -> entry select, absorb and swap -> link write entry -> merge.last_entry DI
seed 3 loop_clk 9.73 ns (2.14 logic): merge free ring and op queue state -> drained -> upper_ring CE (ST_FLUSH)
seed 1 clk      8.45 ns (5.05 logic): union table port B block RAM DOB0 -> tickets.looked
```

Neither of the `loop_clk` misses is in S1. Seed 2 is S2's decision in one
cycle: `match_last` and `match_survivor` pick the entry among the survivor,
the last write and the held entry, its kind gives `open_root`, that gives
`absorb`, `take_survivor` and `decide`, `swap` reads the entry's mark, and
the link write entry is a multiplexer of all of these (eight LUTs). The fix
we would make is to work out the decision flags for each of the three
candidate entries side by side from registers and let `cached` and
`match_last` pick the result last, as the S2 compares already are; that is
a change of the merge loop's forwarding and was not made. Seed 3 is the
controller's `drained`, an AND of about a dozen idle flags from the merge,
the queues, the writes and the returns, into the enables of the hold
bookkeeping in `ST_FLUSH`. A registered `drained` cannot simply replace it,
because the flush operation is issued in the cycle that enters `ST_FLUSH`
and a flag from the cycle before would miss it; it would need an extra
settle cycle in each state that waits on it, which changes the engine's
cycle count and the merge model's schedule. Neither was made.

Synthesis at 91c7738: 8,390 LUT4 (+5.7% over the unit baseline), 1,077
CCU2C, 8,865 flip-flops, 48 DP16KD, 9 MULT18X18D, 204 DPR16X4; 4907cd3 gave
8,497 LUT4 and the same other cells.

On 91c7738, `tb/unit/component_engine/run.py` passed its 29 cases and
`--faults` caught all 17 broken copies (three side by side,
`ENGINE_JOBS=3`). The cases run only by name or with `--all`, the top-level
tests and a whole-design place and route were not run with the change.

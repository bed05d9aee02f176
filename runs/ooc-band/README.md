# Band buffer, SDRAM controller and layer builder out of context

The band buffer (with its SDRAM controller, crossing FIFOs and stage FIFOs)
and the layer builder were each synthesized alone with `synth_ecp5` and
placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --seed N --timing-allow-fail`. A pre-pack script set
core_clk (`clk`) to 120 MHz and `sdram_clk` to 175 MHz, a third above 90 and
133.33 MHz, so both domains were timed in one run. An out-of-context run has
no I/O cells, so `sdram_phy` was replaced in the build folder by a stand-in
that puts the same signals through fabric flops, and the figures say nothing
about the pins. The scripts stayed in the build folder because of
`--timing-allow-fail`.

The figures before the work come from commit faf4c58 and those after it
from commit 3904aab. The layer builder was
not changed, so its figures from faf4c58 hold for 3904aab too.

## Causes and fixes

In the band's core_clk logic the worst paths were decision cones that ran
through carry chains. The code writer compared each beat's line with the
current line and worked out the next slot and the chunk address behind it,
the reader checked its read credit with a subtract and compare and then
updated three counts with chained adders, the record check compared the
look-ahead record's bottom line on its way into the page table, and the
page table's slot counts added the allocation and the release in series.
We moved each compare or add off the decision. The beat's line is compared
as the beat enters its buffer, the next slot and the code block of each page
are kept in registers, the read credit is checked against a whole chunk with
the chunk size in a register, the counts are picked from values worked out in
parallel, the record compare and the release limits are registered (the
reader spends one more cycle per fetched record and sees a release two
cycles after it happens), the first and last pixel of a color line are flags,
and the page of each parity is a register. The stage FIFO counts are picked
from precomputed values in the same way. Each step kept the band unit
testbench passing (11 cases against the model's packets, 20 controller
seeds with the SDRAM model's timing checks).

In the sdram_clk domain the write data left the FIFO's block RAM (4.1 to
4.3 ns clock to output) into a mux in front of the controller's data
register, and the controller's timing rules decoded the slow command and
subtracted before comparing. The write data now goes from the RAM into a
register of its own and then into two slots with no mux, each wait flag
comes from the count before the step, the row crossing and the init count
are registered, and the slow command is decoded into one flag a bank when
it is registered.

The 7.80 ns core_clk to sdram_clk crossing of the first whole-design run
was not a pointer or data path. Each crossing FIFO holds both its sides in
the AND of the two domain resets, so the core reset from `clock_reset`
reached the sdram_clk synchronizer flops of the FIFO on the far side of the
die through two LUTs (heap seed 2, from that run's log):

```
clk-to-q  0.40  0.40 Source clocks.core_reset.first_TRELLIS_FF_DI.Q
routing   4.28  4.67 Net clocks.core_reset.first_TRELLIS_FF_DI_Q (25,85) -> (88,52)
routing   2.23  7.08 Net ... (88,52) -> (119,67)
setup     0.29  7.80 Sink g_sides.back.band.read_fifo.write_sync_rst_TRELLIS_FF_Q.LSR
```

The band buffer now gives its FIFOs a release of the core reset from two
flops of their own, so that path starts beside the FIFOs. The SDRAM reset
leaves `clock_reset` as a ref_clk level and each band buffer releases it
through its own two flops, so no sdram_clk reset net crosses the die
between the two SDRAMs. The Gray pointer and data paths were already
registered on both sides. Out of context the worst crossing paths are now
these reset paths (1.5 to 1.9 ns each way):

```
clk-to-q  0.40  0.40 Source fifo_reset_pipe_TRELLIS_FF_DI.Q
routing   0.66  1.05 Net fifo_reset_pipe_TRELLIS_FF_DI_Q[0] (19,12) -> (20,12)
routing   0.44  1.67 Net fifo_reset_pipe_TRELLIS_FF_DI_Q_LUT4_C_Z (20,12) -> (21,12)
setup     0.29  1.96 Source read_fifo.write_sync_rst_TRELLIS_FF_Q.LSR
```

## Figures

Band buffer, MHz (target 120 for core_clk, 175 for sdram_clk):

| Placer, seed | core_clk before | core_clk after | sdram_clk before | sdram_clk after |
|---|---|---|---|---|
| heap 1 | 87.7 | 115.1 | 157.6 | 177.9 |
| heap 2 | 89.8 | 106.3 | 160.4 | 179.7 |
| heap 3 | 93.2 | 105.0 | 146.3 | 177.8 |
| heap 4 | 94.8 | 106.2 | 160.3 | 175.5 |
| static 1 | | 115.5 | | 191.7 |
| static 2 | | 116.0 | | 177.8 |

The layer builder (faf4c58, unchanged since) reached 128.4, 126.4, 129.0
and 129.6 MHz on heap seeds 1 to 4, so it meets 120 MHz on all four. The
static placer was stopped on it after about ten minutes with block RAM
overlap still at 43%, as the earlier out-of-context record found for other
units.

| Band buffer (synth_ecp5) | LUT4 | CCU2C | Flip-flops | DP16KD | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|
| before | 4,738 | 477 | 2,359 | 2 | 140 |
| after | 4,914 | 490 | 2,635 | 2 | 140 |

Worst paths after, from the reports:

```
sdram_clk, heap 4: clk-to-q 4.10 write_fifo.memory.0.0.DOB -> setup 5.70 write_stage_data (4.10 logic, 1.60 routing)
core_clk, heap 3:  out_skid count -> reader and page table -> 9.53 ns (2.02 logic, 7.51 routing)
core_clk, heap 4:  color writer pixel decision -> color chunk FIFO -> 9.41 ns (2.03 logic, 7.39 routing)
```

## What is not met or not checked

core_clk in the band buffer misses 120 MHz. The best seed reaches 116.0 MHz
and the heap seeds 105 to 115 MHz. Three attempts went into it: the code
writer's compares and address adders, the reader's credit, counts and
record check, and the color writer's line flags with the page table's
parallel counts. A fourth, which gave each stage FIFO a registered room
flag in place of its count compare, reached 99.3 and 104.5 MHz on heap
seeds 1 and 3 and was not kept. What limits it now is routing, three
quarters of each worst path, through cones of eight to ten LUTs that join
the stage FIFO counts, the page table's four-entry arrays and the arbiter.

sdram_clk meets 175 MHz on all four heap seeds, but with little margin. The
block RAM's clock to output leaves about 1.5 ns for the route to the first
register, and on earlier netlists the FIFO's own fetch logic into the read
port of that RAM (inside `async_fifo`, which was not changed) reached
5.8 ns.

Not run: a whole-design place and route, so the routed crossing delays and
the per-side SDRAM reset are not yet checked on the full die; the
top-level testbench with the new reset wiring; the band unit testbench under
Icarus. The band testbench was seen to fail on a corrupted expected word
(`--corrupt`, case short: word 3402 caught).

# Host link out of context at grade 7

The host link was placed and routed alone at grade 7, in the wrapper
flow/ooc/host_link_wrapper.sv, which puts every bridge and flash pin signal
through a fabric flop on ft_clk in place of the I/O registers. The core-side
ports (side words, soft reset requests, register handshake) stay ports, so
their paths into the link are not timed. Targets are a third above the
clocks, as in runs/ooc-grade7: core_clk 120 MHz and ft_clk 133 MHz.

```
UNIT=host_link_wrapper UNIT_EXTRA=flow/ooc/host_link_wrapper.sv SYNTH_OUT=build/link/host_link_wrapper \
  yosys -q -l build/link/host_link_wrapper.log -c flow/unit_synth.tcl
SEEDS="1 2 3" bash flow/ooc.sh build/link/host_link_wrapper.json build/link/ooc 7 "core_clk=120 ft_clk=133"
```

"Before" is commit dd6509e with the same wrapper, "after" is the link RTL of
dea0d92. runs/ooc-grade7 had 118.2 and 116.8 MHz (core_clk) and 121.1 and
133.7 MHz (ft_clk) on cff7fb6 with an older wrapper that was not kept, so
those figures are not directly comparable.

## Results

| Clock | Target | Before, seeds 1 to 3 | After, seeds 1 to 3 |
|---|---|---|---|
| core_clk | 120 | 110.8, 122.5, 125.2 | 148.2, 142.1, 139.9 |
| ft_clk | 133 | 131.6, 133.2, 135.5 | 135.4, 136.6, 137.4 |

Both clocks meet their targets on all three seeds after the change, and
flow/ooc.sh exits 0. The same two netlists routed at `--speed 8` (speed
argument 8 of flow/ooc.sh) give:

| Clock, grade 8 | Before, seeds 1 to 3 | After, seeds 1 to 3 |
|---|---|---|
| core_clk | 136.3, 141.3, 143.5 | 165.2, 167.8, 166.3 |
| ft_clk | 149.6, 155.8, 151.7 | 166.9, 156.7, 163.4 |

| synth_ecp5 | LUT4 | CCU2C | Flip-flops | DP16KD | DPR16X4 |
|---|---|---|---|---|---|
| host_link, unit baseline (278ff0b) | 1,924 | 168 | 1,204 | 2 | 50 |
| host_link, dea0d92 | 1,984 | 168 | 1,272 | 2 | 50 |
| wrapper, dd6509e | 1,889 | 168 | 1,279 | 2 | 50 |
| wrapper, dea0d92 | 1,912 | 168 | 1,347 | 2 | 50 |

The link grows by 3.1% in LUT4 against the unit baseline and not at all in
block RAM. The 68 flip-flops are the two output registers and their valid
bits and the two empty-count flags.

## Causes and fixes

Before the change, core_clk ended on all three seeds in the side writer's
remaining count. The count's zero test picked the branch of the writer's
word mux, and with the packet-start and error conditions it took seven or
eight logic steps to reach the queue's block RAM data input (seed 1):

```
clk-to-q  0.46  0.46 Source link.g_side[0].writer.remaining_next_LUT4_Z_1_A_TRELLIS_FF_Q.Q
logic     0.21  5.94 Source link.g_side[0].queue.write_data_LUT4_Z_15_A_LUT4_B_Z_LUT4_Z.F
routing   1.93  8.83 Net link.fifo_push_word[46] (52,5) -> (53,22)
setup     0.20  9.03 Source link.g_side[0].queue.memory.0.0.DIA14
2.36 ns logic, 6.67 ns routing
```

The writer now keeps "no words left" in a flop of its own. Its next value
comes from the header's length compare, or from the old flag and a compare
of the count with one, so no carry chain lies ahead of it. The count itself
is unchanged. After the change the worst core_clk paths start at that flag
or at the writer's owed-error and page counts, and pass `quiet` and the
word mux in four or five logic steps to the block RAM's data input (6.75 to
7.15 ns, two thirds of it routing).

ft_clk ended on every seed at the queue's block RAM output, 4.85 to 5.05 ns
of clock to output, then the head slice's skid mux into `out_data` (7.38 to
7.60 ns). Yosys maps no DP16KD output register (REGMODE is always NOREG in
its ECP5 map), so each queue now has a fabric register straight behind the
block RAM with nothing in between, loaded when it is empty or when the head
slice behind it has room. Both enables come from flops, because the slice is
ready whenever its skid entry is empty, and the stream keeps one word a
cycle. The block RAM to register route is now 6.74 to 6.80 ns, and the
worst ft_clk paths of all seeds are in the command unit: from the flash
clock's state through `read_index` into the flash buffer's LUT RAM write
enable (7.32 to 7.39 ns, seeds 1 and 2), and from the acknowledge
synchronizer into the flash buffer's read register (7.28 ns, seed 3):

```
clk-to-q  0.46  0.46 Source link.command.flash.sck_TRELLIS_FF_Q_CE_..._TRELLIS_FF_Q.Q
logic     0.22  4.09 Source link.command.flash.read_index_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S1_B0_PFU...
setup     0.33  7.39 Source link.command.flash.buffer.0.11$DPRAM_COMB3.WRE
2.05 ns logic, 5.33 ns routing
```

Those paths lie in host_command.sv and flash_spi.sv, which this work did not
change.

## The scheduler's word cone

The scheduler's deepest ft_clk cones were six LUT levels in the synthesized
scheduler. One ran through the core restart's error line count, where the
cut mask line was subtracted with a carry chain fed from `side_take`.
Picking a precomputed count instead (commit 64c999e) cut the scheduler's
deepest cone to four levels with the same behaviour, and the scheduler's
worst routed endpoints fell from 6.8 to 7.1 ns to 6.2 to 6.5 ns. ft_clk then
reached 137.3, 147.8 and 147.4 MHz, the first seed still limited in the
command unit. The cost was in LUT4. ABC maps the whole flattened link for
the shallower depth, so host_link synthesized to 2,040 LUT4 in one form and
2,210 (+14.9%, over the unit rule) in an equivalent one. We reverted it
(dea0d92). With the other cuts in, the scheduler's worst routed endpoint
sits at 6.8 to 7.1 ns, which is 0.4 to 0.7 ns of slack at 133 MHz, and it
is not the limit of any seed.

## Soft reset request

The front side's soft reset request, the path that limited seed 1 of
runs/pnr-tenth, is now registered in side_pipeline.sv (d681124). In the
wrapper that request is a port, so this run does not time it. The whole
design was not placed and routed with this change.

## Tests

On the RTL of dea0d92, with `bash tb/top/run.sh NAME`, every test gave its
outcome of tests/cases/top/ci.txt: lint, registers, pages, stalls,
core_reset, soft_reset, soft_pulse, soft_tail, soft_walk, link_reset,
link_reset_late, link_page_end, cut_header, cut_payload, cut_boundary,
cut_zeros, cut_nested and reference_lost pass, and soft_walk_late,
cut_no_drop and reference_lost_hidden fail with their listed messages.
`make framing-test` passes.

## Not run

The whole design at either grade, seeds beyond 3, and the other units of `flow/unit_table.sh`, whose files did not change (only
host_link was synthesized for the table). The output register's LUT4-free
form was checked only in the netlist of the link, not in the flattened whole
design.

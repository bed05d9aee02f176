# Host link ft_clk logic out of context

We synthesized host_link with `synth_ecp5` and placed and routed it with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
heap --seed N --timing-allow-fail`, seeds 1 to 4. A pre-pack script set
ft_clk to 133 MHz and core_clk to 120 MHz, a third above 100 and 90 MHz. An
out-of-context run has no I/O cells, so a wrapper in the build folder put
every bridge pin signal through a fabric flop on ft_clk in place of the I/O
registers of host_pins. The scripts stayed in the build folder because of
`--timing-allow-fail`. The figures before the work come from commit a5d3fbf.

## Cause

Every long ft_clk path ran from the scheduler's choice of side through the
header of that side's FIFO. The scheduler picked a side, muxed its head word,
compared the header's kind and page with the side's killed and open pages,
and only then knew whether to drop the word or offer it to the port. That
answer became the side's ready, which the head slice turned into the enable
of its skid entry, and the same cone drove the error, page and state
registers of the scheduler. A header's zero length and a body's last word
were 11-bit compares in the same cone, and the restart number had a 32-bit
adder in front of the word mux. The worst paths of all four seeds had eight
to ten logic steps:

```
clk-to-q  0.40  0.40 Source link.g_side[1].head.out_data_TRELLIS_FF_Q_31.Q
routing   0.82  1.21 Net link.head_word[31] (45,12) -> (34,12)
...
routing   1.16  7.94 Net restart_ack_LUT4_C_Z_..._LUT4_D_Z (32,14) -> (46,13)
setup     0.00  7.94 Source link.scheduler.tx_word_LUT4_Z_4_D_LUT4_Z_C_TRELLIS_FF_Q.CE
2.27 ns logic, 5.68 ns routing
```

## Fix

The scheduler now works out each side's header decisions (killed, lost,
open, ends, empty, single word, commit event) from both heads in parallel
and registers them while it is in the pick state. A head does not move
before the header state takes it, so the registered decisions are those of
the header being sent. The drop decision holds through the body, which
replaces the separate dropping flag, the sched bookkeeping is decoded from
the registered event instead of the header's kind, the body has its own down
counter with a registered last-word flag, and the link's own words (zeros,
restart and error packets) leave on tx_ready alone because they are always
valid. The restart register holds the number of the next restart packet, so
no adder sits in the word path. The chosen side follows the pick in every
pick cycle, and the word mux has a copy of it in a kept process of its own.

The register slices load their skid entry whenever it is empty, so its enable
no longer waits for the consumer's ready. The port finds a full ring by a
compare of the two counts instead of a subtraction, and registers its
63-word write limit as a flag. The command unit registers its queue room
(from three compares of the count, picked by the push and the pop) and the
first-word flag of its packets, takes the last word of a reply from bit 1 of
the word index, and brings the flash buffer's word, whose distributed RAM
read is already two levels deep, through one final mux after the reply and
header words.

The packets, their order and the bus protocol are unchanged. The command
queue's room is the same value as before in the same cycle.

## Results

| | ft_clk MHz, seeds 1 to 4 | core_clk MHz, seeds 1 to 4 |
|---|---|---|
| Before (a5d3fbf) | 130.2, 125.9, 128.4, 128.5 | 150.2, 144.3, 139.2, 152.4 |
| After | 150.2, 156.2, 154.5, 157.0 | 127.4, 127.2, 129.0, 129.6 |

LUT levels were counted on the synthesized netlist from register to
register, with a PFUMX or L6MUX21 counted with its LUTs as one level and a
carry chain as one. We counted them twice: on the netlist as the whole-design
flow builds it (flattened before mapping, so ABC works across the units),
and with every unit mapped on its own and flattened afterwards.

| ft_clk register inputs | Deepest | At 6 levels | At 7 | At 8 |
|---|---|---|---|---|
| Before, flattened | 8 | 168 | 214 | 60 |
| After, flattened | 7 | 42 | 1 | 0 |
| Before, units mapped alone | 7 | 16 | 2 | 0 |
| After, units mapped alone | 5 | 0 | 0 | 0 |

After the change the worst ft_clk path of every seed starts at a FIFO block
RAM output (4.1 to 4.3 ns clock to output) and has one LUT, the head slice's
skid mux (seed 1):

```
clk-to-q  4.26  4.26 Source link.g_side[0].queue.memory.0.0.DOB10
logic     0.18  6.27 Source link.scheduler.head_lost_LUT4_Z_1_C_..._LUT4_D_Z_
setup     0.00  6.66 Source link.g_side[0].head.out_data_TRELLIS_FF_Q_28.M
4.44 ns logic, 2.21 ns routing
```

The core_clk logic was not changed, but it lost 10 to 20 MHz, because ABC
maps the flattened design differently once the ft_clk logic changes. Its
worst path on every seed is the side writer's decision to push (the quiet
and header logic of host_side_writer, seven LUTs) into the FIFO's block RAM
address, 7.85 ns on seed 1. It still meets 120 MHz.

The top-level tests pages, stalls, link_reset, link_reset_late,
link_page_end, registers, core_reset, soft_reset and lint pass on the new
logic. They compare every packet with the model, so the packet stream is
unchanged for those cases. We did not run them on the logic before the
change, so cycle timing was not compared.

## Not met and not checked

The five-level limit is met only when each unit is mapped on its own. In the
flattened netlist that the whole-design flow builds, 42 ft_clk register
inputs are six levels deep and one, the scheduler's pick state, is seven
(from the chosen side through the side's valid, drop and empty flags). The
others are the scheduler's enables from the chosen side, the read side of the
crossing FIFO (async_fifo, not changed here) and the command queue's count.
Putting `(* keep *)` on the scheduler's take signal, to stop ABC from merging
across it, left the deepest input at seven levels.

The whole design was not placed and routed with these changes, so the
in-context figures of ft_clk are not known. The I/O timing of the bridge was
not rechecked, although host_pins and the early bus enable were not changed.

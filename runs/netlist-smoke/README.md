# Netlist smoke test

We simulated the synthesized whole-design netlist in the top-level
testbench on one 4-line page a side (t8_mixed on the front, t9_listing on
the back) and compared every packet with the model. The netlist came from
`make synth` at commit 4ab4c14 (RTL of ef1c2a7), which now also writes it
as Verilog into build/synth. The test is `netlist_smoke` of
tests/cases/top/tests.txt, run by `make netlist-smoke`. It passed:

```
tb_top: side 1 page 0 complete, 4 lines, 9 packets checked
tb_top: side 0 page 0 complete, 4 lines, 8 packets checked
tb_top: 11142 words to the host, 0 refused by stalls, 1 restarts, 0 cut packets
tb_top: PASS pages at 1387300 ns
- Verilator: $finish at 1ms; walltime 338.084 s; speed 4.491 us/s
```

## Cell models

The netlist holds 40,302 LUT4, 39,302 TRELLIS_FF, 5,299 PFUMX, 4,927
CCU2C, 954 TRELLIS_DPR16X4, 184 L6MUX21, 180 DP16KD, 82 MULT18X18D, 103
TRELLIS_IO and the clock and I/O primitives that rtl/ instantiates. Each
cell type is defined once in the compile:

| Cells | Model |
|---|---|
| LUT4, PFUMX, L6MUX21, TRELLIS_DPR16X4, TRELLIS_FF | common_sim.vh of the Yosys installation |
| CCU2C | ccu2c_sim.vh of the Yosys installation |
| DP16KD, MULT18X18D | tb/models/ecp5_netlist_sim.sv |
| TRELLIS_IO, renamed TRELLIS_IO_SIM in a copy of the netlist | tb/models/ecp5_netlist_sim.sv |
| EHXPLLL, ECLKSYNCB, CLKDIVF, IDDR71B, IDDRX1F, ODDRX1F, DELAYG, USRMCLK | tb/models/ecp5_sim.sv |

The installed cells_sim.v has DP16KD only as a black box and no MULT18X18D
at all, so the project models both in the modes that Yosys maps to: no
output register, no chip select decode, and no multiplier pipeline
register (the models stop the simulation on any other setting). The
netlist's block RAMs are 22 of 36 bits a port, 128 of 18 bits, 26 of 2 bits
and 4 with a 2-bit port A and an idle 18-bit port B; every one writes on
port A only, reads before it writes, and has no initial value and no
output reset. Verilator rejects the Yosys TRELLIS_IO model, which compares
T with z ("tristate in top-level IO"), so run.sh renames the pads in its
copy of the netlist and fails if one is left. `NO_INCLUDES` keeps the Yosys
flip-flop and I/O wrappers out; the netlist no longer uses them, and
ecp5_sim.sv defines BB, OFS1P3DX, OFS1P3BX and IFS1P3BX for the RTL.
Verilator printed no MODDUP warning.

## Build and run times

Synthesis with the netlist written took 402 s. The machine's load
average was 20 to 35 on 15 cores throughout.

| C++ optimization | Build (jobs) | Run |
|---|---|---|
| -O0 | 1,121 s (4) | stopped after 7 CPU minutes, before the first restart packet at 49.7 us simulated |
| -O1 | 1,671 s (3) | 339 s for 1.387 ms simulated, 4.49 us/s |

Verilation alone took about 8 minutes and writes 217 MB of C++ with a 21 MB
class header. The RTL model of the same testbench runs at about 60 us/s.
-O2, `--threads` and Icarus were not tried; tb_top.sv uses constructs that
Icarus 13 does not take (`inside`, foreach over two dimensions).

## What the run does not check

With `NETLIST` defined the testbench reaches no signal inside the design,
so the link's word check against the scheduler, the layer-builder queue
check, the strobe check during a link reset and the stream dumps are off,
and the tests that force internal nets (registers, core_reset, link_reset)
are compiled out. Their summary lines still print zeros. The host takes
both resets as released, which holds only because the test has none. The
netlist has no timing, and no test ran it with stalls, errors or resets.

## Grade 7 netlist and the block RAM collisions

The grade 7 pixel run record lists a failed netlist smoke test on the
netlist of the pixel changes (1b9b493), with the block RAM model that
returns an undefined word when a read meets a write of the same word:

```
tb_top: FAIL at 1274870 ns: side 1 packet 3 (header 38000780) word 384: 000000ff, model ffffffff
```

We synthesized 2742e50 (`make synth`, 188 DP16KD, 42,923 LUT4) and ran
`bash tb/top/run.sh netlist_smoke` on it three times, each with
`+ram_collisions`, which lists every collision:

| Block RAM model | Undefined word read as | Result |
|---|---|---|
| 2742e50, collision flag worked out from the last access times | zeros | pass at 1418785 ns, 480 s |
| 43ee024, collision flag kept beside the latch | zeros | pass at 1418785 ns, 462 s |
| 43ee024, `+ram_collision_ones` | ones | pass at 1418785 ns, 504 s |

The new model lists 371 collisions in both of its runs. Most of them are in the engine's
Yosys-mapped memories (the run FIFO 31 times on each of its seven block
RAMs of the front side, the hold, the run ring, the link, parent and
statistics tables), the rest in the color unit's line buffers (word 0 at
the page start) and in the layer builder's background banks:

```
DP16KD tb_top.dut.g_sides.back.layer.g_bank[1].bank_ram.memory: collision at 1135791.111 ns, port B reads word 0 as port A writes it
DP16KD tb_top.dut.g_sides.back.layer.g_bank[0].bank_ram.memory: collision at 1253268.889 ns, port B reads word 586 as port A writes it
```

Word 0 of bank 1 is block 512, the pixel of the old failure. Every
collision reads a word that is not used. Yosys maps no block RAM with a
defined word for a read that meets a write on the other port (its DP16KD
library declares only the same-port write modes), so for every memory whose
RTL reads the old word it delays the write by a cycle and adds a bypass
from the delayed write (`emulate_read_first` in the synthesis log). The
RAM then does see the read meet the delayed write, and the bypass gives the
word. The run FIFO reads its read pointer's entry in every cycle and keeps
only a fetched word, which the write pointer has passed two flops before.
The hand-made background banks and line buffers read in every cycle, and
their own assertions (a used read meeting a write of the same address)
hold in the pixel unit testbench (7 of 7 cases, collision_bad caught) and
in the top-level test `pages` on 2be1b84, the two RTL runs made here. With the undefined word read once as zeros and once
as ones, any used read that met a write would have changed a packet in one
of the two runs, whatever its correct word.

The old model worked out each port's collision flag in a combinational
block from times that the two ports' clocked blocks set with blocking
assignments. Which of those blocks runs first at a shared edge is up to the
simulator, and in the netlist under Verilator a flag could be stale or
early against the latch that it marks. The model now keeps the flag in a
nonblocking register beside the latch: the port whose block runs second at
the edge sees the other's access, so either order finds the collision, and
a port that writes in NORMAL mode no longer counts as a read.
`make ram-model-test` checks this under Icarus and Verilator, and two copies
of the model that each miss one block's view of a collision fail under
Icarus (Verilator orders the blocks so that both views see it).

The netlist of 1b9b493 still failed with the 43ee024 model, at the same
word with the undefined word read as zeros, and on the front side
(packet 3 word 768, ffffffff against 868989ff) with it read as ones. Its
background RAM was one Yosys-mapped memory on five 36-bit DP16KD
(`layer.bg_ram.0.0` to `.0.4`, 512 words each), whose CEA and WEA are tied
high, with the block chosen on the byte enables ADA3 to ADA0. Every block
therefore saw a write in every cycle, and the model took each read of the
write address's word in any block as a collision: 2,042 collisions against
371 at 2742e50, and the used read of word 0 of block 1 (pixel 512) came back
undefined. The model now counts a write only when a byte enable is set
(66f4720). The 1b9b493 netlist was not rerun with that fix,
and the 2742e50 netlist, whose hand-made banks tie the byte enables high,
was not rerun either.

Not run: the netlist with stalls, errors or resets, any test but
`netlist_smoke`, and a check against a part. Whether a DP16KD corrupts the
unwritten bytes of a word read while another byte of it is written is not
documented in anything at hand. The model makes the whole 18-bit word
undefined, Yosys's bypass assumes only the written bits change, and in
these runs every colliding read was unused either way.

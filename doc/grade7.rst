Grade 7
=======

On the grade 7 part the component engine runs its line work on a clock of
its own, ``loop_clk`` at 78.75 MHz, made by a second output of the core PLL.
Only the run extractor and the ticket lookups of the layer builder stay on
``core_clk``, and the run FIFO becomes the crossing into the new domain.
Everything else keeps its clock. The pipelines and the layer builders run at
90 MHz, the SDRAM controllers at 133.33 MHz, and the pins, interface clocks,
page rate and packets are those of grade 8. To close at grade 7, the other
units need the output register of each wide block RAM read and some cone
splitting in the band buffer, as worked out below. None of this is built
yet. The figures come from the out-of-context runs of runs/ooc-grade7, made
on commit cff7fb6.

What grade 7 costs
------------------

The Trellis timing tables that nextpnr uses give every delay of grade 7
about a sixth above grade 8. The block RAM's clock to output is the delay
that matters most, because it is already half of a 120 MHz cycle at
grade 8.

========================================== ============ ============ =====
Delay (largest value of the tables)        Grade 8, ns  Grade 7, ns  Ratio
========================================== ============ ============ =====
LUT4, input to output                      0.180        0.208        1.16
LUT pair through PFUMX                     0.306        0.354        1.16
Flip-flop, clock to output                 0.395        0.460        1.16
Flip-flop, LSR setup                       0.287        0.356        1.24
Carry, FCI to FCO                          0.056        0.063        1.12
Carry, input to FCO                        0.355        0.401        1.13
Block RAM, clock to output, no register    4.10 to 4.26 4.85 to 5.05 1.18
Block RAM, clock to output, output         0.72 to 0.74 0.84 to 0.86 1.16
register
Block RAM, address setup                   0.202        0.226        1.12
MULT18X18D, input to product, no register  3.07         3.50         1.14
MULT18X18D, clock to product, registered   0.58         0.66         1.13
Routing, 309 wire classes                  median ratio 1.16, middle half 1.12 to 1.21
========================================== ============ ============ =====

A path of a block RAM read, three LUTs and a few short routes took about
8 ns at grade 8 and takes about 9 ns at grade 7. Paths that start at a
flip-flop scale with their routing, which is three quarters of every worst
path we looked at. The hold times of the tables grow as well (a flip-flop's
data input from 0.232 to 0.268 ns), and the hold check after place and route
reads them for the grade it runs.

Units out of context
--------------------

Each unit was placed and routed alone with the heap placer, as at grade 8
(runs/ooc and runs/ooc-band). As there, a unit closes when it reaches a
third above its clock out of context, 120 MHz for ``core_clk``, because
the full device takes much of that back. At grade 8 the units reached 120 to
140 MHz alone and ``core_clk`` reached 91.5 to 94.8 MHz in the release run.
The SDRAM domain was judged against 175 MHz and ``ft_clk`` against 133 MHz,
the targets of the earlier band and link runs. The host link ran in a
wrapper that puts its pin signals through fabric flops, on two seeds.

=================== ========= ============ ======================== =====================================
Unit                Clock     Target, MHz  Grade 7, seeds 1 to 3    Worst path at grade 7
=================== ========= ============ ======================== =====================================
component engine    core_clk  120          107.1, 111.8, 108.5      hold write-out rule, merge loop S1
window engine       core_clk  120          110.6, 111.4, 110.2      line buffer block RAM, bank mux
color unit          core_clk  120          109.0, 112.4, 113.3      line buffer block RAM, bank mux
layer builder       core_clk  120          111.7, 106.7, 105.3      background block RAM, bank mux
band buffer         core_clk  120          118.7, 114.2, 113.6      push decisions, page table
band buffer         sdram_clk 175          147.1, 151.4, 158.5      write FIFO block RAM to stage register
host link           core_clk  120          118.2, 116.8             side writer count to queue block RAM
host link           ft_clk    133          121.1, 133.7             scheduler word, queue block RAM
=================== ========= ============ ======================== =====================================

No unit meets its target on every seed at grade 7 as it stands. Only the
host link's ``ft_clk`` does, on one of two seeds. The pixel units and the layer
builder all end in the same kind of path. A line of 5,120 pixels is several
block RAMs deep, Yosys puts a multiplexer of three LUT levels behind them,
and the register after it sees 5.05 ns of clock to output plus 3.3 to 4.1
ns of multiplexer and routing. The band's ``core_clk`` logic misses by a
little in cones of six or seven LUTs that are four fifths routing, and its
SDRAM side misses on a plain route from the write FIFO's block RAM into the
controller's stage register, 5.05 ns of clock to output and 1.75 ns of wire.

The host link's ``core_clk`` ends in the side writer's remaining count, a
carry chain, on its way into the queue's block RAM (8.5 ns, nine logic
steps). Its ``ft_clk`` ends either in the scheduler's word cone or on the
queue's block RAM output (5.25 ns) into the head register.

The component engine ends in two places. On seeds 1 and 3 it is the
controller's hold write-out rule, from ``hold_first`` through the line table
in LUT RAM and the compare with ``line`` (a carry chain) into ``write_due``,
9.2 to 9.3 ns with two thirds of it routing. On seed 2 it is the merge
loop's S1, from the ready queue into ``s1_held``, 8.9 ns of which 7.0 ns is
routing. The first could be pipelined, since its inputs only change between
drains of the loop. The second is the loop itself, which already takes one
operation a cycle with every stall registered, and has no stage left to
give.

What each unit needs
--------------------

================== ====================================================== =========================
Unit               Change                                                 Growth
================== ====================================================== =========================
component engine   its own clock, below                                   below
window engine,     the line buffers' block RAMs with their output         to be measured
color unit         registers, ahead of the bank multiplexer, and in the
                   window engine the ``radius`` carry chain and registers
                   around the ``start_sum`` multiplier
layer builder      the same for the background RAM                        to be measured
band, core_clk     split the remaining push decisions from the page       a few percent of LUT4
                   table lookups and the arbiter grant
band, sdram_clk    the write FIFO's block RAM with its output register,   a few LUT4
                   and the controller's command decision split
host link          the queue's block RAM with its output register, the    a few LUT4
                   scheduler's word cone and the side writer's count
                   split
================== ====================================================== =========================

A DP16KD has its own output register (REGMODE OUTREG), which cuts the
clock to output from 5.05 to 0.86 ns at grade 7. Yosys maps every block RAM
of the design without it (all DP16KD cells of these netlists have NOREG), so
the line buffer would instantiate its banks itself. A line of 5,120 pixels
is five banks of 1,024 in the window engine and the color unit, and the
background RAM has five banks as well. The read then takes three cycles
instead of two: the block RAM, its output register, and the bank multiplexer
into ``read_data``, with the bank select delayed to match. The path into
``read_data`` shrinks from about 9 ns to under 5 ns. The users present the
read address one cycle earlier, so the data and the output do not change.
A hand-made instance also leaves a read that meets a write of the same
address to the block RAM itself, so the users must be shown never to do
that in one cycle.

We tried the same read with fabric registers behind each bank in place of
the output register, on a copy of the line buffer in the build folder (the
users not moved, so only its timing means anything). At grade 7 the color
unit then reached 127.8 and 125.9 MHz on seeds 1 and 2, with the color
matrix's multiplier as its worst path (fed from ``page_cfg`` without an
input register, 7.8 to 8.0 ns). The window engine reached 114.4 and 119.7
MHz, limited by a carry chain from ``radius`` into ``head_step_6`` (10 to 14
logic steps), so it needs that path cut as well. The flip-flops grew as
expected (245 and 335), but the LUT4 grew by 189 (13%) and 270 (18%), more
than a tenth. In the copy a LUT sits between each block RAM output bit and
its bank register and picks a registered write word instead, which looks
like Yosys's handling of a read that meets a write, and today's netlist has
no such LUTs. The output register inside the block RAM is therefore the
form to build, and its LUT4 count must be measured like its timing.

The write FIFO of the band can use the same output register. The FIFO's read
side then fetches two words ahead instead of one and its port keeps its
timing. That leaves the controller's command decision, from
``head_command`` through six LUTs to ``head_small`` (6.31 ns, 158.5 MHz on
seed 3), below 175 MHz as well. It was already the limit of some grade 8
runs, and its decode must be worked out a cycle ahead like the slow command
flags.

The band's ``core_clk`` logic is the hardest of these, because three
rounds at grade 8 already took the easy cuts (runs/ooc-band). What remains
is listed there, namely the page table lookups that decide each push and
the arbiter's grant. A registered lookup sees an abort one cycle late, which
moves where an aborted line stops, and that must be shown harmless in the
band's unit testbench.

None of these changes has been made or measured. Even when they are, an
out-of-context figure only shows that a unit may close, and the full device
is the real test (see Open points).

The component engine on its own clock
-------------------------------------

There are two ways to give the engine's loop the time it needs at grade 7:
a clock of its own that is slow enough to close and still fast enough for
one operation a cycle, or two loop engines that split the work of a line.
We take the clock.

Two loop engines would split each line, for example at its middle column. A
component that crosses the split would need a merge between the engines.
The survivor is the leftmost open component of the whole line, closes come
out in order of ``xlast`` and records in the order of the line procedure,
so the two engines' results would have to be merged back into that order.
The slot pool would be split as well. The rule for running short of slots
would then depend on the half in which a component started, and the model
would change. The second engine would also bring its own statistics, link,
free ring and forced queue (17 block RAMs, 63 in all against the 50 that a
tenth allows) and a second merge loop, which is most of the engine's 7,864
LUT4.

One engine on a slower clock keeps all of the engine's logic as it is and
only adds the crossings. The measured engine reaches 107.1 to 111.8 MHz at
grade 7 on seeds 1 to 3. With the team's third of margin that allows a
clock up to 80 MHz, and the same seeds routed against 105 MHz give the same
figures and pass.

Clock
~~~~~

The core PLL runs its VCO at 630 MHz. ``ref_clk`` of 25 MHz divided by
``CLKI_DIV`` 5 gives 5 MHz at the phase detector, and the feedback from
``CLKOP`` (divided by 7, 90 MHz) with ``CLKFB_DIV`` 18 locks 5 x 18 = 90 MHz,
so the VCO runs at 90 x 7 = 630 MHz, inside the range of 400 to 800 MHz. Its
``CLKOS`` output is unused. With ``CLKOS_DIV`` 8 (``CLKOS_CPHASE`` 7,
``CLKOS_FPHASE`` 0) it gives 630 / 8 = 78.75 MHz, a period of 12.70 ns, with
no change to the VCO or to ``core_clk``. The other three PLLs stay as they
are, and no fifth is needed.

============= ======= ======================= =================
Output        Divider Frequency               Used for
============= ======= ======================= =================
CLKOP         7       90 MHz                  ``core_clk``, feedback
CLKOS         8       78.75 MHz               ``loop_clk``
============= ======= ======================= =================

Other dividers of the same VCO give 70 MHz (9) and 63 MHz (10). The SDRAM
PLL's VCO of 666.67 MHz would give 83.33 MHz (8), which needs 111.1 MHz out
of context, and only one seed reaches it. It would also tie the engine to the
SDRAM PLL's lock and reset.

The two clocks come from one VCO, so 8 cycles of ``core_clk`` and 7 of
``loop_clk`` take exactly 88.9 ns, and their edges can come as close as one
VCO period (1.59 ns). We do not time them as related clocks. Every path
between them goes through one of the crossing structures, as for unrelated
clocks, and the crossing check holds it to its bound. The hold check after
place and route already treats two PLL outputs as separate roots, so it
leaves these paths to the crossing table as well. The LPF gets a
``FREQUENCY`` line of 78.75 MHz for ``loop_clk``, and ``loop_clk`` takes
one more global clock, nine of the device's sixteen.

Cycle budget
~~~~~~~~~~~~

A line lasts 5,184 sensor clocks at 40 MHz, 129.6 us, which is 11,664
cycles at 90 MHz and 10,206 cycles of ``loop_clk``. The worst line is the
one-pixel checkerboard, with 2,560 runs and 5,119 overlaps a line. Every run
touches its upper runs, so the scan issues one TOUCH per overlap and nothing
else, and the write-out issues one WRITE per run:

======================================== =============
Step                                     Cycles
======================================== =============
scan, one TOUCH per overlap              5,119
write-out, one WRITE per run             2,560
returns and phase changes                35
total, measured in the unit testbench    7,714
available at 78.75 MHz                   10,206
left                                     2,492 (24%)
======================================== =============

The 7,714 cycles are the engine testbench's figure for line 2 of the
checkerboard case, measured again on cff7fb6 (``run.py checker``, with the
engine on one clock). They count cycles of the engine's clock, so they hold
at any frequency. At 90 MHz the same line takes 66% of the line. For comparison, a loop that needed two cycles per operation would need
2 x 7,679 = 15,358 cycles, more than the 11,664 of a line at 90 MHz, which is
design review finding R10. At 70 MHz the line would have 9,072 cycles and the
checkerboard would take 85% of them.

The run FIFO lets a slow line borrow time from the next ones as before. On
the checkerboard it peaked at 547 of its 1,024 entries at 90 MHz, and with
the slower loop the peak will be higher, which only the two-clock testbench
can show. The
engine's unbounded finds (the comb of the Cycle budget section of the
component engine document) stay unbounded, and each of their cycles now
takes 14% longer (90 / 78.75), so such a page overruns a little sooner and
still ends with error 11. The run FIFO overflow at the end of a
checkerboard page gets worse in the same proportion, because the window
engine flushes its delayed lines at one pixel per ``core_clk`` cycle.

At a page end the engine writes out what its hold keeps, at most 8,192
runs. That takes 104 us at 78.75 MHz instead of 91 us at 90 MHz, and the
13 us come out of the 47 ms margin of the last-line latency.

Where the clock boundary lies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run extractor stays on ``core_clk``, because the window stream never
stalls and brings one beat per ``core_clk`` cycle while the window engine
flushes at a page end. Everything from the run FIFO's read side to the
output queues moves to ``loop_clk``: the controller, the scan generator, the
hold, the run ring, the forced queue, the merge loop, the vote, and the
ticket pools with their return engine and union table port A. The layer
builder's lookups stay on ``core_clk``: port B of the union tables, the
lookup walker, the page-end walk and the verdict tables. Port B already only
reads, and a DP16KD takes a separate clock on each port, so the union tables
stay in their nine block RAMs.

The following cross:

============================ =========== ==============================================
Signals                      Direction   Structure
============================ =========== ==============================================
run entries                  core, loop  the run FIFO, now with Gray pointers,
                                         1,024 x 124 in the same 7 block RAMs
voting settings              core, loop  in the page start entry of the run FIFO
run codes                    loop, core  asynchronous FIFO, 16 x 33, in place of the
                                         code queue
records                      loop, core  asynchronous FIFO, 16 x 257, in place of the
                                         record queue
release line and page        loop, core  handshake
parity, page done with
counters, engine abort
band abort, read lines       core, loop  handshake
walk request, walk done      both ways   toggle, two flops, one pair per pool
union table entries          loop, core  written on port A, read on port B
engine reset                 core, loop  asserted at once, released by two flops
============================ =========== ==============================================

The voting block, ``VOTE_MIN_EDGE``, ``VOTE_MAX_EDGE`` and
``VOTE_DOT_PIXELS`` take 121 bits. They ride in the page start entry, whose
115 bits of run fields are unused, widened by 6 bits. That still fits the
126 bits of the run FIFO's seven block RAMs. The settings are then sampled
when the page start beat passes the extractor, not when the controller
takes the entry. A register write that falls between those two moments
applies to the page after, which the interface document must say.

The two output queues become crossing FIFOs of the same depth, so the stall
conditions of the merge loop keep their thresholds. They read the write
side's count, which lags the band's pops by the pointer synchronizer and is
never too low. Today the release line moves only while the record queue is
empty, so that the band has every record before it may hand a line to the
layer builder. The write side of the record FIFO must therefore see it
empty only after the band has taken the last record. ``async_fifo`` moves
its read pointer when it reads a word out to its port, before the band has
taken it, so the record FIFO must send back a pointer that counts a record
only when the band takes it. The
release then crosses by handshake, and the order holds. Page done and the abort wait for both
queues as now. The band already takes the lower of its written code lines
and the release line, so run codes that arrive after a release do no harm.

The union tables need an argument in place of the bypass. Today port B takes
a port A write of the same cycle through a bypass in logic. With two clocks
a block RAM gives no defined data when both ports meet one address, so the
design must keep them apart:

- The layer builder looks up only tickets of released lines. Every
  component on such a line is decided before the release is set, and no
  entry on the way from its ticket to its root is written again until the
  ticket is returned, which waits for the reader to pass its decision line.
  The release reaches ``core_clk`` by handshake, at least two ``core_clk``
  cycles after the last write.
- The page-end walk starts on a toggle that the controller sends after its
  union write queue is empty, and the pool is not written again before the
  walk's done toggle comes back.

A simulation assertion in the union table must fail when a port B read falls
within two ``core_clk`` cycles of a port A write to the same entry, so that
every test checks this. The read lines that the return engine compares reach
it late, which only makes it wait longer before a return.

Resets
~~~~~~

``loop_clk`` has no reset of its own. The engine's reset (the core reset or
the side's soft reset) is asserted in both domains at once and released by
two flops of each clock. The crossing FIFOs hold both ports not ready until
both sides are out of reset, as every crossing FIFO does today. A reset of
one domain alone therefore does exactly what a core or soft reset does now.
The loss of the core PLL's lock stops both clocks together.

Crossing table
~~~~~~~~~~~~~~

These rows join the crossing table of the interface document:

=== ============================ ================ ====================== ====================
#   Signals                      From, to         Structure              Bound
=== ============================ ================ ====================== ====================
25  front run entries and voting core, loop       async FIFO,            1 loop period
    settings                                      1,024 x 124
26  front run codes              loop, core       async FIFO, 16 x 33    1 core period
27  front records                loop, core       async FIFO, 16 x 257   1 core period
28  front release line, page     loop, core       handshake              1 core period
    done, engine abort
29  front band abort, read lines core, loop       handshake              1 loop period
30  front walk request           loop, core       toggle, two-flop       1 core period
31  front walk done              core, loop       toggle, two-flop       1 loop period
32  front union table entries    loop, core       block RAM, one port    no fabric path
                                                  on each clock
33  back, as rows 25 to 32       as 25 to 32      as 25 to 32            as 25 to 32
34  engine reset                 core, loop       async assert, two-flop 1 loop period
                                                  release
=== ============================ ================ ====================== ====================

A loop period is 12.70 ns and a core period 11.11 ns. The crossing check
needs no change beyond the new clock and rows.

Cost
~~~~

The rule is that no unit grows by more than a tenth. The engine now takes
7,864 LUT4 and 46 block RAMs (Yosys ``synth_ecp5`` alone, cff7fb6), so it
may reach 8,650 LUT4 and 50 block RAMs. The queue and FIFO rows below are
Yosys figures of today's modules and of the project's ``async_fifo`` at the
same sizes, synthesized alone. Today's queues take 32 LUT4 each and the
asynchronous FIFOs 59 and 58. The other rows are estimates.

========================================= ========= ========== =========
Item                                      LUT4      Flip-flops Block RAM
========================================= ========= ========== =========
engine today                              7,864     8,500      46
code queue to async FIFO, 16 x 33         +27       +87        0
record queue to async FIFO, 16 x 257      +26       +311       0
run FIFO with Gray pointers, 6 bits wider +110      +80        0
handshakes, toggles and their registers   about 50  about 330  0
union table port B bypass removed         about -20 0          0
total                                     8,057     9,308      46
growth                                    2.5%      9.5%       0
========================================= ========= ========== =========

The run FIFO row takes the whole pointer logic of a 1,024 x 124
``async_fifo`` (107 LUT4 and 139 flip-flops, 7 block RAMs) as its bound,
since the head ring of today's FIFO stays. The queues keep their distributed
RAM (9 and 65 DPR16X4), and the carry cells grow by about 40. Flip-flops are
not among the measures of the specification's unit table, but they grow by
almost a tenth, most of it the records' output register and the page
counters held for their handshake. LUT4 and block RAM stay well inside the
rule.

What stays bit-exact
~~~~~~~~~~~~~~~~~~~~

Every decision of the engine depends only on the page and the registers,
never on when an operation runs, so the codes, records and counters of
every page that ends normally stay those of the model. The clock changes
only when things happen. As today, timing decides only where an errored
page stops. An overrun (error 11) or a late reader (error 4) can come at
another line than at 90 MHz, and the testbench accepts an errored page as a
prefix of the model's packets followed by the error. The voting settings
are the one visible change, as said above.

The engine's testbench must run with two clocks whose ratio drifts, and
report the checkerboard's cycles per line on ``loop_clk``, which is the test
that design review finding R10 asks for.

Open points
-----------

- The whole design of cff7fb6, unchanged, was placed and routed at grade 7
  on seeds 1 and 2. ``core_clk`` reached 84.1 and 80.0 MHz against 90,
  ``sdram_clk`` 137.7 and 136.8 against 133.33, ``ft_clk`` 111.4 and 117.1
  against 100, and the sensor clocks at least 120 against 40. On seed 1
  (``flow/pnr.sh`` with speed 7) the hold check and the crossing check
  passed, with a worst hold slack of 0.015 ns. The worst ``core_clk`` paths
  are not the out-of-context limits. On seed 1 it is the front window
  engine's ``start_sum``, a multiplier without registers whose site nextpnr
  put about 50 rows away from both its source and its register (11.90 ns,
  7.94 ns of it routing). The multiplier needs its own input and output
  registers, so that each of the two routes has a cycle. On seed 2 it is the
  front layer builder's background path from ``s3_odd`` to
  ``bg_write_data`` (12.51 ns, 7.99 ns routing), the path that already
  limited some grade 8 runs (runs/pnr-eighth), so it needs a register where
  it crosses the die. The whole design must be routed again once the
  changes above are in.
- The receivers were not run out of context at grade 7. At grade 8 they
  reached 164 to 169 MHz against 40 MHz, and 140 to 146 MHz on their
  ``core_clk`` side, so they are not expected to limit.
- The SDRAM read window at grade 7 is derived in the I/O budget document
  but not simulated.
- The argument that port B never meets a port A write of the same entry is
  reasoned, not model-checked, and the merge model does not cover the
  crossing.
- The plan adds a clock domain and its crossings, and it has not been
  through the design review that every change of architecture gets.

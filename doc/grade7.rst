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
splitting in the band buffer, as worked out below. Only the changes to the
color unit and the window engine are built (runs/ooc-grade7-pixel). The
other figures come from the out-of-context runs of runs/ooc-grade7, made on
commit cff7fb6.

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
140 MHz alone and ``core_clk`` reached 93.9 to 96.1 MHz in the second release run.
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
window engine,     the line buffers' block RAMs with their output         built, LUT4 -1.8% and
color unit         registers, ahead of the bank multiplexer, and in the   -3.7%, block RAM and
                   window engine the ``radius`` carry chain and registers multipliers unchanged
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
of the design without it (all DP16KD cells of these netlists have NOREG).
Its ECP5 memory library (Yosys 0.69) offers the DP16KD with no register
option and hard-wires NOREG in its mapping, so a registered read becomes a
NOREG block RAM followed by fabric flip-flops. The line buffer therefore
instantiates its banks itself. A line of 5,120 pixels is five banks of
1,024 in the window engine and the color unit, and the background RAM has
five banks as well. The read now takes three cycles instead of two: the
block RAM, its output register, and the bank multiplexer into
``read_data``, with the bank select delayed to match. The users present the
read address one cycle earlier, so the data and the output do not change.
The color unit reads at the column of stage 1 instead of stage 2, and the
window engine reads at the column that its sequencer will hold in the next
cycle. A hand-made instance also leaves a read that meets a write of the
same address to the block RAM itself, which then returns an undefined
word. A simulation assertion in the line buffer fails when a read whose
word can be used meets a write of the same address, and the pixel unit
testbench and the top-level tests run with it. The flows read only Yosys's
black box library, which lacks the DP16KD, so the line buffer declares the
black box for synthesis, and the testbenches take the project's block RAM
model, which now has the output register.

Built this way, the units met 120 MHz at grade 7 on seeds 1 to 3: the color
unit at 127.3, 128.0 and 128.5 MHz, and the window engine at 124.8, 130.4
and 126.7 MHz. Besides the line buffers, the color matrix's coefficients
get a register of their own beside the multipliers, the window engine takes
its two window-edge taps by the radius itself instead of through an index
computed from it, its sequencer compares columns with edges computed at the
page start, and the ``start_sum`` multiplier reads a copy of tap 0 that is
taken only at the handover. No register could go behind that multiplier,
because with a window 33 wide the head sum starts on the handover beat
itself, one cycle after the product is taken. The color unit's worst path
is now a descreen multiplier fed from ``page_cfg`` (7.8 ns), and the window
engine's the read address of the line buffers, from the input beat through
six LUTs of the sequencer into the block RAMs' address (7.7 to 8.0 ns, three
quarters routing).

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

Apart from the pixel units, none of these changes has been made or
measured. An out-of-context figure only shows that a unit may close, and
the full device is the real test (see Open points).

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
``loop_clk`` take exactly 88.9 ns. Every edge of either clock falls on a whole
VCO period (1.59 ns), and the distance from an edge of one to an edge of the
other takes every multiple of 1.59 ns, zero included. The edges therefore
coincide once every 88.9 ns, whatever the phase setting of ``CLKOS``. We do
not time them as related clocks. Every path between them goes through one
of the crossing structures, as for unrelated clocks, and the crossing check
holds it to its bound, so no timing argument rests on the phase. The hold
check after place and route already treats two PLL outputs as separate
roots, so it leaves these paths to the crossing table as well. The LPF gets
a ``FREQUENCY`` line of 78.75 MHz for ``loop_clk``, and ``loop_clk`` takes
one more global clock, nine of the device's sixteen.

The phase does matter in simulation. With coincident edges the order of
same-time events can hide a race in the crossing logic, and a testbench
whose clock ratio drifts spends almost no time at that phase. The engine
testbench therefore runs both ways, with the exact 8 to 7 ratio and
coincident edges, and with a drifting ratio.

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
the checkerboard it peaked at 547 of its 1,024 entries at 90 MHz. An
occupancy estimate that charges one cycle an overlap, one a written run and
35 a line gives 545 entries at 90 MHz and 628 at 78.75 MHz. Only the
two-clock testbench can confirm the second figure.

Page end and long lines
~~~~~~~~~~~~~~~~~~~~~~~

Two kinds of page already strain the run FIFO at 90 MHz, and both get worse
on the slower clock. The plan fixes the first and not the second.

At a page end the color unit flushes its last line and the window engine
its two delayed lines, each at one pixel per ``core_clk`` cycle, so a line
of runs arrives in 57.6 us instead of 129.6 us. On a page whose last lines
carry many runs the engine falls behind at about three cycles a run. The
grade 8 design already overflows there (checker_end, a listed miss). The
same estimate, which counts only the window engine's two lines, gives these
peaks:

=============================== ================= ===================
Runs a line in the last lines   Peak at 90 MHz    Peak at 78.75 MHz
=============================== ================= ===================
2,000                           427               1,000
2,100                           577               1,261, overflow
2,200                           961               1,671, overflow
2,560 (checkerboard)            2,491, overflow   2,560, overflow
=============================== ================= ===================

A page that ends in lines of 2,100 runs would thus come out whole at grade
8 and end with error 11 at grade 7. These are estimates. The known issues
put the grade 8 limit near 1,900 runs a line, lower than the estimate, so
the limit at each grade has to be measured.

To remove the case, the color unit and the window engine pace their flush
at the sensor rate, four beats in nine ``core_clk`` cycles with the usual
gap of 64 pixel times at each line end. A flushed line then takes one line
period like a scanned one, and the run FIFO sees a page end as ordinary
lines (628 entries at most by the estimate). Both units are the same at
both grades, so the pacing comes to grade 8 as well. It is built, and the
pixel unit testbench holds every flushed line to 11,664 cycles and at most
four beats in any nine cycles. With it checker_end passes at 90 MHz on one
clock. It has not yet been run with the engine on ``loop_clk``. The flush
of the three lines takes 389 us instead of 173 us. That fits in the four
line periods (518 us) that the front end is assumed to leave between
sheets, and it adds 216 us to the last line's latency. A sheet that comes
sooner loses its page start in the unit that is still flushing (the
specification, Page-end flush). The change is a counter in each unit, and
both units came out smaller in LUT4 with it and the cuts above.

The finds stay unbounded (the comb of the Cycle budget section of the
component engine document). A page whose lines need between 10,206 and
11,664 engine cycles keeps up at 90 MHz and falls behind at 78.75 MHz. Take
a comb that needs 11,000 cycles a line. It falls 794 cycles (10.1 us) behind
on every line, about 265 runs of backlog at three cycles a run, so the run
FIFO overflows within a few lines and the page ends with error 11. At grade
8 the same page comes out whole. The plan does not meet the grade 8
behaviour for such pages. Only a bound on the finds would, and the bound
that was tried apart from this design holds a line only at about 76,000
cycles, which does not reach this range. The range goes into the known
issues with its cause. The checkerboard, with the most runs a line can
have, needs 7,714 cycles, and of the pages we have measured only the
crafted combs need more than 10,206.

At a page end the engine writes out what its hold keeps, at most 8,192
runs. That takes 104 us at 78.75 MHz instead of 91 us at 90 MHz, which
adds 13 us to the last line's latency.

Where the clock boundary lies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run extractor stays on ``core_clk``, because the window stream never
stalls and can bring a beat in any ``core_clk`` cycle. Everything from the
run FIFO's read side to the output queues moves to ``loop_clk``: the
controller, the scan generator, the hold, the run ring, the forced queue,
the merge loop, the vote, and the ticket pools with their return engine and
union table port A. The layer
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
engine reset, one a side     core, loop  asserted at once, released by two flops
============================ =========== ==============================================

The voting block, ``VOTE_MIN_EDGE``, ``VOTE_MAX_EDGE`` and
``VOTE_DOT_PIXELS`` take 121 bits. They ride in the page start entry, whose
115 bits of run fields are unused, widened by 6 bits. That still fits the
126 bits of the run FIFO's seven block RAMs. The extractor samples them as
the page start beat passes it, that is, when the window engine passes the
page start on. This is the point at which the interface document already has
the component engine take block 0x15 (Requests that meet, Registers), and
it lies on ``core_clk`` ahead of the run FIFO, so the grade cannot move it.

Today's RTL samples the block later, when the controller takes the page
start entry from the run FIFO, which can be a run FIFO backlog and a
page-end walk after that point. A register write in between reaches the
page at grade 8 today, and the interface document gives it to the next
page. At grade 7 the backlog takes longer, so the two moments would drift
further apart. The plan therefore moves the sampling to the extractor at
both grades, and both then follow the interface document. Every other
parameter of a page is already taken on ``core_clk`` ahead of the engine.

The two output queues become crossing FIFOs of the same depth, so the stall
conditions of the merge loop keep their thresholds. They read the write
side's count, which lags the band's pops by the pointer synchronizer and is
never too low. ``async_fifo`` reads a word into an output register and
moves its read pointer then, before the band has taken the word, so its
write side can see an empty FIFO while the last entry still waits for the
band. The two output FIFOs therefore leave out that register and show their
head straight from their distributed RAM, as today's queues do. The read
pointer then moves only when the band takes an entry, and it is the pointer
that goes back to the write side.

Today the release line moves only while the record queue is empty, so that
the band has every record before it may hand a line to the layer builder,
and page done leaves the engine only after both queues are empty. With
read pointers that count only taken entries, these orders hold across the
clocks. The release crosses by handshake once the record FIFO is empty.
Page done and the abort cross once both FIFOs are empty, so neither can
reach the band ahead of the page's last code, even while the band holds its
code intake (a refresh or a full write FIFO is enough). The band already takes the lower of its written
code lines and the release line, so run codes that arrive after a release
do no harm.

At an abort the engine today clears both queues at once. The read side of a
crossing FIFO cannot be cleared from the write side, so at grade 7 the
engine stops writing and waits until the band has taken what is queued, at
most 16 entries of each. Those codes and records belong to lines that the
band has not yet handed to the layer builder, and the band must drop them
with the rest of the aborted page. The wait ends only if the band never
holds its intake waiting for the engine. Both points have to be shown in
the engine and band testbench.

The vote's decisions reach ``core_clk`` in one way only. The vote writes
each decision, keep bit included, into the pool's union table on port A.
The layer builder's lookup walker reads the keep bit of a released line's
ticket on port B, and at a page end the page-end walk reads the page's
tickets still out on port B and writes the verdict tables from them. The
walk and the verdict tables are both on ``core_clk``, so the union table
entries (rows 33 and 34 below) are the only path that carries a verdict
between the clocks.

These entries need an argument in place of the bypass. Today port B takes a
port A write of the same cycle through a bypass in logic. With two clocks a
block RAM gives no defined data when both ports meet one address, so the
design must keep them apart:

- The layer builder looks up only tickets of released lines. Every
  component on such a line is decided before the release is set, and no
  entry on the way from its ticket to its root is written again until the
  ticket is returned, which waits for the reader to pass its decision line.
  The release handshake starts only once the union write queue is empty, as
  page done already waits today, so each decision of a released line is in
  the block RAM. The release reaches ``core_clk`` at least two ``core_clk``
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

``loop_clk`` has no reset of its own. Each side's engine has its own reset
(the core reset or that side's soft reset), so there is one reset crossing a
side. It is asserted in both domains at once and released by two flops of
each clock. The crossing FIFOs hold both ports not ready until both sides
are out of reset, as every crossing FIFO does today. A reset of one domain
alone therefore does exactly what a core or soft reset does now. The loss
of the core PLL's lock stops both clocks together.

Crossing table
~~~~~~~~~~~~~~

These rows join the crossing table of the interface document, after its
row 25:

=== ============================ ================ ====================== ====================
#   Signals                      From, to         Structure              Bound
=== ============================ ================ ====================== ====================
26  front run entries and voting core, loop       async FIFO,            1 core period
    settings                                      1,024 x 124
27  front run codes              loop, core       async FIFO, 16 x 33    1 core period
28  front records                loop, core       async FIFO, 16 x 257   1 core period
29  front release line, page     loop, core       handshake              1 core period
    done, engine abort
30  front band abort, read lines core, loop       handshake              1 core period
31  front walk request           loop, core       toggle, two-flop       1 core period
32  front walk done              core, loop       toggle, two-flop       1 core period
33  front union table entries,   loop, core       block RAM, one port    no path
    with the keep bits                            on each clock
34  back, as rows 26 to 33       as 26 to 33      as 26 to 33            as 26 to 33
35  front engine reset           core, loop       async assert, two-flop 1 core period
                                                  release
36  back engine reset            core, loop       async assert, two-flop 1 core period
                                                  release
=== ============================ ================ ====================== ====================

Every row between the two clocks is bounded at one core period (11.11 ns),
the shorter of the two. A Gray pointer is safe only while the skew of its
bits stays below the period of the clock that launches it. The run FIFO's
write pointer is launched by ``core_clk``, and with a bound of one loop
period (12.70 ns) a bit routed at 12.0 ns beside one at 0.5 ns would pass
and could show the reader a pointer two entries ahead. The crossing check
takes the smallest bound of the rows that cover a pair of clocks, so both
directions are then held to 11.11 ns. It needs no change beyond the new
clock, its short name ``loop`` and the rows, and a case of its own test
with a ``core_clk`` to ``loop_clk`` path of 12.0 ns must fail.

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
code queue to async FIFO, 16 x 33         +27       +54        0
record queue to async FIFO, 16 x 257      +26       +54        0
run FIFO with Gray pointers, 6 bits wider +110      +163       0
handshakes, toggles and their registers   about 50  about 330  0
union table port B bypass removed         about -20 0          0
total                                     8,057     9,101      46
growth                                    2.5%      7.1%       0
========================================= ========= ========== =========

The run FIFO row takes the whole pointer logic of a 1,024 x 124
``async_fifo`` (107 LUT4 and 139 flip-flops, 7 block RAMs) as its bound,
since the head ring of today's FIFO stays, and its four entries grow by
6 bits each (24 flip-flops). The queues keep their distributed RAM (9 and 65
DPR16X4), and the carry cells grow by about 40.

The FIFO rows leave out the output registers (33 and 257 flip-flops) that
``async_fifo`` puts behind its distributed RAM, for the ordering reason
above. With them the total would be 9,391 (10.5%). Flip-flops are not among
the measures of the specification's unit table, but the engine has more of
them than LUT4, and an ECP5 slice holds two of each, so its slice count
follows the flip-flops. We keep them inside a tenth as well. Whether the
band's read of the distributed RAM meets ``core_clk``, and the totals
themselves, must be measured by synthesizing the engine after the change.
The color unit and the window engine, with their flush pacing and line
buffer changes, came out at 1,371 and 1,441 LUT4 against 1,423 and 1,467
before, with the same block RAM and multipliers (runs/ooc-grade7-pixel).

What stays bit-exact
~~~~~~~~~~~~~~~~~~~~

Every decision of the engine depends only on the page and the registers,
never on when an operation runs, so the codes, records and counters of
every page that ends normally stay those of the model. The clock changes
only when things happen. As today, timing decides only where an errored
page stops. An overrun (error 11) or a late reader (error 4) can come at
another line than at 90 MHz, and the testbench accepts an errored page as a
prefix of the model's packets followed by the error. The voting settings
are taken at the same point at both grades.

One set of pages still differs. A page whose lines need between 10,206 and
11,664 engine cycles for long enough ends with error 11 at grade 7 and comes
out whole at grade 8 (Page end and long lines).

Tests
~~~~~

None of these tests exists yet. Each must be written with the change it
covers:

===================================== ===================================================
Test                                  Must show
===================================== ===================================================
engine testbench, two clocks          the checkerboard's cycles a line on ``loop_clk``
                                      (design review finding R10) and its run FIFO peak,
                                      with a drifting ratio and with the exact 8 to 7
                                      ratio and coincident edges, on the checkerboard and
                                      on a page with resets
engine testbench, page ends           pages ending in lines of 2,100 runs and of the
                                      checkerboard, fed at the paced flush rate, end
                                      without error 11 at both clock rates
engine testbench, comb                a comb of 11,000 cycles a line, to measure where
                                      grade 7 overruns
engine and band testbench             code intake held off for 100 ns at every page end
                                      and at an abort: page-end record, written code
                                      lines and slot contents equal to the model, and the
                                      abort's wait ends
top-level, voting block writes        a write of block 0x15 a few cycles before and
                                      after the page start beat passes the extractor,
                                      on both grades, each page equal to the model run
                                      with the settings the interface document gives it
top-level, sheets four line periods   the paced flush ends before the next sheet, and
apart                                 checker_end passes on both grades
crossing check test                   a ``core_clk`` to ``loop_clk`` path of 12.0 ns fails,
                                      and the routed netlist has no path between the two
                                      clocks outside rows 26 to 36
engine synthesis                      LUT4, flip-flops and block RAM within a tenth of the
                                      figures above
===================================== ===================================================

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
- The plan was reviewed from the requirements and the plan alone
  (design review, Review of the grade 7 plan). The fixes of its seven
  findings are written in above, but none is built or measured.

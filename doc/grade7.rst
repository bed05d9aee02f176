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
splitting in the band buffer, as worked out below. The engine's own clock
and its crossings are built (The component engine on its own clock), and so
are the changes to the other units, each measured out of context at grade 7
in its own run record (runs/ooc-grade7-pixel, runs/ooc-grade7-layer,
runs/ooc-grade7-band, runs/ooc-grade7-link). The figures of the table of
units below come from runs/ooc-grade7, made on commit cff7fb6 before them.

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
queue's block RAM output (5.25 ns) into the head register. The link's cuts
are now built and meet both targets on three seeds (runs/ooc-grade7-link).
Yosys maps no DP16KD output register, so the queue's block RAM feeds a
fabric register with no logic in between, and the scheduler's cone was left
as it was because splitting it made ABC grow the link by up to 15% in LUT4.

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
layer builder      built: five background banks behind their output       -91 LUT4, block RAM and
                   registers, the three-pixel products and the bank       multipliers unchanged
                   writes registered (runs/ooc-grade7-layer)
band, core_clk     split the remaining push decisions from the page       built, 8% LUT4 with the
                   table lookups and the arbiter grant                    SDRAM side, not met
band, sdram_clk    the write FIFO's block RAM with its output register,   built, counted above,
                   and the controller's command decision split            not met
host link          built: a fabric register straight behind each          3.1% LUT4, no block RAM
                   queue's block RAM, and the side writer's empty count   (runs/ooc-grade7-link)
                   in a flop of its own. ``core_clk`` reaches 139.9 to
                   148.2 MHz and ``ft_clk`` 135.4 to 137.4 MHz on seeds
                   1 to 3, ``ft_clk`` now limited in the command unit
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

The band buffer's changes are built (runs/ooc-grade7-band). Its write FIFO
is a module of its own that instantiates its DP16KD with the output
register, and its read side keeps two words in flight, one in the block
RAM's read stage and one in the output register, so the controller takes
each word 0.86 ns after the clock. A command enters the controller's second
entry, where its load flags (``head_small`` among them) are worked out, and
moves to the head as a whole, and the slow command flags of each bank are
decoded from the candidate a cycle ahead. In ``core_clk`` the color
writer's abort flag, the record drop and the page done wish are registered
page table lookups. Each takes in the abort requests already on their way
to the page table, so an aborted color line stops at the same pixel as
before, and a record waits one more cycle before it is written. The band's
unit testbench aborts a page at nineteen points of a color line, and every
case gives the model's packets and every slot back.

Neither band clock reaches its target. On seeds 1 to 3 ``sdram_clk`` went
from 146.4, 145.9 and 139.3 MHz to 154.0, 152.9 and 166.2 MHz against 175,
and its limit is now the controller's word decision into the load enables
of its command entries. ``core_clk`` stayed at 104 to 111 MHz against 120,
the spread of placement alone, with its worst paths spread over the
arbiter's word into the write FIFO's block RAM, the line allocation and the
record path, three quarters routing each. The LUT4 count grew by 8.1% over
the unit baseline, inside the band's ABC noise of 5 to 19%.

The SDRAM controller is now mapped on its own (``flow/synth_map.tcl``).
Flattened into the band or the side pipeline, ABC let its paths grow to the
depth of the deepest path there, and with the wide LUT multiplexers that
cost little in the delay model of ``synth_ecp5`` its row hit registers came
out as three LUTs and six multiplexers even alone. The controller is read
first so that it stays a module, and ABC maps it alone with four-input LUTs
and 800 ps a net, the mean of the nets on the grade 7 ``sdram_clk`` path of
the fourth release 2.0 run. Its deepest register input is then five LUT
levels and every other one four or less. Each wait of a timing rule also
carries a third registered flag, so that the next cycle's flags are the
registered flags one step on and no count compare lies on a decision path.
Out of context at commit c77fbcb ``sdram_clk`` reached 165.6, 152.1 and
143.5 MHz on seeds 1 to 3 against 152.5, 141.8 and 150.5 at 4accfcc, and
``core_clk`` 108.1, 114.0 and 114.5 against 115.9, 111.1 and 106.9. The
limit moved out of the controller's decisions to the DQ enable, which
leaves the controller unregistered and crosses the die to the PHY's flops
in the out-of-context wrapper. The band is 2.0% over the unit baseline in
LUT4.

Every change of the table above is built. An out-of-context figure only
shows that a unit may close, and the full device is the real test (see Open
points).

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

The core PLL already runs its VCO at 630 MHz for ``core_clk`` (CLKOP divided
by 7). Its unused CLKOS, divided by 8, gives 78.75 MHz, a period of 12.70 ns,
with no change to the VCO or to ``core_clk``, and no fifth PLL is needed.
Other dividers of the same VCO give 70 MHz (9) and 63 MHz (10). The SDRAM
PLL's VCO of 666.67 MHz would give 83.33 MHz (8), which needs 111.1 MHz out
of context, and only one seed reaches it. It would also tie the engine to the
SDRAM PLL's lock and reset.

The two clocks come from one VCO, so their edges coincide once every
88.9 ns whatever the phase setting of CLKOS. We do not time them as related
clocks, so no timing argument rests on the phase. The hold check after place
and route already treats two PLL outputs as separate roots and leaves these
paths to the crossing table. The PLL settings, the phase, the LPF line and
the global clock count are in the interface document (section Clocks).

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
checkerboard case on commit 6f9c9c6, the same with the two clocks at a
drifting ratio (``checker``), at exactly 8 to 7 (``checker_exact``) and
with ``loop_clk`` tied to ``core_clk`` (``checker_same``). They count cycles
of the engine's clock, so they hold at any frequency. At 90 MHz the same line takes 66% of the line. For comparison, a loop that needed two cycles per operation would need
2 x 7,679 = 15,358 cycles, more than the 11,664 of a line at 90 MHz, which is
design review finding R10. At 70 MHz the line would have 9,072 cycles and the
checkerboard would take 85% of them.

The run FIFO lets a slow line borrow time from the next ones as before. An
occupancy estimate that charges one cycle an overlap, one a written run and
35 a line gives 545 entries at 90 MHz and 628 at 78.75 MHz. The engine
testbench measures 544 with ``loop_clk`` tied to ``core_clk`` and 627 at
78.75 MHz, with either ratio (same cases and commit).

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

Fed at one line a line period, as the paced flush will feed them, the
engine keeps up with both kinds of line at either clock. The engine
testbench's cases ``wide`` and ``wide_same`` (48 lines of a one-pixel
checkerboard with 2,100 runs a line) need at most 6,334 loop cycles a line
and leave the run FIFO at 509 entries at 78.75 MHz and 441 at 90 MHz, and
the checkerboard itself 627 and 544 (commit 6f9c9c6). Neither ends with
error 11. The pacing in the color unit and the window engine is a separate
change, not measured here.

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

The engine testbench has such a page. The chain page of 67 dots (cases
``comb_next``, ``comb_exact`` and ``comb_same``) needs 10,645 loop cycles a
line on average over lines 20 to 219. On two clocks it ends with error 11
near line 223, at either ratio, and the page after it comes out whole. With
``loop_clk`` tied to ``core_clk`` its 300 lines come out whole with the run
FIFO at 271 entries at most (commit aed3302).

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

The crossings are all inside the engine, so every port of
``component_engine`` stays on ``core_clk`` and the band, the layer builder
and ``side_pipeline`` see no change. Crossing table below lists them.

The voting block, ``VOTE_MIN_EDGE``, ``VOTE_MAX_EDGE`` and
``VOTE_DOT_PIXELS`` take 121 bits. They ride in the page start entry, whose
115 bits of run fields are unused, widened by 6 bits. The entry also carries
the band's refusal of the page, read at the same beat from ``page_refused``
(indexed by a count of page starts, as the band indexes it), and an overrun
mark, so the run FIFO is 1,024 x 126 and fills the 126 bits of its seven
block RAMs. The extractor samples them as
the page start beat passes it, that is, when the window engine passes the
page start on. This is the point at which the interface document already has
the component engine take block 0x15 (Requests that meet, Registers), and
it lies on ``core_clk`` ahead of the run FIFO, so the grade cannot move it.

The grade 8 release sampled the block later, when the controller took the
page start entry from the run FIFO, which can be a run FIFO backlog and a
page-end walk after that point. A register write in between reached the
page, where the interface document gives it to the next page. The engine
now samples at the extractor at both grades, so both follow the interface
document. Every other parameter of a page is already taken on ``core_clk``
ahead of the engine.

The two output queues are crossing FIFOs of the same depth
(``component_cross_queue``), so the stall
conditions of the merge loop keep their thresholds. They read the write
side's count, which lags the band's pops by the pointer synchronizer and is
never too low. ``async_fifo`` reads a word into an output register and
moves its read pointer then, before the band has taken the word, so its
write side can see an empty FIFO while the last entry still waits for the
band. The two output FIFOs therefore leave out that register and show their
head straight from their distributed RAM, as the grade 8 queues did. The read
pointer then moves only when the band takes an entry, and it is the pointer
that goes back to the write side.

The release line moves only while the record queue is empty, so that
the band has every record before it may hand a line to the layer builder,
and page done leaves the engine only after both queues are empty. With
read pointers that count only taken entries, these orders hold across the
clocks. The release crosses by handshake once the record FIFO is empty.
Page done and the abort cross once both FIFOs are empty, so neither can
reach the band ahead of the page's last code, even while the band holds its
code intake (a refresh or a full write FIFO is enough). The band already takes the lower of its written
code lines and the release line, so run codes that arrive after a release
do no harm.

At an abort the grade 8 engine cleared both queues at once. The read side
of a crossing FIFO cannot be cleared from the write side, so the engine
stops writing and waits in ``ST_ABORT`` until the band has taken what is
queued, at most 16 entries of each, and only then sends its abort. Those
codes and records belong to lines that the band has not yet handed to the
layer builder, and the band drops them with the rest of the aborted page.
The wait ends only if the band never holds its intake waiting for the
engine, and the band's code intake depends only on its SDRAM side. The
engine testbench holds the code intake for 100 ns at every page end, page
done and abort (cases with ``holdoff``), and the wait ends in each. The band
testbench has not been run against the new engine.

An overrun is found on the write side of the run FIFO, which reports room
only while two places are free. The entry that finds no room is dropped
with the rest of its page, and an abort entry with the overrun mark and
error 11 takes the spare place. The controller ends the page when that
entry reaches the head of the FIFO, after the work queued ahead of it, so
no signal of the overrun crosses other than through the FIFO. On the chain
page of the ``overrun`` case the abort comes 1.5 million loop cycles later,
after the line of bridges. A page start that finds the FIFO still full is
owed: its page is dropped, and a page start and an overrun abort are
written for it once there are places, so the controller still counts every
page. Up to four owed pages are kept, and a fifth stops the simulation.

The vote's decisions reach ``core_clk`` in one way only. The vote writes
each decision, keep bit included, into the pool's union table on port A.
The layer builder's lookup walker reads the keep bit of a released line's
ticket on port B, and at a page end the page-end walk reads the page's
tickets still out on port B and writes the verdict tables from them. The
walk and the verdict tables are both on ``core_clk``, so the union table
entries (rows 33 and 34 of the interface document's crossing table) are the only path that carries a verdict
between the clocks.

These entries need an argument in place of the bypass. At grade 8 port B
took a port A write of the same cycle through a bypass in logic. With two
clocks a block RAM gives no defined data when both ports meet one address,
so the design keeps them apart, and the bypass is gone:

- The layer builder looks up only tickets of released lines. Every
  component on such a line is decided before the release is set, and no
  entry on the way from its ticket to its root is written again while the
  reader may still name it. The release handshake starts only once the
  union write queue is empty, so each decision of a released line is in the
  block RAM, and the release reaches ``core_clk`` at least two ``core_clk``
  cycles after the last write.
- The return engine's second pass rewrites joined entries of a chain whose
  ticket is still out (design review finding G8). It does so only while the
  chain's root is open, when no line that names the chain is released yet,
  or once the pool's read line has passed the root's decision line, when no
  line that names it is read any more. Otherwise it leaves the chain as it
  is and walks it again at the next line. The read lines reach the engine
  through a handshake and are a few cycles old, which only holds the
  rewrite back longer.
- The page-end walk starts on a toggle that the controller sends after its
  union write queue is empty, and the pool is not written again before the
  walk's done toggle comes back.

A simulation assertion in the union table fails when a port B read whose
data is used falls within two ``core_clk`` cycles of a port A write to the
same entry, in either order, so every test checks this. The probe case,
which looks up each entry as port A writes it, trips it on purpose
(``union_read_meets_write`` in the engine's list of broken copies).

The G8 page of the engine testbench (case ``g8``) builds the review's
example. A bar takes ticket 0 and is decided at line 1,000, and three
strokes take tickets 1 to 3, are joined on lines 2,113 and 2,114 (1 to 2,
2 to 3) and close at line 2,120. The layer builder lags 40 lines, so it
reads line 2,100 while the engine starts line 2,152, where ticket 0 returns
and the return engine walks ticket 1 through ticket 2 to its root. Ticket 1
is looked up back to back during lines 2,150 to 2,157, with gaps from 0 to
8 cycles, and once more exactly when a shortening starts. With the rule
above the page matches the model and the assertion stays quiet. The broken
copy ``no_g8_gate``, which shortens regardless, trips the assertion.

Resets
~~~~~~

``loop_clk`` has no reset of its own. Each side's engine reset is asserted
in both clocks at once and released by two flops of each, and the crossing
FIFOs hold both ports not ready until both sides run, so a reset of one
domain alone does what a core or soft reset did at grade 8. The reset table
and the release order are in the interface document (sections Resets, and
Reset release and clock start-up). The top-level tests ``pages`` and
``soft_reset`` passed on commit 6f9c9c6 with ``loop_clk`` still tied to
``core_clk``. With the engine on ``loop_clk``, ``core_reset``,
``soft_reset`` and the domain tests of CI's top-level list passed on a clean
clone of commit ad8310c.

Crossing table
~~~~~~~~~~~~~~

Every crossing that the engine adds is inside ``component_engine``, and the
interface document's crossing table lists them as rows 26 to 41, with their
signals, structures and bounds (section Clock crossings). Every row between
the two clocks is bounded at one core period (11.11 ns), the shorter of the
two, because a Gray pointer is safe only while the skew of its bits stays
below the period of the clock that launches it. The crossing check takes the
smallest bound of the rows that cover a pair of clocks, so both directions
are held to 11.11 ns, and a case of its own test with a ``core_clk`` to
``loop_clk`` path of 12.0 ns must fail.

Cost
~~~~

The rule is that no unit grows by more than a tenth. Synthesized alone
(``flow/unit_synth.tcl``), the engine of commit 6f9c9c6 compares with the
unit baseline of runs/unit-baseline (commit 278ff0b) as follows:

========================= ========= ========= ======
Cell                      278ff0b   6f9c9c6   Growth
========================= ========= ========= ======
LUT4                      7,936     8,184     3.1%
CCU2C                     1,037     1,055     1.7%
flip-flops                8,553     8,644     1.1%
DP16KD                    46        46        0
MULT18X18D                9         9         0
DPR16X4                   204       204       0
========================= ========= ========= ======

The plan had estimated 2.5% in LUT4 and 7.1% in flip-flops. The
flip-flops grew less because the page counters and the hold's peak cross
as held data of the page done handshake instead of through capture
registers, the output FIFOs have no output registers, and the queue counts
of the grade 8 engine are gone. Flip-flops are not among the measures of
the specification's unit table, but an ECP5 slice holds two LUT4 and two
flip-flops, so the engine's slice count follows them, and we keep them
inside a tenth as well. The color unit and the window engine, with their
flush pacing and line buffer changes, came out at 1,371 and 1,441 LUT4
against 1,423 and 1,467 before, with the same block RAM and multipliers
(runs/ooc-grade7-pixel).

What stays bit-exact
~~~~~~~~~~~~~~~~~~~~

Every decision of the engine depends only on the page and the registers,
never on when an operation runs, so the codes, records and counters of
every page that ends normally stay those of the model. The clock changes
only when things happen. As at grade 8, timing decides only where an
errored page stops. An overrun (error 11) or a late reader (error 4) can
come at another line than at 90 MHz, and the testbench accepts an errored
page as a prefix of the model's packets followed by the error. The voting
settings are taken at the same point at both grades. Every case of the
engine testbench that passed on one clock matches the model on two clocks
at a drifting ratio (commit 6f9c9c6).

One set of pages still differs. A page whose lines need between 10,206 and
11,664 engine cycles for long enough ends with error 11 at grade 7 and comes
out whole at grade 8 (Page end and long lines).

Tests
~~~~~

The engine testbench (``tb/unit/component_engine``) runs every case with
two clocks by default. ``core_clk`` has a period of 11,111 ps and
``loop_clk`` one of 12,703 ps, so their phase slips by 7 ps a loop cycle
through every value. ``clocks=exact`` puts both on a grid of 1,587 ps, at 7
and 8 periods, so their rising edges meet every 88,872 ps, and
``clocks=same`` ties ``loop_clk`` to ``core_clk``. The cases added for the
crossings are these (commit 6f9c9c6 unless a later run is named in the
engine document):

============================ ====================================================
Case                         Shows
============================ ====================================================
``checker``,                 the checkerboard at 7,714 loop cycles a line
``checker_exact``,           (design review finding R10), run FIFO peak 627 on
``checker_same``             two clocks and 544 on one, no error 11, and in
                             ``checker_exact`` the code intake held off at the
                             page end and page done
``wide``, ``wide_same``      48 lines of 2,100 runs fed one a line period, peak
                             509 and 441, no error 11
``overrun_next``,            the chain page overruns, ends with error 11, and the
``overrun_exact``            next page comes out whole, at the drifting and the
                             exact ratio (design review finding G10), the first
                             with the code intake held off at the abort
``g8``                       the page of design review finding G8 with ticket 1
                             looked up across the return engine's walk, equal to
                             the model with the union table assertion on, and
                             tripping it without the gate (``no_g8_gate``)
``probe``                    lookups that meet port A writes trip the assertion
                             (``union_read_meets_write``)
============================ ====================================================

``checker_same`` and ``wide_same`` are extra cases, run by name or with
``--all``, to keep ``make unit-engine`` near its old length. These are still
missing:

===================================== ===================================================
Test                                  Must show
===================================== ===================================================
engine testbench, comb                a comb of 11,000 cycles a line, to measure where
                                      grade 7 overruns
band testbench, code intake held      the page-end record, the written code lines and the
                                      slot contents equal to the model
top-level, voting block writes        a write of block 0x15 a few cycles before and
                                      after the page start beat passes the extractor,
                                      on both grades, each page equal to the model run
                                      with the settings the interface document gives it
top-level, sheets four line periods   the paced flush ends before the next sheet, and
apart                                 checker_end passes on both grades
top-level, six pages on two clocks    design review finding G9, every page equal to the
                                      model
crossing check test                   a ``core_clk`` to ``loop_clk`` path of 12.0 ns fails,
                                      and the routed netlist has no path between the two
                                      clocks outside rows 26 to 41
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
  it crosses the die. The layer builder now registers the multipliers'
  products and the background writes (runs/ooc-grade7-layer).
- With every change above (commit 56592d6, runs/pnr-grade7-first) the whole
  design misses ``core_clk`` at grade 7 on every seed, 85.4, 83.8, 86.3 and
  83.4 MHz against 90 on seeds 1 to 4, while ``loop_clk`` (93.4 to
  100.9 MHz), the SDRAM clock (136.7 to 141.2), ``ft_clk`` and the sensor
  clocks meet their targets. The layer builder's path is gone from the top.
  The limit is again a multiplier without registers placed about 50 rows
  from both ends: the window engine's ``start_sum`` on seeds 1 to 3, fed
  from ``factor``, and a color matrix product on seed 4, fed from
  ``matrix``. Both operands hold a page's settings, so a copy of each in a
  register beside its multiplier, loaded a cycle later, would give the long
  route a cycle of its own, provided no pixel uses the multiplier in the
  cycle after a page start loads new settings. That is not built. Seed 3
  also misses the hold check by 63 ps, and the crossing check fails on every
  seed at endpoints that several clocks reach (interface document, Checks
  after place and route).
- The receivers were not run out of context at grade 7. At grade 8 they
  reached 164 to 169 MHz against 40 MHz, and 140 to 146 MHz on their
  ``core_clk`` side, so they are not expected to limit.
- The SDRAM read window at grade 7 is simulated in the controller's random
  test at both ends and just outside each (I/O budget document, Read
  latency), but the top-level tests run only the SDRAM model's default loop
  delay.
- The argument that port B never meets a port A write of the same entry is
  reasoned and checked by the union table assertion in every engine test,
  not model-checked, and the merge model does not cover the crossing.
- The fixes of design review findings G8 to G10 are built in the engine and
  covered by its testbench as listed under Tests, and G9 also by the
  top-level test ``page_tags`` (six 13-line ticketed pages a side) in CI's
  list. The finds are bounded (G11), a scan find walking at most three
  links, but the derived line bound does not fit the run FIFO at 78.75 MHz,
  so the class is not removed by proof (component engine document, Cycle
  budget).
- The plan was reviewed from the requirements and the plan alone
  (design review, Review of the grade 7 plan). The review table names the
  test or run that covers each of its findings G1 to G11.

Component engine
================

The component engine turns the window engine's pixel stream into run codes,
records and page counters, following the line procedure of the specification
(Components, Run codes and the hold, Tickets). A run extractor cuts each line
into runs and queues them with their sums. A controller then takes every line
through the five steps of the procedure in order, and all table work of steps
2 to 5 is done by one pipeline, the merge loop, which accepts one operation a
cycle. The extractor runs ahead of the controller, so a line is labeled while
the next one arrives.

The extractor runs on ``core_clk``, and everything from the run FIFO's read
side to the output queues runs on ``loop_clk``, 78.75 MHz at grade 7 (the
Grade 7 document, The component engine on its own clock). Every port stays
on ``core_clk``, and the crossings are all inside the engine. In the top
level ``loop_clk`` is still tied to ``core_clk``.

Each step is a stream of operations into the loop:

========== ======================================== =========================================
Operation  Issued for                               Effect
========== ======================================== =========================================
TOUCH      a run of line ``y`` and a run of line    find the root of the upper run, take it
           ``y-1`` that it touches                  as survivor or merge it into the survivor
PASS       an upper run that no run of line ``y``   decide its root if this run is the
           touched                                  root's last run on ``y-1`` (a close)
RUN        a run of line ``y`` with no touching     start a component, or reject the run
           upper run                                when no slot is free
FORCE      an entry of the forced queue             decide the root, flagged forced
WRITE      a held run being written to the band     give the code, hand out a ticket or
                                                    decide early
EMPTY      a held line without runs                 give the empty code beat
FLUSH      the end of a scan                        write the cached survivor back
========== ======================================== =========================================

The last TOUCH of a run carries the run's end, so a run that touches anything
costs no operation of its own. A line therefore costs one cycle per touching
pair, one per untouched upper run, one per untouched lower run and one per
written run, plus the returns and the forced queue.

A block RAM read on the LFE5U-85F at speed grade 8 takes 4.1 ns from the clock
to its output (nextpnr's timing model), half of the 8.33 ns cycle that the
unit must close out of context. Every block RAM output in the engine therefore
goes into a fabric register before any logic, so a read takes two cycles, and
every stall is computed from registered conditions only.

Ports
-----

The ports are those of the interface document (Component engine to band,
Ticket resolution) and the following:

================== ===== ================ ==========================================
Port               Dir   Width            Meaning
================== ===== ================ ==========================================
clk, rst_n         in    1                ``core_clk`` and the engine's reset
loop_clk           in    1                the clock of the line work
window_valid       in    1                valid-only window stream
window             in    window_beat_t    fg, stroke, contrast, rgb565, page beats
vote_cfg           in    vote_cfg_t       voting block, sampled as the page start
                                          beat passes the extractor
vote_min_edge,     in    8, 9, 7          ``VOTE_MIN_EDGE``, ``VOTE_MAX_EDGE``,
vote_max_edge,                            ``VOTE_DOT_PIXELS``, sampled with the
vote_dot_pixels                           voting block
peak_hold_runs     out   14               peak runs in the hold, last page, valid
                                          while ``page_done_valid`` is set
================== ===== ================ ==========================================

Run extractor
-------------

The extractor counts the pixel column and keeps one open run with its sums.
A run ends on a background pixel or on the last pixel of the line, and is
pushed into the run FIFO as one entry:

========== ===== ============================================================
Field      Bits  Meaning
========== ===== ============================================================
kind       3     run, run ending the line, line end, line start, page start,
                 page end, page abort (error code in ``x0``)
x0, x1     26    first and last column
s          13    stroke candidates
csum       21    sum of ``contrast``
rsum       18    sum of ``rgb565[15:11]``
gsum       19    sum of ``rgb565[10:5]``
bsum       18    sum of ``rgb565[4:0]``
========== ===== ============================================================

``n`` is ``x1 - x0 + 1``. A line start entry is pushed on the first pixel of
a line, so that the controller knows a line follows before its first run
ends. The extractor pushes at most one entry a cycle, because a run never
ends on the first pixel and a run ending on the last pixel carries the line
end itself.

A page start entry carries no run. Its run fields and 6 more bits hold the
voting block (121 bits), sampled from the ports as the page start beat
passes, and one more bit tells whether the band refused the page
(``page_refused``, indexed by the extractor's own count of page starts, as
the band indexes it). A last bit marks the overrun abort below, so an entry
is 126 bits wide.

The run FIFO holds 1,024 entries and crosses from ``core_clk`` to
``loop_clk``. Its pointers cross in Gray code through two flops each way,
its read side shows the oldest entry from a ring of four registers, and
either reset clears both sides (``component_fifo``). The write side reports
room while two places are free. An entry that finds no room is dropped
with the rest of its page, and an abort entry with the overrun mark and
``ERR_OVERRUN`` (error 11) is written into the spare place. The controller
ends the page when that entry reaches the head, sets bit 0 of the component
status block's error register through the band, and drops nothing more,
because the write side has already dropped the page. A page start that
finds the FIFO full is owed and written later as a page start followed by
an overrun abort, so the controller counts every page the window stream
starts. This is the engine's line overrun. It happens when lines take more
than their 10,206 loop cycles (11,664 at 90 MHz) for long enough to fill
the FIFO (see Cycle budget), or when the band holds ``code_ready`` or
``rec_ready`` low for long. A late ticket return still ends the page with
``ERR_STALL`` and sets the band's late-ticket bit.

Merge loop
----------

Tables
~~~~~~

The loop owns two tables indexed by slot:

=========== ===== ===================================================================
Table       Bits  Contents
=========== ===== ===================================================================
statistics  231   x0, x1, y0, y1, xtop, n, s, csum, rsum, gsum, bsum, cont, queued
link        30    kind (2), payload (14), xlast (13), mark (1)
=========== ===== ===================================================================

The link kind is open, absorbed or decided. The payload of an open slot is
its ticket with a valid bit and the ticket's lap (below), and that of an
absorbed slot is its parent slot. ``mark`` is bit 0 of ``y1``, which tells
whether an open root already has a run on the line being scanned. ``xlast``
lives only in the link table, because only the close test reads it.
``queued`` tells that the slot is in the forced queue.

The keep bit of a decided slot is kept in a 1,024-bit distributed RAM,
written by the vote and read by WRITE.

Stages
~~~~~~

========= ===================================================================
Stage     Work
========= ===================================================================
issue     presents the operation's label (or a hop's address) to the link
          table, one read a cycle
read      block RAM output, then fabric register
queue     four operations with their link entries, waiting for S1
S1        looks at one entry a cycle: found, or absorbed
found     holds S1's result, walks an absorbed entry to its root
S2        merge: the only writer of the link table
S3a       statistics read in flight
S3        statistics: the only writer of the statistics table
========= ===================================================================

An operation that needs no hop passes from the queue to S2 in three cycles,
and the stages hand over one operation a cycle. Issue stops when the queue
and the two reads in flight would hold more than four operations.

S1 and the find output
~~~~~~~~~~~~~~~~~~~~~~

S1 takes the operation at the head of the queue in every cycle in which the
find output is free or is handing its operation to S2. It decides whether
the entry is absorbed, but that decision only selects what the find output
loads, so no clock enable of the queue depends on a table read.

An absorbed entry needs no hop when its parent is the cached survivor, or is
the last root handed to S2 (kept current like every other held entry, see
below) and that root is not absorbed itself. S1 compares the parent both as
held and as last written, side by side, and does not use the recent root in
a cycle in which the last write hit it. This covers the common case of a
held line whose runs all name slots merged into one component, such as line 0
of the checkerboard. Otherwise the find output reads the parent (issue gives
the hop priority), waits two cycles and looks again, so each hop costs three
cycles and stops S1 meanwhile. A walk ends at an open or decided entry, or at
the cached survivor's slot, whose table entry may be stale.

Snooping
~~~~~~~~

Every link write is registered for one cycle as the last write. Every stage
that holds a link entry, and every read in flight, takes the last write in
each cycle when its slot matches, and when that write absorbed the slot, the
holder moves on to the parent. A read in flight that is overtaken by a write
keeps the written entry instead of the table's. No held entry is therefore
more than one write behind, and S1, the find output and S2 apply the last
write themselves when they look at an entry.

A root that a holder followed to its parent has no entry of its own yet, but
the parent was the cached survivor at that moment. It is either still cached
when S2 looks at it, or it was written back, and the holder took that write.

Survivor cache
~~~~~~~~~~~~~~

The survivor of the current run stays in registers: its slot, ticket,
``xlast`` and ``mark`` in S2, its statistics in the accumulator of S3. It
stays there after its run ends, and is written back only when another root
becomes survivor, when a new component is started (which becomes the cached
survivor itself), or at FLUSH. A component that continues from one run to the
next, or runs down a column, therefore needs no statistics read and no write
per run. The cache is empty at the start of every scan, so forced decisions,
closes and write-out always find their roots in the tables.

A cached survivor is never decided while cached. It has a run on the current
line, so it cannot close. It is absorbed only in the operation that puts
another root in its place (see TOUCH and RUN in S2), and that write's parent
is the new survivor, so a holder that follows the write still lands on the
cached slot.

TOUCH and RUN in S2
~~~~~~~~~~~~~~~~~~~

For each TOUCH, with root ``R``:

* A reject label or a decided root sets the run's ``cont``.
* An open root, when the run has no survivor yet, becomes the survivor. If
  ``R`` is the cached slot nothing is read. Otherwise the cached slot is
  written back (link in S2, statistics in S3), ``R`` is read and the
  accumulator is loaded with it in S3.
* An open root other than the survivor is absorbed: its link entry becomes
  absorbed with the survivor as parent, its slot goes onto the free ring, its
  statistics are read and added in S3, and its ticket is handled. When both
  have tickets, the union table gets ``parent[T_R] = T_S``. When only ``R``
  has one, the survivor takes it.
* When ``R`` already has a run on the line (``mark`` of line ``y``), the
  slots change roles: the cached survivor's slot is absorbed with ``R`` as
  parent and goes onto the free ring, ``R``'s statistics are added to the
  accumulator, and ``R`` becomes the cached survivor. The tickets are handled
  exactly as in the case above, because the survivor's ticket stays in the
  cache. The specification's survivor decides the ticket and every code, and
  which slot holds the merged component is the engine's own choice.

At the run's end (the last TOUCH, or a RUN), the run is added to the
survivor, which gets ``xlast = x1`` and ``mark = y``. A run without a
survivor takes the slot at the head of the free ring and becomes the cached
survivor, or is rejected when no slot is free. The run's label (survivor slot
or reject) is written into the hold.

S2 makes at most one link write per operation, and the write for a cached
survivor (write-back) and for the root (absorb, decision, ticket) never fall
on one operation.

S2 needs two compares for every operation: whether the last write hit its
slot, and whether its root is the cached survivor. Both are made one cycle
early, when the operation enters S2, against each value that the last write's
slot and the survivor's slot can take after the operation ahead (the old
survivor, the slot of the operation ahead, the slot about to be allocated).
The decisions of the operation ahead then pick the result, so S2 starts from
registered match bits.

Stalls
~~~~~~

S2 stalls every operation while one of these registered conditions holds,
each with room for the one operation that may slip through while it is being
registered:

==================================== ======================================================
Condition                            Reason
==================================== ======================================================
decisions in flight plus records     the record queue (16) must take every vote's record,
waiting exceed 13                    and a decision enters the count one cycle late
union write queue above 6 of 12      joins and fresh tickets must find room
code queue above 12 of 16            codes leave one cycle after their operation
one or no slot prefetched while      a new component must find a slot in registers
more free slots wait on the ring
an early decision's code is pending  the code goes out before any later operation
==================================== ======================================================

An early decision is made in S2 like any other, and its WRITE leaves S2, but
its code needs the vote. S2 then holds every later operation until the keep
bit is back (about eight cycles) and the code is out. S3 and the vote never
stall. Between phases (forced, scan, write-out) the controller waits until
the loop, the vote and the union queue are empty.

S3
~~

The statistics read is issued by S2 and lands in a fabric register two cycles
later. The writes of those two cycles are kept, and whether they hit the slot
read is found in S3a, so S3 picks its data with registered selects. The new
accumulator is the sum of up to three members (the cached survivor, the slot
read, the run), added through a carry-save stage and one adder per field. The
merge takes the minimum of ``x0`` and ``y0``, the maximum of ``x1`` and
``y1``, ORs ``cont`` and takes ``xtop`` from the member with the smaller
``(y0, xtop)``.

The use of each member is registered in S3a, and the minimum and maximum are
picked from compares of the raw values, so the use bits only steer the final
selection. At the end of a run S3 writes the run's label into the hold,
updates the line's lowest ``y0`` and may push the survivor onto the forced
queue. Labels, queue pushes and decisions leave S3 through registers.

Relink pass
~~~~~~~~~~~

An absorbed slot points at the root that absorbed it, and that root can be
absorbed in turn. After every scan that absorbed a root, the loop walks the
slots that wait on the free ring (free end to tail, retired in the last 13
lines) from the newest to the oldest, and points every absorbed slot whose
parent is absorbed too at the parent's parent. A parent was a root when its
child was absorbed, so it retired later, was visited earlier in the walk and
already points at a root. After the pass every slot that a held label, an
upper run or the forced queue can name is at most one hop from its root.

The pass reads two copies of the link table that hold only the absorbed bit
and the parent (11 bits), written with every link write. Each cycle it reads
one ring entry, the slot's copy entry two cycles later and its parent's
entry two cycles after that, so it takes one cycle a waiting slot and about
eight more to empty its pipeline. Its parent read can miss the pass's own
writes of the last three cycles, which it takes from the last-write
registers instead. It writes the link table through S2's write port while
the loop is empty: it starts two cycles after FLUSH leaves S2, once the last
retired slot is on the ring, and the loop's ``idle`` stays low until it ends,
so the controller's step 5 waits for it. A scan that absorbed nothing leaves
every chain as it was and runs no pass. An assertion stops the simulation if
an operation enters the loop during the pass.

Generator
---------

The scan generator merges the runs of line ``y`` (from the run FIFO) with
the runs of line ``y-1`` (columns from the run ring, labels from the hold).
It keeps windows of six runs on each side in registers, refills them from
registered counts, and issues one operation every cycle. The run ring stores
``x1 + 1``, which the compares use. The compares that decide a step (touch,
beyond, left, whether ``p`` touches the next lower run, whether the next
upper run touches ``c``) are made one cycle ahead for each of the four ways
the windows can move, from the first three runs of each window, and the move
chosen picks the flags for the next cycle. When a run the flags need has not
arrived yet, the flags are marked invalid and the next cycle computes them
again without moving. Reads of the upper runs land in a register before they
enter the window, because the ring's block RAM output select leaves no time
for the window's input select. With ``p`` the current upper run and ``c`` the
current lower run:

* If they touch, it issues TOUCH. When ``p.x1 > c.x1``, this is ``c``'s last
  touch. ``c`` advances, and ``p`` advances too unless it touches the next
  lower run. Otherwise ``p`` advances, and this is ``c``'s last touch unless
  the next upper run touches ``c``.
* If ``p`` lies wholly left of ``c``, or no lower run is left, it issues PASS
  for ``p`` unless ``p`` was touched, and advances ``p``.
* If ``c`` lies wholly left of ``p``, or no upper run is left, it issues RUN
  for ``c`` and advances ``c``.

A touched upper run that is passed never needs a cycle of its own, because
the lookahead advances it together with its last touch. When ``c`` advances
its columns are written into the run ring as part of the next line's upper
runs.

A PASS for root ``R`` is a close when ``R`` is open, is not the cached
survivor, has ``mark`` of line ``y-1`` and ``xlast`` equal to the upper run's
``x1``. That upper run is ``R``'s last run on ``y-1``, and every later lower
run lies to its right, so no later operation can reach ``R``. Closes are thus
decided during the scan, and they come out in increasing order of ``xlast``
as the specification requires. No forced decision is made in a scan and the
early ones come after it, so the record order is that of the line procedure.

Forced queue
~~~~~~~~~~~~

When a run of line ``y`` ends in S3 with a survivor whose ``y0`` is
``y - 1023`` and whose ``queued`` bit is clear, the survivor's slot is pushed
onto the forced queue and the bit is set. No open root is older than that
during a scan, so the test compares each member's ``y0`` with ``y - 1023``
instead of their minimum. In step 2 of line ``y + 1`` the queue is read in
order, and each entry becomes a FORCE, which decides its root if the root is
still open. A slot is pushed at most once, so 1,024 entries suffice.

This gives the order ``(y0, xtop)`` for the following reason. Two open
components never touch, because a run that touches two open components
merges them. Two components that are both open at line ``y`` and both have
``y0 = y - 1023`` each join line ``y0`` to line ``y`` inside that band of
lines, so they cannot cross, and their runs on line ``y`` come in the same
left-to-right order as their runs on line ``y0``. A component may appear
in the queue under several slots when it merges later in the line, and the
later entries find it decided.

Hold and write-out
------------------

The hold is a ring of 8,192 labels (11 bits: reject and slot). The labels
of line ``y-1`` are read from it as the upper runs of the scan, and the scan
writes line ``y`` behind them. Sixteen line entries give each held line's
start and run count.

In step 5 the controller issues a WRITE for every run of the oldest held
line (the label read lands in a register before it becomes an operation) while that line is ``y - 12`` or older or the hold has more than 5,632
runs. WRITE finds the root and gives the code: 0 for a reject label or a
rejected root, 1 for a kept root, ``0x8000 + T`` for an open root with
ticket ``T``. An open root without a ticket takes the pool's next ticket (the
link entry gets it and the union table gets a fresh root entry), or is
decided with the early flag when the pool is out. A line without runs gives
one code beat with ``empty`` set.

Release
~~~~~~~

At the end of each line the engine sets ``release_line`` to the lower of the
oldest held line and the lowest ``y0`` of the components with a run on the
line. Every line below it has been written out, and every component on it is
decided. The release moves only while the record queue is empty, because a
record still in the queue may have its bottom line below the new value, and
the band must have the record in its ring before it hands that line to the
layer builder. A record in the queue was decided after the last release was
set, so its bottom line is above that release. Page done likewise waits until
both output queues are empty.

The output queues are FIFOs from ``loop_clk`` to ``core_clk`` of 16
entries in distributed RAM (``component_cross_queue``). Their head is read
straight from the RAM, so the read pointer moves only when the band takes
an entry, and the write side's count, which the stall conditions and the
two rules above read, lags the band's pops and is never too low. An empty
count therefore means that the band has taken everything.

The release line with its page parity, page done and the engine's aborts
reach the band through one handshake, in the order the controller makes
them. The controller sends a new release line and parity whenever they
change and the union write queue is empty. Page done is answered only once
the band has taken it, and the engine then moves to the next page. The page
counters and ``peak_hold_runs`` stay still from the request until the
answer, and the band reads them only while ``page_done_valid`` is set. An
abort waits in ``ST_ABORT`` until the band has taken every code and record
of the output queues, which cannot be cleared from the engine's side, and
an engine abort (error 4 or 11) crosses only then. The band's abort and its
read lines cross the other way by a second handshake. The band abort
carries the parity of the page it is meant for, and the engine ignores it
when it is on another page by then.

Slots and free ring
-------------------

The free ring holds the 1,024 slot numbers. A slot is pushed one cycle after
its root is absorbed or decided, and popped by a new component. The ring has
three pointers: head (next slot to take), free end and tail. Slots between
head and free end are free. At the end of every line the tail is stored in a
table of 16 line marks, and at the start of line ``y`` the free end moves to
the mark of line ``y - 13``, so the slots of line ``y - 13`` return together.
Up to four slots at the head are prefetched into a small register ring, so a
new component can take a slot every cycle. Slots in use is 1,024 less the
free slots, and its peak is taken every cycle.

Tickets
-------

Each pool has a union table of 4,096 entries of 18 bits:

=========== =================================================================
Entry       Bits
=========== =================================================================
root        root (17) set, lap (16), decided (15), keep (14), line of the
            decision (13:0)
joined      root (17) clear, lap (16), parent's lap (15), parent ticket (11:0)
=========== =================================================================

A pool has two 13-bit counters, oldest and next, and hands out ticket
``next mod 4,096`` while ``next - oldest`` is below 4,096. Bit 12 of ``next``
is the ticket's lap. Writes to the union tables come from S2 (joins and fresh
roots, one cycle after their operation) and from the vote (decisions),
through a 12-entry queue on port A.

In step 1 the return engine reads the oldest ticket on port A and walks to
its root, four cycles a step, against ``y - 1152`` taken once per line. It returns the ticket when the root is decided
at a line ``d <= y - 1152``, up to 128 tickets. A return with ``read_line <= d``
for the pool ends the page with ``ERR_STALL``. The lap matters here: the
model resolves a ticket through its component, so a joined ticket keeps its
decision even after its parent ticket has been returned and handed out again.
A walk that meets a parent whose lap differs from the one stored in the join
stops there and returns the ticket, because that parent's old set was decided
and returned, so its decision line passed the test already.

A walk that ends at a root after more than one joined ticket goes down the
same chain a second time, four cycles a ticket and one more for the write,
and points each ticket on it that is still out directly at that root (path
compression). Tickets behind ``oldest`` are left as they are, because their
index can be handed out again while the second pass runs, and the fresh root
written then must not be overwritten. A joined ticket that is out has no
other writer, since joins and decisions write only roots and a hand-out only
the ticket at ``next``. The chains of joined tickets come from merges in
which the survivor is absorbed again later, as in a staircase, and without
the second pass the return engine walked the whole chain for every ticket
that returned and, while the oldest ticket's component stayed open, once
every line. The chained case below shows both.

The second pass rewrites an entry only while the root is open or once the
pool's read line has passed the root's decision line (``shorten_open``).
Port B reads on the other clock, and a read of an entry that port A
rewrites would return undefined data (design review finding G8). While the
root is open, no line that names the chain is released, and once the
reader has passed the decision line, no such line is read any more. In
between the chain is left as it is and walked again at the next line.

Port B serves the layer builder on ``core_clk``. Up to four lookups are in flight, and a new
one is issued every cycle that port B is free of the walk. The union table and
the verdict table are read side by side, and two cycles after its issue the
oldest lookup is answered with the keep bit of its root, or of the verdict
table once its page has been walked. A lookup whose entry is a joined ticket
takes its parent as its new ticket, and it and every younger lookup in flight
are issued again, so the answers leave in request order and each hop costs
three cycles. A fully ticketed line of 2,560 lookups at their roots therefore
takes about as long as a line of resolved codes. When a page ends, port B
first resolves the page's tickets still out into its verdict table (a done
and a keep bit a ticket, one table for each of the four pages that the band
can hold). The walk clears the table's done bits in 4,096 cycles, then
follows each ticket from ``oldest`` to ``next`` to its root or to a ticket
already done, and goes down the same chain a second time to mark each ticket
on it done with the verdict. A parent whose lap differs ends the chain with
a keep bit of 0, because no line that names it is read any more. The walk
starts once the lookups in flight have been answered, and no lookup is taken
while it runs. After the walk, the page's lookups read the verdict table, and
its pool is free for the page two after. A page start waits while the walk of
its pool runs, and page done waits for the walk of the page before.

The page start and the page end reach port B as toggles with held data.
A page start carries its page, and port B clears the page's resolved flag
so that its lookups go to the union table again (design review finding
G9). A page end carries the pool, the page and the pool's ``oldest`` and
``next``, which stay still until the walk's done toggle comes back, and
until then the engine counts the walk as busy.

A page that the band refused at its start (``page_refused``, specification,
Band buffer, Page list) is not started. The controller goes from ``ST_IDLE``
to ``ST_DROP``, takes the page's entries out of the run FIFO up to its end or
abort entry, counts its sequence number and returns to ``ST_IDLE`` without
the table init of an abort. The ticket pools see no page start, so the done
flag of verdict table ``n mod 4``, which the page four before still reads,
stays set, and no walk follows.

Because a chain ends at the first ticket already done, the walk follows and
marks every ticket once, however the tickets were joined. A ticket costs 6
cycles as a link of a chain (3 to follow it and 3 to mark it) and 5 as the
start of one (the step to it, the read that finds it done or a root, and the
mark), so the walk ends within 4,096 + 11 x 4,096 = 49,152 cycles of the
page end. In the ladder case, 4,088 tickets out form one chain whose root
was handed out last, which makes the first chain as long as it can be, and
the walk takes 49,060 cycles (4,098 + 6 x 4,087 + 5 + 5 x 4,087).

Lookups on port B do not shorten chains. Before the page-end walk, a lookup
costs three cycles for every joined ticket between its ticket and the root.
A chain that the return engine has not walked yet, for example one whose
oldest ticket is younger than that of a component still open, is walked in
full by every lookup that names it.

In the engine's unit testbench (commit 6cfc06b) the walk of the report page
(189 tickets out) takes 5,115 cycles and that of a full pool of 4,096 tickets
24,578 cycles, and every ticket still out resolves to the model's decision.

Vote
----

The vote takes a decided root's statistics from S3 and needs five cycles.
Stage 1 forms ``w``, ``h``, ``w + h``, ``VOTE_MIN_CONTRAST * n``,
``VOTE_MIN_STROKE * n``, ``7 * n`` and ``31 * n``, stage 2 ``area = w * h``,
``VOTE_MIN_EDGE * (w + h)``, ``VOTE_MAX_EDGE * (w + h)``, the bits
``8 * s >= 7 * n``, ``32 * s >= 31 * n`` and ``n >= VOTE_DOT_PIXELS``, stage 3
``VOTE_MAX_FILL * area`` in two parts (area bits 17:0 and 26:18) and the bit
``8 * n < 7 * area``, stage 4 the sum of the parts and the tests, which
compare it with both ``256 * n`` and ``1024 * n``, and stage 5 writes the keep bit, the union table entry of the root's
ticket, the counters and, for a kept component, the record. Decisions leave
the vote in the order they entered.

The vote computes the tests of the specification, as the model does.
``vote_cfg_t`` has no field for ``VOTE_MIN_EDGE``, ``VOTE_MAX_EDGE`` or
``VOTE_DOT_PIXELS``, so each comes in on its own port and is sampled at the
page start with the rest of the voting block.

Block RAM
---------

=============== ================== ================ =====
Table           Depth x bits       Configuration    EBR
=============== ================== ================ =====
statistics      1,024 x 231        1024x18, 13 wide 13
link            1,024 x 30         1024x18, 2 wide  2
free ring       1,024 x 10         1024x18          1
forced queue    1,024 x 10         1024x18          1
hold            8,192 x 11         8192x2, 6 wide   6
run ring        3,072 x 26         mixed            5
run FIFO        1,024 x 126        1024x18, 7 wide  7
union tables    2 x 4,096 x 18     8192x2, 9 wide   9
verdict tables  4 x 4,096 x 2      16384x1, 2 wide  2
link parents    2 x 1,024 x 11     1024x18          2
total                                               48
=============== ================== ================ =====

The two union tables are one memory with the pool as its top address bit,
cut into slices of two bits with one block RAM each, so that neither port
has a multiplexer behind the block RAMs.

The run ring holds the upper runs not yet passed and the lower runs already
taken. Runs on one line are at least two columns apart, so when the scan is
at column ``x`` there are at most ``x/2 + 1`` lower runs behind it and
``(5,120 - x)/2 + 1`` upper runs ahead, 2,562 in all. 3,072 entries leave
room for the lookahead.

The two-line color delay of the color sums is not in the engine, because
the window engine already delivers ``rgb565`` with each pixel.

Cycle budget
------------

Per line the controller spends:

============================= =====================================================
Step                          Cycles
============================= =====================================================
1 returns                     about 10, plus 5 per ticket returned, 4 per hop and 5 per ticket shortened
2 forced                      entries in the forced queue, usually 0
3 scan                        touches + untouched upper runs + untouched lower runs
4 closes                      0, they are PASS operations of the scan
relink pass                   waiting slots + about 8, after a scan that absorbed a root
5 write-out                   runs written
each hop of a find            3
early decision                about 10 (S2 waits for the vote)
phase changes                 about 12 cycles each, four a line
============================= =====================================================

The one-pixel checkerboard has 2,560 runs and 5,119 touches a line, every
upper run is touched, and the hold limit writes out 2,560 runs a line. That
is about 7,700 cycles, and 8,742 on a line that runs the relink pass over
1,024 waiting slots, against 10,206 at 78.75 MHz.

Hops of a find
~~~~~~~~~~~~~~

Before the two changes of the merge loop (the survivor's slot and the relink
pass), the hops had no bound. The survivor is the specification's leftmost
open component, and an absorbed slot kept pointing at the root that absorbed
it, so a chain of absorbed slots grew by one each time its root was absorbed,
and every find that started below its end walked all of it. Take a comb whose
teeth are four columns apart, with a one-pixel dot between each pair of teeth
on the line above the bridges (tools/chain_page.py draws it):

.. code-block:: text

   line y-3   ##########     bar
   line y-2   #   #   #      teeth
   line y-1   # o # o #      teeth and dots, each dot a component of its own
   line y       ###  ###     bridge i joins dot i and tooth i+1

Bridge ``i`` touches dot ``i`` first, so the dot's slot survived and the
comb's root was absorbed into it. Bridge ``i + 1`` then found the comb
through dot 0, dot 1 and so on up to dot ``i``, so a line of ``k`` bridges
cost about ``3*k*k/2`` cycles, 1.5 million with 1,000 dots, and the write-out
of the teeth twelve lines later walked the chain again for every tooth.

Now the slot of a root that already has a run on line ``y`` survives, and the
relink pass runs after each scan. A find then walks at most these links:

* Forced and write-out finds, and the upper runs at the start of a scan, are
  at most one hop from their root, because the pass has just run and the
  forced step absorbs nothing.
* In the scan a root with a run on the line is absorbed only by a swap, into
  a root ``R`` with a run on the line that the same run touches further
  right. ``R``'s first run on the line lies left of the absorbed root's, and
  ``R`` reaches the run from above to the right, so by the planarity of
  8-connected components ``R`` encloses the absorbed component together with
  every upper run that the run touched before ``R``. No later run of the line
  touches an upper run of that component, so no later find walks the link.
* A root without a run on the line can be absorbed into the run's survivor,
  and that survivor, when it has no run on the line yet, can be absorbed by a
  swap into a root that has one. That root then has a run on the line and
  falls under the case above.

A scan find therefore walks at most three links (the one left from the pass
and two made in its own line), and any other find one. The model of the
loop asserts both limits (protocol models document, Merge model).

Line bound
~~~~~~~~~~

With ``U`` and ``L`` the runs of lines ``y-1`` and ``y``, every scan
operation advances the upper run, the lower run or both, so a scan issues at
most ``U + L <= 5,120`` operations, every one a find at most. The pass visits
at most the 1,024 slots. Leaving out the return engine's ticket walks, the
forced queue and early decisions, which the finds do not change, a line
costs at most:

=============================== ===================== ==========
Term                            Rule                  Cycles
=============================== ===================== ==========
scan operations                 ``U + L``             5,120
scan hops                       3 x 3 x 5,120         46,080
relink pass                     1,024 + 8             1,032
write-out                       2,560                 2,560
write-out hops                  3 x 2,560             7,680
phase changes                   4 x 12                48
total                                                 62,520
=============================== ===================== ==========

That is 6.1 line periods at 78.75 MHz. The run FIFO absorbs a line of ``T``
cycles only while the runs that arrive meanwhile fit in it. With ``e``
entries a line (runs plus two) and a period ``P``, the backlog after such a
line is about ``(T - P) e / P``, so it must hold ``T <= P (1 + 1,024 / e)``.
At ``P = 10,206`` that allows 44,800 cycles beside 300-run lines and 14,285
beside the checkerboard's 2,562 entries. The bound passes both, so the
derivation does not show that every page that is whole at 90 MHz is whole at
78.75 MHz. Without hops the same terms come to 8,760 cycles, which leaves
1,446 cycles a line, or 482 hops, for returns, forced and early decisions at
the line rate. Every page we have measured stays inside that (Measured
figures), the slowest being the checkerboard at 8,742 on a line with the
pass, but a page with hundreds of scan finds of two or three hops on every
line would not.

We see no count of hops on a line that is both provable and small enough, so
the change that would fit is to make a find of up to three links cost no
cycle. Three chained reads of parent copies like those of the relink pass,
between issue and S1, would give S1 a label's entry with its parent's,
grandparent's and great-grandparent's entries, one operation a cycle, and
with the limits above every find would end there. The scan would then cost
its operations alone, 8,760 cycles a line in the terms above, within 10,206.
It needs one more 1,024 x 11 copy (49 block RAMs against 46 before the
relink pass) and a bypass of the last three link writes at each level, which
the merge model would have to check. We have not built it.

The return engine's term is not changed by the finds. Its second pass keeps
the chain of the oldest ticket short while that ticket's component stays
open, but a chain of joined tickets that no return has walked yet is walked
in full when its oldest ticket comes up, up to 9 cycles a ticket, and 4,096
joined tickets could cost about 37,000 cycles on one line. We have not built
a page that does this.

Measured figures
----------------

The unit testbench feeds the model's window dump at the line rate and
compares every code beat, record and page counter with the model. A line
takes 11,664 engine cycles (90 MHz), or the period that the case gives
(``period=10,206`` is the line at 78.75 MHz), and each pixel keeps its place
in the line's 5,184 clocks. After the page-end walk the testbench looks up,
in the page's verdict table, every ticket still out at the page end that the
page handed out once, against the model's mask. Work is counted from step 1
to the end of step 5 of a line, less the cycles in which the scan waits for
runs that have not arrived. A case with ``limit=`` also fails when its worst
line takes longer.

In the table, "before" is the engine without the survivor's slot rule and
the relink pass (commit dd6509e for the new cases, and the earlier commits
named below for the others), and "after" is the engine of commit 0b4a2e8.
Both come from ``tb/unit/component_engine/run.py``. A result is "equal" when
every output matches the model, or the error that ends the page.

============= ====================================================== ===== ====== ====================== ======================
Case          Page                                                   Lines Period Before: work,          After: work,
                                                                                  FIFO, result           FIFO, result
============= ====================================================== ===== ====== ====================== ======================
text          report page                                            200   11,664 399, 2, equal          399, 2, equal
dots          newspaper page                                         160   11,664 not listed             927, 2, equal
checker       one-pixel checkerboard                                 48    11,664 7,714, 547, equal      8,742, 775, equal
checker_slow  the same                                               48    10,206 7,714, 630, equal      8,742, 890, equal
tall          full-height rules                                      1,200 11,664 69, 2, equal           69, 2, equal
comb          comb of 31 teeth, 1,600 tall                           1,700 11,664 154, 2, equal          154, 2, equal
tickets       short strokes, pool runs dry                           400   11,664 4,273, 138, equal      4,273, 138, equal
returns       short strokes, tickets return                          1,500 11,664 4,304, 139, equal      4,304, 139, equal
specks        speck field, band stalls                               64    11,664 2,159, 60, equal       2,923, 96, equal
levels        mixed page, other limits                               200   11,664 270, 2, equal          282, 2, equal
chain         comb with 1,000 dots, drained                          5     drain  1,500,406, 909, equal  3,026, 2, equal
chain_rate    the same comb at the line rate                         15    11,664 2,021, 1,028, error 11 5,075, 326, equal
overrun       checkerboard, too fast                                 48    6,000  not run                6,167, 1,028, error 11
probe         report page, lookups at writes                         60    11,664 399, 2, equal          399, 2, equal
absorbed      merge counterexample 1 pattern                         40    11,664 70,634, 437, equal     70,634, 437, equal
absorbed_slow the same                                               40    10,206 61,867, 437, equal     61,867, 437, equal
reloaded      merge counterexample 2 pattern                         40    11,664 70,231, 348, equal     70,231, 348, equal
reloaded_slow the same                                               40    10,206 61,464, 351, equal     61,464, 351, equal
late          short strokes, reader 1,200 lines behind               1,168 11,664 4,273, 138, error 4    4,273, 138, error 4
behind        blobs, records held 40 lines                           120   11,664 38, 2, equal           38, 2, equal
ending        blobs, records held at the end                         120   11,664 38, 2, equal           38, 2, equal
ladder        ladder, 61 dots in 67 blocks, drained                  1,012 drain  22,692, 34, equal      653, 25, equal
chained       ladder, 20 dots in 67 blocks                           2,400 11,664 2,635, 42, equal       2,635, 21, equal
combs         two interleaved combs, unpaced                         24    none   not listed             551, 149, equal
g11           300 runs a line, a comb of 80 dots bridged on line 620 660   11,664 29,710, 971, equal     1,188, 43, equal
g11_slow      the same                                               660   10,206 error 11               1,206, 54, equal
rake          rake of 1,279 teeth whose root moves every third line  200   11,664 10,285, 985, equal     2,616, 133, equal
rake_slow     the same                                               200   10,206 error 11               2,616, 154, equal
============= ====================================================== ===== ====== ====================== ======================

These figures were measured with the engine on one clock, a line fed every
11,664 or 10,206 engine cycles. With the engine on ``loop_clk`` every case
runs at 78.75 MHz by default, so the rows marked 10,206 left the case list
when the two changes were merged, and g11_same runs g11 at 90 MHz by name.

The chain case feeds each line only when the engine has finished the last
(``drain``), so that its line of bridges is measured whole. It needed
1,500,406 cycles, 129 times the budget, and now needs 3,026, because each
dot is absorbed into the comb's slot, which already has a run on the line.
The ladder, also drained, walked slot chains on its bridge lines in the same
way and now needs 653 cycles a line. The line period does not change a
drained case. At the line rate the comb used to fill the run FIFO and end
with error 11 before any code left the hold, which the case overrun then
expected. It now comes out whole (chain_rate), so overrun keeps the error 11
path with a checkerboard fed every 6,000 cycles.

g11 is a text-like page on which one heavy line decides between the two
clock rates: 300 runs a line of short strokes, and one comb whose bridges lie
on line 620. Before, the bridge line, the line
after it and the write-out of the comb's teeth twelve lines later took up to
29,710 cycles a line, which left 971 entries in the run FIFO at 90 MHz and
overflowed it at 78.75 MHz. Now the worst line is 1,206 cycles at either
rate. The rake is the page that needs the relink pass most: the rake's root
moves to a new slot every third line, and without the pass each label of its
1,279 teeth walks one slot more for each move since its line was scanned. At
78.75 MHz that page ended with error 11, and now its worst line is 2,616
cycles. We could not build a page that comes near the line bound of the
Cycle budget. The largest figures after the change are the checkerboard's
8,742 cycles on the lines that run the pass over a full ring of waiting
slots, which leave 890 entries in the run FIFO at 78.75 MHz against 630
before, and the waits of absorbed and reloaded, where the codes are held
back while lines 11 to 18 arrive and the operations of the pattern's second
repetition reach the loop back to back. Those waits do not depend on the
finds.
=======
On two clocks at a drifting ratio, before the finds were bounded (commit
aed3302, ``make unit-engine``), every case of the table matched the model. The worst work is counted
in ``loop_clk`` cycles and changes only where the run FIFO's backlog moves
the lines that reach the loop back to back: specks 2,068, absorbed 61,845
and reloaded 61,442 (the hold's wait), and the run FIFO peaks change with
the slower clock: dots 76, checkerboard 627, tickets 155, returns 156,
specks 58, absorbed 433, reloaded 347, chained 38 and ladder 33. The other
rows keep their figures. The cases added with the crossings are in the
Grade 7 document (Tests).

The ladder is a comb whose ticket is joined to one dot after another, so its
4,088 tickets form one chain (see Tickets for its walk of 49,060 cycles).
Before the return engine shortened the chains it walked, its lines needed up
to 34,984 cycles, because the oldest ticket's chain was walked in full at
every line. In chained the comb is forced at line 1,024, and its 1,340
joined tickets return from line 2,176 on, 128 a line. Without the second
pass, line 2,176 needed 490,762 cycles and the page ended with error 11 at
line 2,221, and the broken copy no_return_shortcut checks that it still
does. With it the line needs 2,635 cycles.

The testbench also checks the release. 2,000 cycles after ``release_line``
passes a line, every ticket that the line's codes name must resolve to a
decided root in the union table (16,384 tickets in the tickets case), and
while a record waits on its stream the release must not pass its bottom line.
The behind case holds ``rec_ready`` low while lines 40 to 79 arrive, and it
failed before the release waited for the record queue: line 42 was released
at line 55 with its record still in the queue.

Simulation checks
-----------------

The merge loop, the union table and the ticket pools carry assertions that
Verilator and Icarus run in the unit and top-level testbenches (they are left
out of synthesis by ``ifndef SYNTHESIS``):

================================== ==================================================
Assertion                          Condition
================================== ==================================================
link read met a write              a link read issued in the cycle of a write to the
                                   same slot arrives with its override set
hop read met a write               the same for a hop of the find output
union table port B read of an      a port B read whose data is used falls within two
entry before or after a port A     ``core_clk`` cycles of a port A write to the same
write                              entry, in either order
push into a full crossing queue    no code or record is pushed while the write side's
                                   count is 16
fifth page owed to a full run      at most four page starts wait for places in a full
FIFO                               run FIFO
page start while tickets return    no page start while the return engine is busy or
                                   a ticket is handed out, because the page start
                                   clears the pool's counters and would lose both
operation during the relink pass   no operation enters the loop while the relink
                                   pass runs, because the pass owns the link
                                   table's write port and its bypass
================================== ==================================================

The testbench also counts the link table's collisions. In the cases above
the link table saw read collisions only in specks (26) and hop collisions
in text (3) and levels (16), on one clock at grade 8. The probe case starts
a lookup at every entry that port A writes, which the two clocks no longer
allow, so it now only serves the broken copies and must trip the union
table's check. A page start never met a return, because the controller
starts pages only when idle and the return engine runs only in step 1 of a
line.

``tests/cases/engine/faults.txt`` lists broken copies of the engine, and
``run.py --faults`` (part of ``make unit-engine``) builds each and expects its
case to fail with the text given. Three disable what the assertions check and
are caught by the assertions, eight plant the faults of the protocol model
counterexamples (see the protocol models document) and are caught by the
model comparison or the release checks, one runs the overrun expectation
on a page that does not overrun, and one turns off the return engine's second
pass. Two remove the bound on the finds. no_outer_survivor keeps the
specification's survivor in its slot, and the chain case's line of bridges
goes back to 1.5 million cycles, above the case's limit. no_relink_pass
never starts the pass, and the rake at 78.75 MHz ends with error 11 again.
The limits of the chain and rake cases (4,000 and 3,300 cycles) sit about a
quarter above the figures measured with the bound, so they catch a return of
the chains, and they are not the line bound of the Cycle budget.
One broken copy runs the probe case, and one (``no_g8_gate``) shortens
chains without the rule of G8, which the union table's check catches in the
g8 case. The port B bypass fault of grade 8 left the list with its logic.

Synthesized alone (Yosys ``synth_ecp5``) the engine takes 43 DP16KD, 8
MULT18X18D, 7,682 LUT4, 885 CCU2C, 211 distributed RAM blocks and 8,215
flip-flops, which nextpnr packs into 11,186 logic cells. Out of context at
120 MHz, nextpnr with the static placer reaches:

======= ============ ============
Seed    Grade 8      Grade 7
======= ============ ============
1       121.4 MHz    107.2 MHz
2       120.9 MHz    106.1 MHz
3       118.4 MHz    not run
4       119.9 MHz    not run
======= ============ ============

On seeds 3 and 4 the worst paths run from the run FIFO's read side and from
the abort logic into controller clock enables, not through the merge loop. On
grade 7 the worst path runs from S2 into the statistics table's read address.
These figures are of the first version. With error 11 and the record-queue
release the engine takes 7,834 LUT4 and 8,360 flip-flops, and the heap
placer reaches 130.1, 124.8 and 131.6 MHz on seeds 1 to 3 at grade 8
(runs/ooc, third round). With the return engine's second pass (commit
259b36c) it takes 8,154 LUT4, 1,037 CCU2C and 8,544 flip-flops, and the heap
placer reaches 123.7, 128.8 and 123.8 MHz on seeds 1 to 3, against 123.5 and
123.4 MHz on seeds 1 and 2 just before the change (runs/ooc, return engine
with path compression).

With the survivor's slot rule and the relink pass (commit 0b4a2e8) the engine
takes 8,289 LUT4, 1,059 CCU2C, 48 DP16KD, 9 MULT18X18D and 8,712
flip-flops, 4.4% more LUT4 and 4.3% more block RAM than the unit baseline
(runs/unit-baseline). At grade 7 with the target at 105 MHz the heap placer
reaches 110.9, 106.4 and 105.7 MHz on seeds 1 to 3, against 107.1, 111.8 and
108.5 MHz before (runs/ooc-grade7-finds). The worst paths of seeds 2 and 3
run into the ticket pools' walk reset, and that of seed 1 into S1, none
through the pass.

On two clocks (commit aed3302) the engine takes 8,280 LUT4, 1,055 CCU2C,
8,644 flip-flops, 46 DP16KD, 9 MULT18X18D and 204 DPR16X4, within a tenth
of the unit baseline in every cell (doc/grade7.rst, Cost). Out of context
at grade 7 with the heap placer, ``core_clk`` reaches 123.4, 122.0 and 123.6
MHz against 120 and ``loop_clk`` 105.6, 104.2 and 103.6 MHz against 105 on
seeds 1 to 3 (runs/ooc-grade7-engine). Seeds 2 and 3 end in S1, as the
engine on one clock did.

Protocol models
===============

Two Murphi models check the protocols of the component engine, the band
buffer and the layer builder at the smallest sizes at which their requests
collide. The band model (``formal/murphi/band.m``) follows the messages
between the three units, and an unexpected message is an error. The merge
model (``formal/murphi/merge.m``) follows the engine's merge loop cycle by
cycle, with its tables, its bypasses and its stalls, and compares it after
every line with a sequential reference. Both are checked with rumur (Debian
package ``rumur``), whose C output is compiled with ``cc -O2 -mcx16``.
``make model`` runs them outside CI through ``formal/murphi/run.sh``, which
fails when a check fails, runs past five minutes, or prints no state count.

Band model
----------

The engine takes one line per rule. It writes the line's color slot when the
line arrives, then runs the five steps of the line procedure of the
specification (Line procedure, Tickets) on runs whose touches are chosen
freely, with keep or reject chosen freely at each decision. It sends codes,
records and page done to the band on three separate streams, as the
internal interfaces document has them (Component engine to band), and answers ticket
lookups in order. The band keeps its line slots and record ring in order,
takes messages off the streams, and hands released lines to the layer
builder. The layer builder reads them in order, looks up every ticket, sends
the records of each line after it, and may lag any number of steps. A sensor
error can end the engine's page at any step, and a full band, a full record
ring, a late ticket or a held pool end it with the host-stall error.

The model checks these properties:

========================================= ==========================================================
Property                                  Check
========================================= ==========================================================
Lines are read after their codes          assertion when the layer builder takes a line
Lines are released after their decisions  every ticket on a taken line resolves to a decision
Lines go out in order and complete        line tag check, and the line count at the page end
Records follow their bottom line          record ring check after each line and at the page end
Tickets are not reused while named        search of the line slots, the code stream and the lookups
                                          at every hand-out
Slots are not reused while held           search of the hold at every new component, and a check of
                                          every held run at write-out
An error clears only its own page         cleared slots and records form the tail of their rings
Every message is expected                 codes for a held slot, page done for an open page, answers
                                          only for asked tickets
Every page can finish                     liveness, and rumur's deadlock check
========================================= ==========================================================

Covers make sure that the collisions happen. Each size set must reach every
cover tagged for it, and a cover that is not reached fails the check.

======================== ========== ============ ==========
Size                     Pages set  Tickets set  Design
======================== ========== ============ ==========
Lines per page           1 to 3     1 to 6       16,383
Runs per line            2          2            2,560
Statistics slots         2          3            1,024
Tickets per pool         2          2            4,096
Line slots               3          5            1,442
Record ring              2          2            32,768
Pages in the band's list 2          1
Hold                     1 line     1 line       12 lines
Horizon                  2 lines    3 lines      1,024 lines
Ticket return delay      2 lines    2 lines      1,152 lines
Returns per line         2          2            128
Code stream depth        2          1
Kept components          yes        no
======================== ========== ============ ==========

The pages set has overlapping pages, errors while an earlier page drains,
pools held at a page start, records and a full record ring. The tickets set
has one page at a time and no kept components, and it has room for tickets
to return within a page, for joins, early decisions and forced decisions. A
ticket can return within a page only when the band holds more lines than the
return delay plus the hold and one line, and a join needs two ticketed
components that merge before the horizon, which is why that set needs six
lines and five slots.

The band model leaves out the color data, the SDRAM and its clock domain,
resets, the hold's run limit and the difference between keep and reject in
a code. It also keeps the earlier ticket rule, under which a page's pool
stays held until the page has left the band and a page start that finds its
pool held ends with the host-stall error. The page-end walk that replaced
that rule (specification, Tickets) has not been modeled. With the walk, two
pages of one parity can be in the band at once, and the model names a page by
its parity alone. A first try at the walk, with pages still named by parity,
failed in the pages set after 69,719 states: a page was aborted, the next
ended and was still being read, the one after found the page list full, and
the fourth page, of the same parity as the one being read, started and wrote
codes for a line that the model could not tell from the earlier page's. The
RTL names pages by their sequence number modulo four, so this is a limit of
the model, which needs a page number before it can check the walk. A walk of a joined ticket that meets its parent handed out again on
the next lap is not reached at these sizes. Only the walk that meets a
parent back in the pool is.

Merge model
-----------

The merge model has one rule per ``core_clk`` cycle. It implements the
component engine document (Merge loop, Hold and write-out, Slots and free
ring, Tickets, Vote): the scan generator with its lookahead, the stages
``S0`` to ``S3``, the link and statistics tables with a read latency of one
cycle, the last-write registers of both bypasses, the survivor cache, the
five-stage vote, the union write queue, the forced queue, the hold and the
free ring with its line marks. An absorb whose touched root already has a
run on the line swaps the two slots, and after a scan that absorbed a root
the relink pass walks the waiting slots of the free ring from the newest, as
one step while the loop is empty. ``S2`` stalls before a decision, on a full code
FIFO and on a full union queue, and a write-out with an early decision waits
for its vote. Every line is chosen freely as a mask of five pixels, so a line
has up to three runs, and the band takes codes and records at any cycle.

At the start of each line the loop's tables are copied into a reference,
which runs the line procedure of the specification on them in one step. Its
forced decisions come from the components themselves in increasing
``(y0, xtop)``, not from the forced queue. At the end of the line the link
entries, the statistics of open components, the keep bits, the free ring, the
forced queue, the hold labels and the union table must match the reference,
every slot in use must belong to exactly one open component, and every
decision, vote and code must have come out in the reference's order. The
statistics are ``n`` modulo 8, ``y0`` and ``xtop``. The reference makes the
same swap and runs the same pass after its closes, so the link entries match
slot for slot, while its tickets follow the specification's survivor. Every
find asserts its hop limit of the component engine document (Cycle budget,
Hops of a find), one hop for a forced or write-out find and three in a scan,
and the pass asserts that every parent it reads is a root or points at one.

======================================== ========== ========== ========== ============
Size                                     Merges set Forced set Swaps set  Design
======================================== ========== ========== ========== ============
Line width                               5          5          5          5,120
Lines per page                           3          3          4          16,383
Slots                                    3          3          3          1,024
Tickets                                  2          2          2          4,096
Hold                                     1 line     1 line     1 line     12 lines
Horizon                                  3 lines    2 lines    4 lines    1,024 lines
Vote                                     5 cycles   5 cycles   5 cycles   5 cycles
Union write queue                        4          4          4          4
Code FIFO                                1          1          1          16
Decisions in flight and records waiting  2          2          2          16
Band stalls                              any cycle  any cycle  none       any cycle
======================================== ========== ========== ========== ============

The merges set lets a component of three lines merge before its horizon, so
it has joined tickets and the write-back followed by a reload. The forced set
has forced decisions. One set with four lines has both, but it took 26 to
46 million states and up to four minutes on a loaded machine, so we split it.
A swap needs four lines: a bar, two legs, a dot between the legs on the third
line, and on the fourth a run on the left leg and a run that touches the dot
and the right leg. The swaps set has them, and to stay within five minutes
its band takes every code and record in the cycle after it is sent. With the
band's stalls as well it passed 19 million states and timed out.

The merge model leaves out the run extractor, the return engine and the
layer builder's lookups on port B, the prefetch of two free slots, and the
statistics other than ``n``, ``y0`` and ``xtop``. The union queue never
fills at these sizes, so its stall is not reached. The relink pass is one
step, so its pipeline and its bypass of the last three link writes are not
modeled (the engine's rake case and the broken copy no_relink_pass cover
them in simulation), and no find walks two hops at these sizes, so the hop
limits are checked only at one hop. Each page starts from
cleared tables.

Results
-------

The figures are from the last run of ``formal/murphi/run.sh`` on the
15-thread development machine, shared with other jobs, after the merge model
gained the survivor's slot rule and the relink pass. Times are wall-clock
seconds and vary with the load. Over three earlier runs the pages set took
108 to 143 seconds, most of it in the liveness proof. The swaps set took 191
seconds with the load average between 15 and 30, which leaves it the least
room under the five-minute limit.

============= ========== ========== ======= =========
Check         States     Rules      Seconds Result
============= ========== ========== ======= =========
band, pages   721,286    4,373,062  130.0   no error
band, tickets 1,281,076  5,058,678  119.8   no error
merge, merges 2,290,159  4,443,677  36.0    no error
merge, forced 3,285,563  6,576,503  48.9    no error
merge, swaps  13,654,756 17,489,607 191.1   no error
============= ========== ========== ======= =========

A planted fault is selected by the model's ``FAULT`` constant, and the run
script expects each one to fail with the message below. The faults run on one
thread, so each gives the shortest trace, except those of the swaps set,
which take more than five minutes on one thread and run on all threads. Each
of those gave the same message in three runs.

====== ===== ============================================= =================================================
Model  Fault Change                                        Failure
====== ===== ============================================= =================================================
band   1     a ticket returns without the read check       ticket reused while a line that names it is unread
band   2     release without the codes written             line read before its codes were written
band   3     release ignores open components               line released before its components were decided
band   4     a page start with a held pool clears that     deadlock
             pool's page
band   5     release ignores records on their stream       record left over at the page end
band   6     slots return one line early                   held run names a free or merged slot
band   7     page done taken before the last record        record left over at the page end
merge  1     no link bypass on entry to ``S2``             code differs from the reference
merge  2     no statistics bypass                          statistics differ from the reference
merge  3     the code of an early decision does not wait   read of undefined value in keep
             for its vote
merge  4     no relink pass                                merge went to another survivor
merge  5     the survivor keeps its slot                   free ring differs from the reference
====== ===== ============================================= =================================================

Two more changes were tried on the merge model, in both size sets, and were
not caught. Without
the link bypass in ``S1``, the bypass on entry to ``S2`` still corrects every
stale entry at these sizes. A case that needs it has a lookup of a slot
written two operations before, with another write in between, and we expect
it to take four runs on the upper line. Without the walk's stop at the cached survivor, nothing changes
either, because the table entry of a cached root always has the open kind
and ``S2`` replaces it with the cached entry. We kept both as the engine
document states them.

Decisions
---------

The models use the rules below. The first two confirm what the documents
state, and the others were open or stated in a way that fails.

* Page done is taken only after the band has taken the page's last code and
  last record, as the internal interfaces document says. Otherwise the page end
  releases a line whose record is still on its stream.
* The band releases a line only when its own slot has the codes, whatever
  ``release_line`` says, because the codes may still be on their stream.
* ``release_line`` stays below the bottom line of every record that the band
  has not yet taken. Codes and records travel on separate streams, so a line
  can otherwise go out before its record reaches the ring.
* A page that finds its pool held, or the band's page list full, ends at its
  start and clears nothing. It owns no slot, ticket or hold entry, and the
  held pool belongs to the page two before it. The engine's clear after
  ``eng_abort_valid`` must therefore not touch the pool in this case. The
  RTL has since replaced the held pool by the page-end walk, so only the
  full page list is left of this rule there.
* The band keeps a bounded list of pages that have not gone out. While the
  host stalls, pages that end at their start would otherwise pile up without
  limit. A page that finds the list full ends at its start and is counted on
  the newest entry, and the layer builder sends a page start and error 4 for
  each page counted there. The pages set uses two entries and one counted
  page. The RTL keeps no count. It flags a refused page by its sequence
  number, and the band's reader, which finds each page by its full sequence
  number, sends the page start and error 4 for every number that holds no
  entry once the color stream has started it. The engine skips the refused
  page without a page start, so it clears and walks no verdict table. This
  form of the rule is not modeled.
* After an error clears the page that the layer builder is reading, it drops
  the line, waits for the answers of the lookups it has sent, and discards
  them. A ticket may be handed out again while such an answer is on its way.
* ``read_line`` of a pool is cleared when the pool drains or is cleared, so
  that the next page of that parity does not see the old count.
* A joined ticket whose parent is back in the pool returns without the read
  check, as the specification (Tickets) requires. Its lines were read before
  the parent returned.
* When the upper run ends at or before the lower run, a touch that is the
  lower run's last also advances the lower run. The engine document says
  only that the upper run advances.
* The page end scans an empty line and has no forced step, so a component at
  the horizon on the last line is decided in ``xlast`` order with the others,
  and the forced queue is dropped.

Two results bear on the specification. The ticket return check compares with
the decision line ``d``, but every line that names a ticket lies at least the
hold plus one line above ``d``. Updating ``read_line`` when the layer builder
takes a line, before its lookups are answered, therefore gave no reuse in the
model. We kept the update after the answers. The engine pushes the slots of
closes and merges onto the free ring in scan order, while the line procedure
makes its merges before its closes. A variant of the merge model that
compares the ring's order fails on a line whose close comes before a merge
to its right. No output depends on slot numbers, so the specification's
order within a line can be left free.

Counterexamples and tests
-------------------------

Every counterexample of a design rule is kept as a case in
``tests/cases/murphi``. The first run of the band model found the record
behind its line, when page done could be taken with a record still on its
stream, and the others come from the planted faults. Two early traces were
faults of the model itself. In one the layer builder took a line of the next
page, and in the other a lookup of a dropped line counted as a name of its
ticket, which led to the rule on discarded answers above. The ring order
variant changes no output, so it has no case.

=========================================== ================================= ========================================
Counterexample                              Cause                             Case
=========================================== ================================= ========================================
ticket reused before its line is read       return without the read check     ``band.txt``, late_ticket
line taken before its codes                 release from the level alone      ``band.txt``, codes_behind_release
line with an open ticket taken              release ignores open components   ``band.txt``, open_component_release
page never finishes                         held pool cleared at a page start ``band.txt``, held_pool_start
record after its line                       release ignores records in flight ``band.txt``, record_behind_line
record after the page end                   page done before the last record  ``band.txt``, page_done_before_record
held run names a free slot                  slots return one line early       ``merge.txt``, early_slot_return
second survivor from a stale entry          no link bypass on entry to S2     ``merge.txt``, absorbed_then_survivor
lost statistics on a reload                 no statistics bypass              ``merge.txt``, written_back_then_loaded
code before the vote                        early code does not wait          ``merge.txt``, early_code_after_vote
=========================================== ================================= ========================================

Nine of the cases are tests of the RTL. Each runs in a unit testbench, and a
broken copy of the RTL with the model's fault planted in it must fail that
test. The copies are listed in ``tests/cases/engine/faults.txt`` and
``tests/cases/band/faults.txt``, and ``make unit-engine`` and ``make
unit-band`` build and run them after the normal cases.

======================== ============================ ============================= =====================================
Case                     Test (testbench, case)       Broken copy                   Failure seen
======================== ============================ ============================= =====================================
late_ticket              engine, late                 late_ticket_unchecked         no error 4
codes_behind_release     band, mixed                  codes_behind_release          mask word differs
open_component_release   engine, tickets              release_ignores_open          released line names an open ticket
record_behind_line       engine, behind               release_ignores_records       release passes a waiting record
page_done_before_record  engine, ending               page_done_before_record       page done before the last record
early_slot_return        engine, checker              early_slot_return             code differs
absorbed_then_survivor   engine, absorbed             no_s2_link_bypass             record differs
written_back_then_loaded engine, reloaded             no_statistics_bypass          record differs (n = 6, not 7)
early_code_after_vote    engine, tickets              early_code_before_vote        code order differs
======================== ============================ ============================= =====================================

The engine's absorbed and reloaded cases draw the case's lines every 48
columns and hold the codes back while lines 11 to 18 arrive, so that the
second repetition reaches the merge loop back to back. Fed at the line rate
alone, the operations of one pattern are several cycles apart, the bypasses
are never needed, and the broken copies passed. The record_behind_line test
found that the engine moved its release past a record that was still in its
queue, which the band model's rule forbids, and the engine now waits for an
empty record queue (component engine document, Release).

held_pool_start is not a test of the RTL. The engine no longer has a
held-pool path, because the page-end walk frees a page's pool before the
page two after it takes the pool (specification, Tickets), so there is no
line in which to plant the model's fault. The top-level tests ticket_hold
and short_docs, outside CI, run the case at full size, and every page must
come out whole.

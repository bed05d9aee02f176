# Review of the page-end walk, worked through the RTL

The review of the page-end walk (design review W1 to W5) found its cases on
paper. We built W1 as a top-level test and W3 as two engine cases, and ran
them on the RTL of commit cff7fb6. W4 was worked through by reading the RTL
only. W2 belongs with the soft reset of a draining page and was left out.

## W1: a fifth page while a long page drains

The top-level test five_pages (tests/cases/top/tests.txt) scans a 400-line
page of t8_mixed, whose full-height rule keeps all its lines in the band
until its end, and then four 24-line pages of t1_report, with page valid low
for four line periods between pages and no bridge stall. The back side sends
one 16-line page. `bash tb/top/run.sh five_pages` stopped at the first
mismatch after 1,145 s:

    tb_top: side 1 page 0 complete, 16 lines, 29 packets checked
    tb_top: FAIL at 65731210 ns: side 0 packet 405 (header 2006a0a0) word 80: 00000000, model 000007f8

The packet is mask line 212 of the first front page. Word 80 counts the
header, so the missing bits are columns 2,531 to 2,538, where the model's
mask has the page's full-height rule on every line. No error packet came
before it.

The first page ends at about 52 ms. The layer builder reads about two of its
lines a line period, so it is still reading it when the fifth page starts at
about 63.5 ms. That page has sequence number 4 and needs page entry 0, which
the first page still holds, so the band's color writer refuses it
(`color_lost`) and drops its pixels. No other unit is told:

- The engine starts the page, and `ticket_pools` clears `resolved[0]`, the
  flag that sends lookups of page index 0 to its verdict table. The first
  page's lookups then walk the union table of pool 0, which the third page
  (sequence 2) and the fifth have taken since, and the rule's ticket reads a
  reject.
- Had the fifth page run to its end, its walk would have overwritten
  verdict table 0 as well, which is the failure that the review describes.
- The refused page gets no record. `lost_page_event` reaches no register,
  and the band's reader waits in `READ_IDLE` for a page of sequence 4 that
  never comes, so nothing later on the side would be read. This part was
  read in the RTL and not simulated, because the test stops at the first
  mismatch.

A fix needs the band protocol model's rule for a full page list (the page
counted on the newest entry and sent by the layer builder as a page start
and error 4), a reader that passes over refused pages, and an engine that
neither clears nor walks the verdict table of a refused page. That spans the
band, the layer builder and the engine, and it was not done. Eight page
entries and verdict tables would let five_pages pass, but pages of a few
lines each can fill any list while a long page drains, so the rule is needed
in any case. five_pages stays in the long list as a miss.

## W3: chains of joined tickets

The engine case source `ladder D B` draws a comb whose teeth stand every
eight columns. Each of its B blocks has a line of teeth, then a dot of 13
lines between every two teeth, then a line of bridges, each from a dot to
the tooth on its right. A dot is open when its first line leaves the hold,
so it takes a ticket, and at the bridge the dot survives (it is left of the
tooth) and the comb's ticket is joined to it. The comb then carries the dot's
ticket, and the next bridge joins that one to the next dot. The joined
tickets form one chain whose root is the last ticket handed out.

| Case | Ladder | Lines | RTL | Walk | Worst work a line | Result |
|---|---|---|---|---|---|---|
| ladder, drained | 61 dots, 67 blocks | 1,012 | cff7fb6 | 4,088 tickets in 49,060 cycles | 34,984 (line 1,006) | equal |
| ladder, drained | 61 dots, 67 blocks | 1,012 | 259b36c | 4,088 tickets in 49,060 cycles | 22,692 (line 31) | equal |
| chained | 20 dots, 67 blocks | 2,400 | cff7fb6 | none | 490,762 (line 2,176) | error 11 at line 2,221 |
| chained | 20 dots, 67 blocks | 2,400 | 259b36c | 42 tickets in 4,308 cycles | 2,635 (line 2,176) | equal |

The walk is not the problem. Its first chain goes through all 4,088 tickets,
and every later ticket stops at the first one marked done, which gives
4,098 + 6 x 4,087 + 5 + 5 x 4,087 = 49,060 cycles, under the bound of
49,152. The ladder's first version ended three lines below the last block
and the second runs its teeth to the page end. The walk is the same in both.

The return engine was the problem. It walked the oldest ticket's chain to
its root at every line start while the comb was open, and in chained, where
the comb is forced at line 1,024, it walked the whole chain again for each
of the 128 tickets it returned on line 2,176. The run FIFO filled 45 lines
later. At the ladder's bridge lines most of the rest is the slot chains of
the merge loop (component engine document, Cycle budget), so the ladder is
fed line by line.

Commit 259b36c adds a second pass to the return engine. A walk that ends at
a root after more than one joined ticket goes down the chain again and
points each ticket on it that is still out at the root. The broken copy
no_return_shortcut turns the pass off, and chained must then end with error
11. The layer builder's lookups do not shorten chains, so a chain that the
return engine has not walked yet still costs them three cycles a hop. No
case builds that.

## W4: a page start that waits for a walk

`pool` of `ticket_pools` is the engine's sequence number bit 0, and
ST_DONE holds page done while `walk_busy`. The walk of page N has therefore
ended before page N+1 is done, and page N+2, which takes N's pool, finds it
free at its start. Only when page N+1 ends with an error, which does not
wait for walks, can page N+2 meet N's walk at its start. In the ordinary
case the wait sits at N+1's page done, and it lasts at most the rest of N's
walk. The runs of N+2 arrive at least nine line periods after the end of N
(four of gap, a line of N+1, four of gap), so they queue behind the wait
only when the engine is about five line periods behind the scan at the end
of N. No test was built, and the rule was not changed.

## Runs

| Run | Commit | Outcome |
|---|---|---|
| `bash tb/top/run.sh five_pages` | cff7fb6 RTL | fail at 65.7 ms after 1,145 s, as above |
| `python3 tb/unit/component_engine/run.py ladder chained` | cff7fb6 RTL | ladder equal (drained), chained error 11 |
| `python3 tb/unit/component_engine/run.py` | 259b36c | 20 of 20 cases equal to the model or ending with their listed error |
| `TOP_JOBS=2 bash tb/top/ci.sh` | 259b36c, from core_reset on 0283554 | 33 of 34 as listed (soft_tail and checker_end still failing as listed misses); xcheck did not build, because Icarus wants a cast for an enum taken from a conditional |
| `bash tb/top/run.sh xcheck` | 0283554 | pass in 47 s |
| `tb/top/ci.sh` on lint, registers, pages, stalls and clock_loss | 0283554 | 5 of 5 pass |
| `make unit-engine` | 0283554 | 20 of 20 cases, 14 of 14 broken copies caught, no_return_shortcut by chained with error 11 at line 2,221 |
| `make unit-band` | 0283554 | 14 of 14 cases, the eight read window runs as listed, 3 of 3 broken copies caught |
| engine out of context, heap seeds 1 to 3 | 259b36c | see runs/ooc, return engine with path compression |

CI ran with other work on the machine. The verilator model of the CI run was
rebuilt at core_reset, when 0283554 landed, so the five tests before it were
run again on that commit. five_pages run again on 0283554 stops at the same
packet, word and time as on cff7fb6, so it is still a miss.

## Not checked

- The second pass is in neither protocol model, and the Icarus unit run of
  the engine was not made.
- The layer builder's lookups through a chain that the return engine has not
  walked (W3) and the wait of W4 have no test.
- `make synth` of the whole design and place and route were not run.

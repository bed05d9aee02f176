# Soft reset while a page drains

The top-level test soft_tail (tests/cases/top/tests.txt) sets the front soft
reset bit as the sensor sends line 2 of the second front page. The first
page (t8_mixed, 40 lines) has a rule over its full height, so all its lines
are still in the band when the second page (t1_report, 24 lines) starts. The
third sheet (t9_listing, 12 lines) follows after the bit is cleared and must
come out whole as page 0.

## Before the fix

We ran `bash tb/top/run.sh soft_tail` on commit cff7fb6. It stopped at the
first mismatch after 156 s:

    tb_top: side 0 page 0 ends with error 9 after 10 lines (10 mask lines here)
    tb_top: FAIL at 9806380 ns: side 0 packet 106: header 10000002, model 12000002

The packet after the error is the third sheet's page start (page 0) where the
model has the second page's start (page 1). The second page got no packet.

## Cause

The soft hold resets every unit of the side, among them the receiver, the
band and the layer builder, which were the only places that knew of the
second page. The link writer is outside the hold and gave error 9 only to
the page open on the link, the first one. The second page's start was still
queued in the band behind the first page, so it went with the reset.

The review case W2 is the same loss in another place. A page in its
page-end walk whose start has not reached the link has no record either.

## Fix

Commit 439c91f gives the link writer a count of the side's pages. A flop in
the side pipeline passes each page start that the receiver takes, and the
writer counts these against the page end and error packets that it passes.
The flop stays on the core reset, so a start taken in the cycle before the
hold still arrives, and the writer moves the count once more in the cycle
after the boundary. At the boundary every counted page is owed error 9. The
open page gets its lines, and each page behind it gets 0 lines and the next
page number. Once the last of these errors is out, the writer numbers from
page 0 again, as the reset side does.

The testbench now accepts error 9 with 0 lines for a page whose start the
host never saw, and fails any other error 9 for such a page. The new test
soft_walk sets the bit when the walk of the second front page begins, while
the first page (56 lines) still drains, and checks that the hold began during
that walk. soft_walk_late sets the bit 200 us later and must fail that check.

## Results

| Test | Commit | Outcome | Front errors | Wall time |
|---|---|---|---|---|
| soft_tail | cff7fb6 | fail, second page lost | 9 on page 0 after 10 lines | 156 s |
| soft_walk, first page of 56 lines | cff7fb6 with the testbench of b3f98b3 | fail, second page lost | 9 on page 0 after 34 lines | 147 s |
| soft_tail | 439c91f | pass, third sheet whole as page 0 | 9 on page 0 after 10 lines, 9 on page 1 after 0 lines | 201 s |
| soft_walk, first page of 100 lines | 439c91f | pass, third sheet whole as page 0 | 9 on page 0 after 35 lines, 9 on page 1 after 0 lines | 300 s |
| soft_walk, first page of 56 lines | b3f98b3 | pass, third sheet whole as page 0 | 9 on page 0 after 34 lines, 9 on page 1 after 0 lines | 281 s |
| soft_walk_late | b3f98b3 | fails as listed, "the soft reset cut the walk of page -1, not of page 1" | 9 on page 0 after 37 lines, 9 on page 1 after 0 lines | 310 s |

The last two rows come from the CI list (`TOP_JOBS=2 bash tb/top/ci.sh`), in
which soft_tail took 286 s. The wall times were taken with 35 to 45 jobs
waiting for the 15 cores. soft_walk with its 56-line first page simulates
about as long as soft_tail (12.8 ms against 12.3 ms), so it stays in the CI
list.

The whole CI list gave its listed outcome for each of its 36 tests at
b3f98b3: soft_tail and soft_walk pass, soft_walk_late fails with its own
message, and checker_end is still the one listed miss. It took about 55
minutes with two tests at a time on the loaded machine.

`make unit-band` at b3f98b3 linted its 9 units clean, gave the eight read
loop window runs as listed, passed 14 of 14 cases and caught 3 of 3 broken
copies. Its testbench does not contain the link writer. The component engine
was not changed, so `make unit-engine` was not run.

The soft_walk run on the old RTL stopped as soft_tail did, with the third
sheet's page start (header 10000002) where the second page's record was due
(model 12000002), at 10,324,810 ns. The page in its walk had no record, which
is review case W2.

`make synth` passed on both commits and `make pack` at b3f98b3, and
tools/side_check.py found no net of one side reaching the other. The part of
the design outside the two side pipelines, which holds the link writers,
grew by 72 LUT4 and 12 flip-flops:

| `make synth` | cff7fb6 | b3f98b3 |
|---|---|---|
| Outside the sides, LUT4 and flip-flops | 2,275 and 1,917 | 2,347 and 1,929 |
| Front side, LUT4 and flip-flops | 19,495 and 19,232 | 19,418 and 19,233 |
| Whole design, LUT4 | 41,299 | 41,244 |
| Whole design, CCU2C | 5,183 | 5,209 |
| Whole design, flip-flops | 40,380 | 40,394 |
| Whole design, DP16KD and MULT18X18D | 184 and 82 | 184 and 82 |

No out-of-context or whole-design place and route was run on the changed
link writer, so its effect on core_clk is not known.

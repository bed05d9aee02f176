# guiro-mrc

guiro-mrc is the SystemVerilog image of a duplex production scanner's text
segmenter on one LFE5U-85F in CABGA554. Each side of the sheet takes 24-bit
RGB at 40 Mpixel/s over 7:1 LVDS and sends a 600 dpi text mask, a 300 dpi
background with the text filled in, and a record for each kept component to
the host over a 32-bit USB FIFO bridge, bit-exact with the project's own C++
model. The flow is Yosys (`synth_ecp5`, with the SDRAM controller mapped
apart in four-input LUTs by flow/synth_map.tcl), nextpnr-ecp5 and ecppack.

The head of main holds the grade 7 design: one RTL and one netlist for both
speed grades, with the component engine's line work on its own clock,
`loop_clk` at 78.75 MHz from the core PLL's second output. The release 2.0
section gives the release run of commit c77fbcb from a clean clone
(runs/release-2.0-fifth), each figure with the run that made it. The
release 1.0 section keeps the figures of the grade 8 release, commit
cff7fb6, which no longer describe the head.

## Release 2.0

`make release` ran from a clean clone of c77fbcb with the Python packages in
a fresh environment (runs/release-2.0-fifth), with nothing skipped. It
synthesized one netlist, routed it at grade 7 and at grade 8 on four seeds
each, routed the golden image at both grades, built the flash image, and
ran CI's list, the netlist smoke test, line coverage, the protocol models,
the quality run, the long top-level list and the full-length run side by
side. The committed seed is seed 1 at both grades. Commits after c77fbcb
change only the run records and the documents.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Every clock and hold at grade 7 on the committed seed and another | seeds 1 and 4: core_clk 91.4 and 101.7 MHz, loop_clk 96.5 and 92.4, sdram_clk 139.7 and 136.2, ft_clk 123.0 and 124.8; hold met on four of four seeds (worst slack 0.015 ns, the bridge's ft_txe_n input register), block RAM port B data inputs at 1.548 ns or later against 0.528 ns needed; every crossing endpoint of the committed seed within its bound; pad enables of all four seeds within their bounds; seed 1 packed by flow/pnr.sh | release run, pnr7 |
| Every clock and hold at grade 8, same netlist | four of four seeds: core_clk 105.3, 106.8, 106.5 and 107.2 MHz, loop_clk 100.2 to 111.8, sdram_clk 137.9 to 157.6, ft_clk 135.2 to 144.3, worst hold slack 0.027 to 0.042 ns, block RAM port B data inputs at 1.303 ns or later; crossings of the committed seed and pad enables of all four within bounds; bitstream packed | release run, pnr8 |
| Golden image at grade 7 and grade 8 | four of four seeds at each grade meet every clock and the hold check: core_clk 163.4 to 180.9 MHz at grade 7 and 187.1 to 203.2 at grade 8, ft_clk 141.3 to 172.1 | release run, pnr-golden7, pnr-golden8 |
| Synthesis | 43,065 LUT4 (106 of them hold delays, 765 a side in the SDRAM controller), 5,358 CCU2C, 188 of 208 EBR, 82 of 156 MULT18, 42,022 flip-flops; every synchronizer's first flop drives only its second (402 found) | release run, synth |
| Rated rate at full size, grade 7 clocks | two 6,600-line pages a side, whole and equal to the model: back 7,733 mask lines/s on both pages (34.69 and 34.71 MB/s), front 8,723 and 8,021 (33.41 and 36.14 MB/s), 34.72 and 34.70 MB/s a side over the run; last mask lines 1.185, 34.446, 1.206 and 1.185 ms after the last scanned lines, the same figures as the third run | release run, full-length |
| Drain within 150 ms | drain_worst 92.0 ms with 1,024 lines held at the page end on both sides while a checkerboard page writes; ticket_drain 92.3 ms on a page whose last 1,039 lines are a checkerboard (worst fully ticketed line 11,666 core cycles, 8,075 on average); record_drain 116.1 ms at 32 kept records a line | release run, top-long |
| CI list | 22 of 22 stages | release run, test |
| Line coverage of rtl/ by the CI list | 96.5% (bar 90%) | release run, coverage |
| Netlist smoke test | the release netlist, delays included, gives the model's packets on a 4-line page a side, with block RAM collisions read as zeros and as ones | release run, netlist-smoke and netlist-smoke-ones |
| Protocol models | band ordering and merge loop pass, each planted fault caught, 17 of 17, on a second run in the release checkout: in the release run band.pages and band.tickets reached their 300 s limit under the run's load | release run, model (known issue 51) |
| Flash image | update image at 0 packed from the grade 7 committed seed, golden image at 0x800000, jump page at 0xFFFF00, checked | release run, flash |
| Glyph and line-art bars | 99.91% of glyph pixels and 100.00% of line-art pixels kept on heldout4 (bars 95%) | release run, quality |

### Not met

| Requirement | Best figure | Cause |
|---|---|---|
| Every clock at grade 7 on every seed, with margin | seeds 2 and 3 miss sdram_clk (130.1 and 128.7 MHz) on the SDRAM controller's reset and DQ enable, seed 2 also core_clk (87.7 MHz); the committed seed keeps 4.8% on sdram_clk and 1.5% on core_clk | known issue 1 |
| Long top-level list as listed | 17 of 18 in this release run: list_below_short's fifth page starts 404.8 us before its band entry frees, 4.8 us beyond its 400 us window; a listed miss | known issue 12 |
| Full-length run within 4 hours | 16,790 s with its build in this release run, 2,390 s over 4 hours, beside the release's other items and a CI run; 14,652 s in the third release run | known issue 24 |
| Photo bar on held-out pages | 0.823% against 0.5% on heldout4, as at release 1.0 | known issue 34 |
| 7:1 sensor inputs within their timing budget | not shown at either grade: the receiver samples at a fixed phase, and with the uncompensated edge clock path assumed within ±0.50 ns (±0.60 at grade 7) the budget keeps 0.10 ns a side at grade 8 and misses setup by 0.09 ns at grade 7 | known issue 47 |
| Units out of context at grade 7 | the band (core_clk 104.0 to 110.5 MHz against 120, sdram_clk 152.9 to 166.2 against 175) and the engine's loop_clk (102.7 on one seed against 105) after three attempts each | known issues 41 and 45 |

## Grade 7 design

What was built, against the plan of doc/grade7.rst and its review (design
review G1 to G11):

| Item | State | Run or test |
|---|---|---|
| Unit table before any grade 7 change | each unit synthesized alone from 278ff0b; CI compares every unit with it | runs/unit-baseline, `make units` |
| Growth of a tenth at most | host link +9.8% LUT4, engine +5.7% LUT4 and +4.3% block RAM, layer builder +6.2%, receiver +2.7%, band +2.0%, color unit -3.4%, window engine -10.4%, hold delays included | `make units` in CI of c77fbcb |
| Engine on loop_clk | run FIFO with Gray pointers and an overrun entry, two-clock output FIFOs, handshakes and toggles inside the engine, G8 gate, page tags to core_clk (G9), overrun as an entry (G10), voting block taken at the extractor at both grades | `make unit-engine` in CI on a clean clone of 8121b3c: 29 cases on two clocks pass and 17 broken copies are caught; top-level page_tags, vote_before, vote_after |
| Bounded finds | a scan find walks at most three hops; the comb's worst line falls from 1,500,406 to 3,026 cycles and the G11 page is whole at 78.75 MHz; the derived line bound (about 62,500 cycles) does not fit the run FIFO at 78.75 MHz, so the class is not removed by proof | doc/component_engine.rst, Cycle budget; runs/ooc-grade7-finds; known issue 10 |
| Layer builder at the line rate | a fully ticketed line takes 8,024 to 8,037 core cycles against 10,500 (13,142 before); at the top level 8,070 on average over 2,034 such lines, and 12,148 on the one line read while its page's end walk held the lookups; the page drains in 92.2 ms | band testbench case checker_tickets; ticket_drain at b646295 (known issue 11) and in the release run |
| Paced flush | flushed lines take a line period; checker_end and sheet_gap pass on two clocks | pixel testbench flush monitor, checker_end, sheet_gap |
| Units out of context at grade 7, seeds 1 to 3 | color unit 127.3 to 128.5 MHz and window engine 124.8 to 130.4 against 120; layer builder 120.2 to 123.2; host link core_clk 139.9 to 148.2 and ft_clk 135.4 to 137.4 against 133; engine core_clk 122.0 to 123.6 and loop_clk 103.6 to 105.6 against 105; band core_clk 104.0 to 110.5 against 120 and sdram_clk 152.9 to 166.2 against 175 | runs/ooc-grade7-pixel, -layer, -link, -engine, -finds, -band |
| Whole design at grade 7 | fifth release run (c77fbcb): seeds 1 and 4 meet every clock and hold (core_clk 91.4 and 101.7 MHz, sdram_clk 139.7 and 136.2), seeds 2 and 3 miss sdram_clk at 130.1 and 128.7 MHz on the SDRAM controller's reset and DQ enable, hold met on four of four (known issue 1); fourth release run (5ae855b): hold met on four of four seeds, every clock on seeds 2 to 4 (core_clk 93.0 to 95.9 MHz), the committed seed 1 at sdram_clk 126.2 MHz (known issue 1); third release run (91e610f): every clock on four of four seeds, core_clk 97.0 to 101.4 MHz, hold missed by 63 ps at a block RAM port B input on seed 1; met in the second release run (2ed10d1): seeds 1 and 4 meet every clock and hold, core_clk 91.9 and 100.3 MHz; closed first by the sixth attempt (9a3ddb4): seeds 1, 3 and 4 meet every clock and hold, core_clk 97.2, 97.8 and 95.9 MHz; the fourth (8870c15) and fifth (4c33a9f) reached 90.0 and 92.2 MHz on seed 4 only. Earlier attempts: core_clk 85.4 to 86.3 MHz (56592d6), 83.1 to 88.0 (4907cd3, the release run) and 85.6 to 92.8 (97aa139, seed 3 meets every clock and hold) against 90; every other clock, hold and every crossing met; in the release run limited by the window's line buffer address from the page start, the SDRAM write FIFO enable and a block RAM hold | runs/pnr-grade7-first, runs/release-2.0, runs/pnr-grade7-third, -fourth, -sixth, runs/release-2.0-second, runs/release-2.0-third, runs/release-2.0-fourth, runs/release-2.0-fifth; known issue 1 |
| Golden image guard, reboot after an idle flash | refused with reply status 4 without the factory key; reboot polls the flash's busy bit | flash_guard, flash_reboot_busy and their golden builds |
| Planted bugs built first | a copy that does not build fails the run unless listed so; row 6 is listed as not building, row 11 drawn | `make mutants` |
| I/O budgets at grade 7 | SDRAM read window simulated at 2.753 to 6.084 ns; bridge bus release 5.90 ns derived; SPI flash budget and pin settings; 7:1 sensor inputs not shown to meet their budget (known issue 47) | doc/io_budget.rst, runs/io-flash |
| Netlist smoke test | the netlists of 2742e50 and 97aa139 give the model's packets on a 4-line page a side, with every block RAM collision read as zeros and as ones; no used read meets a write | runs/netlist-smoke, `make netlist-smoke`, `make ram-model-test` |
| Full-length run | a build without zero-delay scheduling and with gcc's profile, block RAM model modes as constants and input delays as assignments; the run's two pages a side came out whole at the line rate in 14,417 s with the build, 17 s over the 4 hours | runs/full-length, runs/release-2.0-second, known issue 24 |

## Release 1.0

The release run placed and routed both images on four seeds and ran CI's
tests, the protocol models, the quality run, the long top-level tests, line
coverage, the netlist smoke test and the flash image build. The full-length
run (about 7 hours) was left out. The grade 8 release rule is met: every
clock and the hold check on all four seeds of the whole design and of the
golden image. The first release run, of ca2d9a7 (runs/release-1.0), had
missed the hold check by 9 ps on the committed seed, and cff7fb6 fixed the
cause. The protocol models timed out under the run's load and passed when
run again, and the photo bar is missed.

### Met

| Requirement | Figure | Run |
|---|---|---|
| Every clock at grade 8 | core_clk 95.8, 93.9, 95.0 and 96.1 MHz against 90 on seeds 1 to 4; sdram_clk 147.7 to 167.9 against 133.33; ft_clk 115.8 to 145.8 against 100; sensor clocks and ref_clk pass | release run, `make pnr` |
| Hold at grade 8 | four of four seeds meet the hold check, worst slack 0.027, 0.042, 0.042 and 0.042 ns with an assumed 0.30 ns of global skew | release run, tools/pnr_hold.py |
| Release rule | the committed seed and the three others meet every clock and the hold check | release run, `make pnr` |
| Golden image at grade 8 | four of four seeds meet every clock and the hold check: core_clk 184.5 to 203.1 MHz, ft_clk 165.5 to 182.2, ref_clk 223.4 to 257.0; crossings within bounds | release run, `make pnr-golden` |
| Clock crossings, routed | every crossing endpoint of the committed seed within its bound of the crossing table | release run, tools/pnr_crossings.py |
| Bus enables to their pads | DQ lane enables at most 4.84 ns against 6.87, bridge bus enable at most 1.95 ns against 9.37, four of four seeds | release run, tools/pad_enables.py |
| Whole design synthesizes and packs | 41,299 LUT4, 5,183 CCU2C, 184 of 208 EBR, 82 of 156 MULT18, 4 of 4 PLL, 178 I/O; packed | release run, `make synth pack` |
| No logic shared between the sides | no net of one side's pipeline reaches the other's | `make synth` (tools/side_check.py) |
| Gearbox words on their own divided clock | each of the 8 IDDR71B words reaches registers on its own sensor clock only, and the edge clocks reach no fabric | `make synth` (tools/divided_clock_check.py) |
| Pin plan | 188 of 259 I/O, each with pin, bank and I/O standard, the bank counts read from the Trellis database | `make pins-test` |
| CI | 18 of 18 stages pass, 34 top-level tests with their listed outcomes, 8 planted bugs caught and one listed as equivalent | release run, `make test` (57 minutes on the loaded machine) |
| Four-state run | no unknown control output after reset (Icarus) | xcheck in `make test` |
| Protocol models | band ordering and merge loop pass, and ten planted faults are each caught; band.tickets in 75 s | `make model` after the release run, in its checkout (in the run it timed out at 300 s under the load) |
| Flash image | update image at 0, golden image at 0x800000, jump page at 0xFFFF00, checked; the checker fails on twelve bad images | release run, `make flash`; `make flash-test` |
| Field update in simulation | an update image written, read back and rebooted through the host's flash commands, on the whole design and on the golden build | flash_update, flash_update_golden in CI |
| Netlist smoke test | the release run's netlist gives the model's packets on a 4-line page a side | release run, `make netlist-smoke` |
| Line coverage of rtl/ by the top-level tests | 95.6% of rtl/ lines (bar 90%) | release run, `make coverage` |
| Long top-level tests | tall_rule, upper_rows, ticket_hold, flash_update_typical, drain_worst, short_docs and ticket_reuse_page pass | release run, `make top-long` |
| R6, 150 ms from the last scanned line to the last mask line | 74.0 ms with 1,024 lines held at the page end on both sides while a checkerboard page writes | release run, drain_worst |
| Rated rate at full size | the first 6,600-line pages of both sides at the line rate: 7,735 lines/s and 34.7 MB/s on the back side, 33.4 MB/s on the front, last mask lines 1.0 and 34.7 ms after their last scanned lines | full_length at ca1eb90, not finished (runs/full-length) |
| R1 at full height | a 1,100-line page with a rule taller than 1,024 lines ends without an error, forced flag set, equal to the model | release run, tall_rule |
| Quality pages trigger no table rule | no slot overflow or early decision on the 58 tuning and held-out pages, peak 620 slots | runs/quality |
| Glyph and line-art bars | 99.91% of glyph pixels (bar 95%) and 100.00% of line-art pixels (bar 95%) kept on the fourth held-out set | release run, `make quality` |
| Model at full size | a 5,120 x 6,600 page in 3.4 to 4.3 s | doc/model.rst |

### Not met

| Requirement | Best figure | Cause |
|---|---|---|
| Photo bar on held-out pages | 0.327% on the second held-out set; 0.508% and 0.823% (bar 0.5%) on the third and fourth, with the values of the third and fourth attempts that also keep line art | each held-out set held a photo case that the tuning set did not; see known issue 34 |
| Grade 7 | the whole design of cff7fb6 reaches core_clk 84.1 and 80.0 MHz against 90 on two seeds, and no unit reaches its out-of-context target; a plan is written (doc/grade7.rst) and reviewed, but not built | known issue 1 |
| Every line comes out on any page | a crafted comb needs 1,500,406 cycles on one line and ends with error 11; a checkerboard page end overflows the run FIFO (checker_end), so ticket_drain, the top-level drain of fully ticketed lines, has not run to its end; the specification estimates its drain at about 107 ms | known issues 10 and 11 |
| Full-length runs in a release | the run needs about 7 hours and was left out of the release run | known issue 24 |

## Tests

The top-level testbench drives the real top level through its pins: LVDS
sources with drifting clocks that stream pages of any height, two SDRAM
models that check the part's timing, bus contention and the write enable's
lead, a bridge model of the FT601 class that stalls and hands over the word
on the bus at each read edge, and a host driver that finds packets from
the bridge's words alone. Every test compares each packet with the model's,
bit for bit, on both sides. The CI list (tests/cases/top/ci.txt, 56 tests)
runs lint of the whole design and of the golden build, registers (error
replies with a stopped sensor clock, with the core in reset, and a late
answer), command_burst (one read alone in the bridge, then nineteen commands
queued at once, each answered in order), the four-state run under Icarus, pages, stalls, custom (settings
away from reset on every block), clock_loss, clock_gap (a 1.5 us stop in
mid-line, R7), core_reset, soft_reset, soft_pulse (a soft reset bit cleared
while error 9 waits for room), soft_tail (a soft reset while one page drains
and the next is in the band, D4), soft_walk (a soft reset during the next
page's page-end walk, W2), soft_keep (a soft reset between pages, after
which every front register must read as before and the next page come out
whole), link_reset, link_reset_late, link_page_end,
drain_error (R8), ticket_reuse (R3), too_long (error 10), five_short (a
72-line page held to its end and four 4-line pages, whose fifth page finds
the band's page list full and must end with error 4 and 0 lines), the domain tests
core_alone, sdram_alone, front_sensor_alone and reference_alone (a reset of
one domain alone in mid-page, with a register read and the next page in the
first cycle after it ends), reference_lost (ref_clk stopped for good in
mid-page, D1), the link cut tests cut_header, cut_payload,
cut_boundary, cut_zeros and cut_nested (the bridge clock stopped after the
header, inside the payload or after the last word of each packet type, on
all-zero payloads and inside the restart zeros), and flash_update and
flash_update_golden, flash_guard and flash_reboot_busy on both builds (an
erase or program of the golden image refused without the factory key, and a
reboot that waits for the flash to be idle), vote_before and vote_after (a
voting block write a few core_clk cycles before or after the engine page
start takes effect on that page or on the next, as the interface document
says), page_tags (six 13-line ticketed pages a side, across the reuse of
page tags, design review G9), checker_end (a checkerboard page end) and
sheet_gap (pages of 2,000 runs a line four line periods apart). Every Verilator test also checks that loop_clk and core_clk keep their
edges on one VCO grid. Twelve tests must fail with their own message,
because they feed a check a bad input: too_long_bad, cut_no_drop,
latency_check, soft_walk_late, soft_keep_bad (a register written between
the two reads), reference_lost_hidden (the lost level kept
from the link), loop_grid_bad, vote_unchanged_bad, vote_aim_bad,
page_tags_bad, flash_guard_forced and flash_reboot_idle. flash_short_pulse
cuts the reboot pulse and passes only when the pulse check reports it. No
test of the list is a listed miss. `make top-test` runs the list's Verilator
tests on the build without zero-delay scheduling (`TOP_ZERO_DELAY=0`), which
gave the same outcomes and logs as the standard build in about half the time
(runs/full-length). A zero delay that runs in that build stops its test with
`%Error-ZERODLY`. `TOP_ZERO_DELAY=1 make top-test` runs the list on the
standard build.

The long list (tests/cases/top/long.txt, `make top-long`) has tall_rule,
upper_rows, ticket_hold, drain_worst (R6), flash_update_typical, short_docs
(pages of 200, 24, 200 and 24 lines at the rated rate, no stall),
ticket_reuse_page (tickets handed out twice within one 1,280-line page) and
five_pages (a 400-line page held to its end and four 24-line pages, design
review W1, whose fifth page must end with error 4 and 0 lines) and
ticket_drain (a 1,039-line checkerboard page held to its end and drained
while the next page writes, known issue 11), vote_after_late, and the page
list tests list_limit, list_below, list_limit_short and list_below_short
(known issue 12), with list_window_bad, which must fail, and record_drain (a
page of 1,504 runs and 32 kept components a line held to its end and drained
while the next page writes, known issue 25), record_drain_short and
record_drain_bad, which must fail. The others passed at
the commit that added each; short_docs and ticket_hold
passed again on the merged design at 84747a7 and with the full page list
rule at 79a85a4, and short_docs failed on the design before the page-end
walk (third page ended with error 4). five_pages passes since the full page
list rule (runs/five-pages). The others were not rerun on the final commit. tests/cases/top/tests.txt also has back_sdram_alone,
front_sdram_alone, back_sensor_alone and back_clock_loss, which passed when
they were added, and netlist_smoke. The full-length run is in
tests/cases/top/full.txt.

Unit testbenches match the model bit for bit: the color unit and window
engine (five register cases), the component engine (twenty-six cases on
two clocks at a drifting ratio, three of them at exactly 8 to 7, among them
the checkerboard, a rule taller than 1,024 lines, ticket exhaustion, a find
chain measured line by line, pages that must end with error 11 or error 4,
each error 11 case followed by a whole page, records held back by the band,
the patterns of the merge model's counterexamples, a chain of 4,088 joined
tickets and the page of design review finding G8, with fifteen broken
copies of the engine that must each fail), the band buffer with the layer
builder (35 cases with stalls, several pages, a saturated SDRAM,
engine aborts at nineteen points of a color line and in mid code line, and
fully ticketed checkerboard lines, whose lookups the engine's own ticket
pools answer; eight broken copies), a random-command test of the SDRAM controller on 20 seeds
and at both ends of the read loop window and just outside each, and the
receiver against its source pages (44 checks).

## Build and test

The test command, which CI runs after `.ci/run` has installed its packages:

    make test

It runs the document check, the pin plan checker, the hold and crossing
checks on small routed designs, the page generator tests, the flash image
test, the framing rule test, the coverage report's test, the release
summary's test, the block RAM
model's test, the model's unit tests, the unit testbenches, the top-level CI
list with its listed outcomes (its Verilator tests on the build without
zero-delay scheduling), synthesis and packing of the whole design and
of the golden build, each unit synthesized alone against the unit baseline
with its listed misses, and the planted bugs, each built before its check.
After the model is built, every chain of stages runs side by side, the
longest first, and the quick checks form one chain. Each stage declares the
jobs it runs in build/ci, and the top-level list takes the cores that are
left, starting its tests longest first from tests/cases/top/durations.txt.
Each stage's log is in build/ci.

Outside CI:

| Target | What it runs |
|---|---|
| `make release` | every release item below, with a summary in build/release (tools/release.sh): both images routed at grade 7 and then at grade 8, the full-length run at a raised priority, CI's list and coverage once the grade 7 seeds are done; `RELEASE_SKIP` leaves items out and lists them as skipped, and `tools/release.sh --summary` prints the summary of an earlier run; the run fails when an item failed, did not run or was skipped (4 hours for the run of 2ed10d1) |
| `make model` | the two Murphi models (needs Debian's rumur) |
| `make quality` | the model on the newest held-out page set (heldout4.txt) at full size, scored against the three bars |
| `make top-long` | the long top-level tests of tests/cases/top/long.txt, on the build without zero-delay scheduling with gcc's profile |
| `make full-length` | two full letter pages a side at the rated line rate, each page's rate and latency printed, in a build without zero-delay scheduling with gcc's profile (14,417 s in the release run of 2ed10d1) |
| `make units` | each unit synthesized alone and compared with runs/unit-baseline (also in CI) |
| `flow/ooc.sh` | a unit out of context on several seeds, each clock against its own target |
| `make pnr` | place and route of the whole design on four heap-placer seeds side by side at grade 7 (`SPEED=8` for grade 8, into build/pnr7 or build/pnr8), each judged on every clock, the hold check, every crossing endpoint and the bus enable routes; the first seed is the committed one |
| `make pnr-golden` | the same for the golden build (`SPEED` as for `make pnr`) |
| `make flash` | the SPI flash image from the committed seed of each build at `SPEED`, checked |
| `make coverage` | the CI list's Verilator tests on the standard build with line coverage of rtl/, reported by file and unit, failing below 90% |
| `make netlist-smoke` | the synthesized netlist in the top-level testbench on a 4-line page a side |

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | what every unit computes, to the bit, and the sizes and margins |
| doc/interface.rst | ports, packets, commands, registers, the outcome where requests meet, SDRAM and bridge, clocks, crossings, resets, flash and field update |
| doc/internal.rst | the interfaces between the units of a side |
| doc/pins.rst | the pin and bank plan |
| doc/floorplan.rst | where each unit sits on the die, the placement of the committed seed, and the pre-place constraints |
| doc/io_budget.rst | I/O timing budgets of the SDRAMs and the bridge, assumed figures marked |
| doc/component_engine.rst | micro-architecture of the component engine |
| doc/model.rst | the bit-exact model and its command line |
| doc/protocol_models.rst | the Murphi models |
| doc/quality.rst | tuning and the quality figures |
| doc/design_review.rst | the review findings and what covers each |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | the design |
| constr/ | the LPF, generated by tools/pinplan.py |
| model/ | the C++ model, its command line and unit tests |
| tb/ | unit testbenches, the top-level testbench and simulation models |
| formal/murphi/ | protocol models |
| flow/ | synthesis, packing, place-and-route and flash image scripts |
| tools/ | page generator, scorer, tuning, planted bugs, report parsers, release |
| tests/cases/ | test inputs that the project writes |
| runs/ | records of runs that decided something |

## Known issues

Each item says what is missing or weak and why. Figures name their run.

**Timing and place and route**

1. Grade 7 keeps little margin. In the fifth release 2.0 run (c77fbcb,
   runs/release-2.0-fifth) the committed seed meets every clock and the
   hold check, with sdram_clk at 139.7 MHz (4.8% over 133.33) and core_clk
   at 91.4 MHz (1.5% over 90), and so does seed 4 (136.2 and 101.7 MHz),
   so the release rule is met at grade 7. Seeds 2 and 3 miss sdram_clk
   (130.1 and 128.7 MHz), and seed 2 also misses core_clk (87.7 MHz). The
   SDRAM controller's own decisions, which limited the fourth run's
   committed seed at 126.2 MHz (5ae855b, runs/release-2.0-fourth: seven LUT
   and mux stages into one of its row hit registers), limit no seed now:
   the controller is mapped apart in four-input LUTs, at most five levels
   deep (flow/synth_map.tcl). Two paths out of it limit sdram_clk instead.
   The DQ enable leaves the controller unregistered after three LUTs of the
   word decision and runs along the top edge to the PHY's flop beside each
   lane's pads (7.16 ns on seed 1 and 7.77 ns on seed 3, with one route of
   2.6 to 3.1 ns). The controller's reset runs from the band's reset flop
   through one inverting LUT to the LSR input of every controller flop
   (7.69 ns on seed 2 and 7.34 ns on seed 4, two routes of 3.1 to 3.5 ns
   across the top of the die). Neither was changed here. The enable would
   have to be decided a cycle earlier to leave from a register, which moves
   the write data timing and needs the SDRAM model's checks again, and the
   reset would need a register tree of its own beside the controller.
   core_clk is limited, as in earlier runs, by the band's line and page
   logic, about 85% routing. The fourth run met hold on every seed but
   missed sdram_clk on the committed seed, and the third run (91e610f) met
   every clock on every seed but missed hold on seed 1 by 63 ps at a block
   RAM input, which the LUT4 delays of tools/hold_delay.py now prevent
   (interface document, Checks after place and route). Grade 7 first closed on the sixth attempt
   on the whole design (9a3ddb4, runs/pnr-grade7-sixth): seeds 1, 3 and 4
   meet every clock and hold, seed 2 reaches core_clk 87.9 MHz. The second
   release run (2ed10d1, runs/release-2.0-second) met the rule on seeds 1
   and 4 with the committed seed at 91.9 MHz: its netlist differed from the
   sixth attempt's only by the color unit's array copies written element by
   element, which ABC mapped to 58 more LUT4, so a change of no logic moves
   closure by several MHz. The limits of the earlier runs are the window's
   line buffer address reached from the page start, the SDRAM controller's
   write FIFO enable, a block RAM data input's hold, and in the sixth
   attempt the band's page start lookup. The attempts, seeds 1 to 4:

   | Attempt | Commit | core_clk MHz | Limit |
   |---|---|---|---|
   | first | 56592d6 | 85.4, 83.8, 86.3, 83.4 | multipliers without registers placed about 50 rows from their operands and sinks |
   | second, the release run | 4907cd3 | 88.0, 85.8, 83.1, 87.5 | the layer builder's divide-by-six multiplier, the window's line buffer address and edge tap select, the voting block's register reads |
   | third | 97aa139 | 87.2, 85.6, 92.8, seed 4 still routing at the session's end | the band's color writer: from the color beat through the push decision, the stage write pointer and the band-full check to the chunk push data, nine LUTs and about 80% routing |
   | fourth | 8870c15 | 83.3, 84.8, 87.0, 90.0 | the band's plane and code writers, a color unit product 5.3 ns from its adders; seed 3 misses hold by 63 ps at two block RAM data inputs |
   | fifth | 4c33a9f | 86.7, 88.6, 87.6, 92.2 | the receiver's pixel FIFO output, the band reader's read FIFO enable |
   | sixth | 9a3ddb4 | 97.2, 87.9, 97.8, 95.9 | met on seeds 1, 3 and 4; the band's page start lookup |
   | second release run | 2ed10d1 | 91.9, 88.5, 95.6, 100.3 | met on seeds 1 and 4; the window's line buffer address, the SDRAM write FIFO enable, a block RAM hold |
   | third release run | 91e610f | 98.7, 101.4, 97.0, 98.7 | every clock on every seed; hold met on seeds 2 to 4, seed 1 misses it by 63 ps at a block RAM's port B data input |
   | fourth release run | 5ae855b | 98.0, 95.0, 93.0, 95.9 | hold met on every seed; sdram_clk 126.2 MHz on seed 1, the front SDRAM controller's slow-command decision |
   | fifth release run | c77fbcb | 91.4, 87.7, 94.9, 101.7 | met on seeds 1 and 4; sdram_clk 130.1 and 128.7 MHz on seeds 2 and 3, the SDRAM controller's reset and DQ enable; core_clk on seed 2, the band's line logic |

   Every other clock, the hold check, every crossing endpoint and the bus
   enables are met on every seed of the second attempt. The band is the unit
   that misses its own out-of-context target after three attempts (item
   45), and its color writer is the limit of the third attempt. The golden
   image meets every clock and hold at grade 7 and grade 8 on four of four
   seeds in all five release runs.
2. At grade 8 the netlist of the fifth release 2.0 run (c77fbcb) meets
   every clock and the hold check on four of four seeds, core_clk 105.3 to
   107.2 MHz, a margin of 17 to 19% (runs/release-2.0-fifth), and pnr8 took
   102 minutes, seed 4 finishing 5 to 11 minutes after the others. The
   fourth run's netlist (5ae855b) met on four of four seeds with core_clk
   104.0 to 115.8 MHz (runs/release-2.0-fourth). The third run's netlist (91e610f) met on four of four seeds
   with core_clk 107.4 to 113.9 MHz (runs/release-2.0-third). The second run's netlist (2ed10d1) met on four of four
   seeds too, core_clk 103.0 to 117.0 MHz, but one seed took 147 minutes
   to route (runs/release-2.0-second). The first release 2.0 netlist (4907cd3)
   reached 97.2, 102.4 and 98.7 MHz on seeds 2 to 4 (runs/release-2.0),
   and its committed seed was still routing when the session ended. Release 1.0 had a margin of 4 to 7%:
   95.8, 93.9, 95.0 and 96.1 MHz against
   90 in the second release 1.0 run (runs/release-1.0-second), 91.5 MHz on the
   committed seed of the first, and seed 3 of the eighth run missed at 89.4
   MHz. The committed seed is limited by the front layer builder's
   background path, from its odd-row stage through a multiplier to the
   background write data, whose ends sit far apart (runs/release-1.0,
   runs/pnr-eighth). On ddb6138 (runs/pnr-ninth) the seeds reach 95.6,
   96.2, 94.7 and 97.0 MHz, and the committed seed is limited in the back
   component engine, from the run FIFO's head tag through the ticket pools'
   walk selection to the FIFO's read enable. With the full page list rule
   (runs/pnr-tenth) seed 1 fell to 88.9 MHz, limited by the front side's
   soft reset request: the OR of nine register bits crosses into the host
   link's side writer and runs through six more LUTs to the side queue's
   write data, 9.10 ns of routing. That path is still unregistered. The next
   commit registered the band's read line instead, on a guess made before the
   path was read, and all four seeds meet again with core_clk at 99.1, 95.1,
   92.4 and 94.2 MHz (runs/pnr-eleventh), seed 1 on a changed placement. The soft
   reset request is now registered in the side pipeline (one cycle later,
   both the hold and the link writer see the registered request), but no
   whole design has been routed at grade 8 since.
3. nextpnr's static placer does not finish the whole design, the layer
   builder, or most seeds of the color unit and window engine: block RAM
   overlap stays at 20 to 43%. The flow uses the heap placer. Region
   constraints that split the die top and bottom made the result worse and
   are not used (runs/pnr-second); a left and right split was not tried.
4. nextpnr-ecp5 0.11.1 misses a known hold violation: a capture clock
   delayed through six LUTs (tests/cases/pnr/designs/late_capture.sv, about
   3 ns short) prints none, and the mirror case with no violation prints
   one. It also gives the global clock network no delay. The flow's own hold
   check (tools/pnr_hold.py, doc/interface.rst, Checks after place and
   route) replaces its count, but it assumes 0.30 ns of skew on a global
   clock, a figure that no tool or document at hand gives, so every seed's
   pass rests on that figure. The least slack of the second release run is
   27 ps on seed 1, at a block RAM address input of the link's output queue
   that its own counter feeds. In the first release run seeds 1 and 2 missed
   by 9 ps at the command port's wait timer, whose inputs also read the
   core's answer fields, so the check knew no launch clock for them and gave
   them no launch clock delay. Commit cff7fb6 copies those fields into
   ft_clk registers first, and the timer then has ft_clk alone as its launch
   clock (runs/release-1.0-second). An input that several clocks reach is
   still counted with no launch clock delay (38 ft_clk inputs on seed 1).
   Paths from and to pins are left to the I/O budgets, and paths between
   opposite clock edges get no half-period credit.
5. The per-endpoint crossing check reads nextpnr's detailed report, which
   names only the first launch clock of a net. A register input that several
   clocks reach (about 370 a seed) is traced back through the routed netlist
   to the clocks that launch into it and held to their rows' bounds. The
   trace counts an inverted clock at its full period (six DP16KD ports), does
   not follow an asynchronous set or reset through a launching flop, and
   leaves paths from pads and PLL lock outputs to the I/O budgets. Each path is also held to one
   period of its launching clock since c37433c, which the second release
   run's four seeds pass when checked again; before, a pointer launched on a
   faster clock than its reader's was held only to the reader's period. The
   edge clock to sensor clock
   transfer inside the IDDR71B gearboxes is timed by no tool; only its
   netlist boundary is checked (tools/divided_clock_check.py).
6. The ECP5 I/O cell and flop delays in doc/io_budget.rst come from the
   Trellis timing tables at speeds 8 and 7. The clock network, delay cells,
   USRMCLK, board and all SDRAM, bridge and flash figures are assumed, and so
   are the bridge's pin-to-pin input and clock to pad figures, which the
   tables cannot give. With the SDRAM clock 45 degrees early, SDRAM write
   setup (0.46 ns) is the smallest margin. The bridge must release the bus
   within 7.20 ns (5.90 ns at grade 7) of ft_oe_n rising, an assumed figure
   that rests on bus enable routes measured at grade 8 only. The SPI flash
   keeps at least 5.62 ns at both grades, but its routes come from a probe
   design (runs/io-flash). nextpnr cannot time flash pin paths, so the LPF
   gives those pins only their standard and settings, and nothing checks the
   whole design's flash routes after place and route.
7. `READ_LATENCY` (8) accepts a board round trip of 2.73 to 6.13 ns at grade
   8 and 2.75 to 6.08 ns at grade 7. The controller test runs each window's
   ends and just outside each in CI (the grade 7 window passes from 2.753 to
   6.084 ns in 1 ps steps on one seed), and the top-level tests run only the
   SDRAM model's default loop delay of 4.5 ns. The write FIFO's output
   register in the 36-bit mode assumes that port B's clock and enable drive
   all 36 bits, as nextpnr's timing model implies; it was not checked on a
   part.
8. The early bridge bus enable relies on the port's two idle cycles after a
   read. If that count changes, the bridge model's first-word check fails.
9. Several timing fixes rely on Yosys keeping registers duplicated in their
   own processes (`(* keep *)` on the process), and the union table keeps
   its root and keep bits side by side so that Yosys builds the lookup
   bypass. A change to either could silently merge the copies or move a
   slice to LUT RAM; the EBR and LUT counts would show it. The band's LUT
   count moves 5 to 19% between ABC runs, and out-of-context figures move
   by several MHz with small netlist changes (runs/ooc, runs/ooc-band).

**Function and design limits**

10. The component engine bounds its finds: the slot of a root that already
    has a run on the line survives a merge, and a relink pass after each scan
    points every waiting absorbed slot at its root. A scan find walks at most
    three hops and any other find one (doc/component_engine.rst, Cycle
    budget). At three cycles a hop the derived line bound is about 62,500
    cycles, above what the run FIFO can absorb at 78.75 MHz, so the
    derivation does not show that every page whole at 90 MHz is whole at
    grade 7. Every measured page is whole at both rates: the crafted comb's
    worst line went from 1,500,406 to 3,026 cycles, and the G11 page is whole
    at 78.75 MHz. A three-level lookahead find that would make a line cost
    its operations alone (8,760 cycles) is proposed in that document and not
    built. The pass raises the checkerboard's run FIFO peak at 78.75 MHz from
    630 to 890 of 1,024 entries in the one-clock measurement. The return
    engine's walk of a long, never-walked chain of joined tickets is not
    bounded below about 37,000 cycles on one line.
11. The ticket pools take a layer builder lookup every cycle and answer in
    order, so a fully ticketed line of a one-pixel checkerboard takes 8,024
    to 8,037 core cycles in the band and layer builder testbench (case
    checker_tickets, commit f81f254), against 13,142 before (the same case
    on dd6509e). Three costs remain. Each hop from a joined ticket to its
    parent costs 3 cycles, and a lookup walks a chain in full until the
    return engine has shortened it (14,944 cycles on a line of chains of
    four in checker_chains). The page-end walk holds every lookup while it
    runs, up to 49,152 cycles once a page, so the line read meanwhile takes
    that much longer. The walk also starts only once the lookups in flight
    are answered. With the paced flush, checker_end (a checkerboard page end)
    and sheet_gap (2,000 runs a line, the next sheet four line periods
    later) pass on two clocks. The top-level test ticket_drain (a 1,039-line
    checkerboard page drained while the next page writes, in the long list)
    ran to its end on 8870c15 (build without zero-delay scheduling, 10,560
    s): the last mask line came 92.1 ms after the page's last scanned line,
    within 150 ms. The same run reports 12,151 core cycles for the front
    layer builder's worst fully ticketed line at the top level, over the
    10,500 of the target, against 8,037 in the band testbench. A run of
    ticket_drain at b646295, which counts where each line's cycles go,
    traced it: of 2,034 fully ticketed lines the average takes 8,070 core
    cycles and one takes more than 10,500, line 109 of the second page
    (12,148 cycles), whose lookups were held for 4,111 cycles while that
    page's end walk ran (4,115 cycles). The band holds 1,024 lines, so the
    layer builder reads a page's early lines while the engine walks its end.
    That line waited 28 cycles for the band's stream and none for the
    output. The last mask line came 92.2 ms after the last scanned line. The model's checkerboard gives
    fewer fully ticketed lines than the specification's worst case: its
    first component is decided on the 1,024-line horizon, the lines near its
    first line and near that decision carry partly resolved codes, and a
    page of 1,039 lines has 994 lines whose 2,560 runs all carry tickets.
12. The page-end ticket walk of eb12455 (design review T1) makes short
    documents come out whole, and its review found four cases (W1 to W4 in
    doc/design_review.rst). W1 is fixed by the full page list rule
    (specification, Band buffer, Page list). The band holds four pages, so
    a page that starts while the page four before it is still being sent
    ends at its start with error 4 and 0 lines, with no host stall. With a
    host that keeps up and pages that meet the 150 ms latency limit, no page
    is refused when the three sheets and four gaps before it add up to
    3L + 4G >= 1,159 line periods (specification, Band buffer, Page list).
    At the four-line-period gap that is 381-line sheets (0.64 inch), well
    below a 2-inch business card (1,200 lines), a document length that the
    specification states and no other document gives. Below that limit, as
    in five_pages, the fifth page ends with error 4 and the others are
    whole. list_limit and list_below show this behind a held 1,024-line page
    whose entry freed 496.8 line periods after its end, bracketing it only
    loosely, by +65.2 and -15.4 line periods, and list_limit_short and
    list_below_short bracket a held 200-line page's entry within about a
    line period on one side and three on the other. On the RTL of 91e610f
    (runs/release-2.0-third) that entry freed 99.8 and 100.2 line periods
    after the page's end, against 99.1 on the RTL of 8d24200, and
    list_below_short is a listed miss of the long list: its fifth page
    still ends with error 4 and the other four come out whole, but it
    starts 404.8 us before the release, 4.8 us beyond the test's window of
    400 us (3.1 line periods). Its neighbour list_limit_short passes at
    +34.6 us. The later release was not traced. In the same run
    record_drain's last mask line came 116.1 ms after its last scanned line
    against 114.9 ms before, so the drain of a held page is about 1% slower.
    Of the changes in between, the extra synchronizer cycle on every FIFO
    pointer is the one on the drain's path. The bound relies
    on the latency limit, so a page ending in fully ticketed lines (item 11)
    and the unassured worst case (item 25) move it by as much as they miss.
    We did not build the alternative of holding the page back until an
    entry frees. The refused page's own receiver errors are not reported, since
    error 4 replaces them. The engine learns of a refusal from flags reused
    every eight pages, which holds while it is fewer than eight page starts
    behind the color stream. A simulation assertion checks only that each
    flag is set before the window stream starts its page. Neither protocol
    model has the RTL's form of the rule (a refused page found by its
    sequence number), and no unit testbench refuses a page. W2, a soft
    reset during a walk, is fixed with design review D4. The
    walk's bound of 49,152 cycles holds (49,060 in the engine's ladder case),
    and the return engine now shortens the chains it walks, but the layer
    builder's lookups before a page end still follow a chain of joined
    tickets hop by hop until the return engine has walked it. Joins in a
    staircase behind an older component that stays open, whose lines are
    released before the page ends, could slow the reader until the band
    fills (not built). W4 needs an engine about five line periods behind at
    a page end and was not built. The band's protocol model still has the
    old pool rule, and neither protocol model has the return engine's
    second pass. The band tags pages with a 3-bit sequence over four page
    entries, so eight or more page starts while one page drains could alias
    a refused page's codes to the draining page (read in the RTL, not
    built). The engine case ladder also shows chains of absorbed slots
    costing up to about 22,700 cycles on a line with only 61 dots a block,
    the mechanism of item 10 on a milder page.
13. At a soft reset, the link writer gives error 9 to the pages that its own
    count holds, the receiver's page starts that no page end or error has
    closed (design review D4 and W2). The count assumes that every page the
    receiver takes reaches the link. A page start that the color unit or
    window engine drops while it replays its delayed lines (a sheet gap
    shorter than that of known issue 18) would leave the count one high, and
    the next soft reset would send one error 9 with 0 lines for a page that
    never existed. The errors of one soft reset are numbered on from the
    open page, and the numbering returns to page 0 only when the last of them
    is out. If a second soft reset comes while the first one's errors still
    wait for a stalled link, and a new sheet has started in between, that
    sheet's error 9 carries the next old number instead of page 0. Both
    cases are reasoned from the RTL, and no test builds them. The count is
    three bits wide and is not checked for overflow.
14. A lost ref_clk now leaves the bridge domain running, and the link ends
    each side's open page with error 8 and answers register commands with
    status 3 and bit 17 set (design review D1, reference_lost). Three gaps
    remain. The bridge monitor counts on ref_clk, so nothing watches ft_clk
    during the loss, and a bridge clock that stops then resets no domain.
    Error 8 names one page a side, so a page that was wholly in the band
    behind the open one gets no record of its own, as after a core reset.
    The PLL model stops its outputs 1.5 input periods after the last edge,
    so what a real PLL's drifting outputs do to the core and the SDRAMs in
    the 1.4 to 2.5 us before the watch calls the clock lost is not
    simulated. reference_lost has one open page a side and no stall.
15. The golden image and the jump page (0x800000 and above) are guarded in
    the logic: an erase or program that reaches them is refused with reply
    status 4 unless system register 9 holds the factory key, and a reboot
    polls the flash's busy bit before it pulls PROGRAMN (flash_guard,
    flash_reboot_busy, both builds). The guard knows only the opcodes listed
    in doc/interface.rst, a refusal leaves the flash's write enable latch
    set, and the reboot wait has no limit, so a data line stuck high would
    block it. The flash model has no 52, D8, 60 or C7 opcode, so unlocked
    block and chip erases are not simulated. The PROGRAMN pulse ends when
    configuration takes the pin. What the configuration engine does with a
    bad update image and the 55 ns PROGRAMN minimum are assumed, not read in
    Lattice's own guide, and nothing simulates the configuration engine.
16. The engine moves its release line only at a line end that finds its
    record queue empty, so a page that leaves a record queued at every line
    end for longer than the band's spare slots would end with error 4
    without a host stall (design review D7). No such page was built.
17. A page with more than 32 kept components a line for over 1,024 lines
    fills the record ring and ends with the host-stall error without a
    stall. The run FIFO also overflows when the band holds its readies low
    for long, and that gives error 11, not the host-stall error.
18. The color and window units flush their delayed lines at the sensor rate
    at a page end, one line period each, 389 us for the three lines, and
    ignore input meanwhile. The front end must leave at least four line
    periods (518 us) between sheets (assumed). A sheet that comes sooner
    loses its page start in the unit still flushing, and the band ignores
    the lone page end that follows, so the host gets no packet and no error
    record for it (read in the RTL, no test).
19. A sheet whose page valid rises before its receiver has locked again
    after a sensor or reference reset (about 205 us) gives no packet at
    all, and a page whose first line reaches the band before the SDRAM is
    initialized again (about 200 us after an SDRAM reset) ends with error 6.
    The host must read the lock and SDRAM-initialized bits before it lets a
    sheet start. A page start refused by the pixel FIFO after a core or soft
    reset is retried for 15 sensor clocks only. The run extractor takes the
    voting settings as the page start passes it, as the register table of
    doc/interface.rst says (vote_before, vote_after). The aimed writes of
    those tests land within a few core_clk cycles of where they are aimed,
    because the bridge and core clocks drift, so a write in the same cycle
    as the page start is not tested.
20. A sensor clock that was never connected raises no lost-clock bit, and
    the power-on core reset does not set the core-restarted flag. After a
    core reset that meets a bridge reset, a side whose error 7 already went
    out gets error 8 for the next page number with 0 lines. No test in the
    lists makes the two resets meet since a lost ref_clk stopped resetting
    the bridge domain.
21. The host's framing rule holds only if the bridge passes on every word
    that it takes and the link counts those words exactly. A bridge reset
    asserted with the bridge clock running can leave one word's delivery
    unknown, so the host could see 2,047 or 2,049 zeros before the restart
    header. A dropped reply or flash packet is not sent again, and the
    restart count can skip a number. After a late register answer the next
    command times out and is not carried out, so the host must retry and
    read back after any status 2.
22. Units exceed the requirement's estimates: the component engine uses 44
    EBR (28 estimated), 9 MULT18 (3) and about 11,200 logic cells (8,000),
    and the window engine 20 EBR (14), because it carries the two-line color
    delay. The whole design uses 180 EBR against 152 estimated.
23. Banks 4 and 6 have no spare pins apart from W2. The board cannot reset
    one side's SDRAM domain alone, because both SDRAMs run from one PLL;
    front_sdram_alone and back_sdram_alone force it from the testbench.

**Verification**

24. The full-length run (two 6,600-line pages a side) misses its 4-hour
    target: in the fifth release 2.0 run it took 16,790 s with its build,
    2,390 s over, with every page whole and equal to the model, while CI's
    own run of the same commit took the machine for its first 25 minutes
    and the release's CI list, coverage and seeds loaded it to 42 on 15
    cores (runs/release-2.0-fifth). In the third run it took 14,652 s, 252
    s over (runs/release-2.0-third). In
    the second run it took 14,417 s, 17 s over: 369 s to build and profile the simulator and 13,986 s to simulate
    1,712.6 ms, beside the release's other items at a load of up to 57
    (runs/release-2.0-second). Three changes brought it from about 6.7 hours
    to this (runs/full-length): a build without Verilator's zero-delay
    scheduling (1.7 to 2.2 times faster), the block RAM model's modes as
    constants and the input delay model as an assignment (364 triggers down
    to 190), and gcc's profile-guided build (1.4 times faster). `--threads 2`
    ran 2.7 times slower. The second pages ran at 8.1 to 9.5 s a simulated
    millisecond against 7.0 on the first, also at a load of 3 to 5, which
    was not profiled, and the run was not repeated alone. Driving the clocks
    from C++ without `--timing`, as the profile suggests, was not tried.
    The same changes brought the long top-level list from timing out at
    10,800 s to 105 minutes on six jobs.
25. The specification's worst drain (2,560 runs and 32 kept records a line
    on the draining page) is not a legal page as far as we can tell: a line
    of 2,560 runs ends no component, and no kept component fits in the two
    lines of one-pixel runs that the hold keeps, so the records must come
    with fewer runs (reasoning checked against the model, not a proof; the
    specification's drain budget gives it). The nearest page we built,
    l1_combs (1,504 runs and 32 records a line, all 1,024 lines held to the
    page end), drains in 114.2 and 114.3 ms on the two sides while the next
    page writes the checkerboard (record_drain, a3c51f8, runs/full-length).
    The drain is then set by the band reader's record fetches, 92.4 core
    cycles a record, fetched one at a time after each line's pixels, not by
    the SDRAM. With that figure the stated worst case comes to about 128 ms,
    a margin of 22 ms, which also needs the SDRAM to move 68.3% of its
    cycles beside 64 short reads a line; record_drain moved 66.3%. Fetching
    records ahead in the reader would remove most of the 2,948 cycles a line
    that 32 records cost; it was not built. l1_combs peaks at 832 of the
    1,024 statistics slots.
26. The model has no clock, so it never reports a full record ring or any
    host-stall error. The top-level checker accepts an errored page as a
    prefix of the model's packets followed by the error packet. The model's
    unit tests use reference arithmetic written from the same specification
    as the model, so a misreading shared by both would not show.
27. The protocol models leave out the ticket return engine, the layer
    builder's lookups, resets, SDRAM timing and clock domains, and the merge
    model has no liveness check. Of their ten counterexample cases,
    held_pool_start is not a unit test, and the merge cases are caught only
    with the codes held back so that their operations reach the loop back
    to back.
28. Several tests reach inside the design: the domain reset tests force PLL
    locks and the band's SDRAM reset request, too_long forces the page
    limit down to 10 lines (a page of 16,384 lines was not simulated),
    soft_pulse and the late-answer check force internal handshakes, and the
    link and strobe checks read the link's reset. Error 5 is seen only in
    the receiver's unit testbench, because every sensor reset the board can
    cause comes with a lost clock. The simulation models of the PLL,
    IDDRX1F, oscillator and delay cells are approximations, and the
    oscillator's 15% tolerance is assumed and run only outside CI.
29. Under Verilator the SDRAM model sees the FPGA's drive only by the bits
    that differ from the bus's idle level, so each side misses a first write
    word equal to its own idle level, and contention shows only where the
    words differ.
30. Line coverage counts procedural lines only, and case items of a
    function that returns from a `case` count zero even when called
    (runs/coverage). The missed lines are listed by unit in runs/coverage.
31. The netlist smoke test runs one 4-line page a side with no stall, error
    or reset, and checks only what the host receives. Its block RAM and
    multiplier models are the project's, written from the modes that Yosys
    maps to, and not checked against a part. Verilator reads the block RAM
    model's undefined word as zeros, so a used read that meets a write of a
    word that should be zero shows only in a second run with
    `+ram_collision_ones`, which `make netlist-smoke` does not make. The
    model makes the whole 18-bit word undefined where Yosys's read-first
    bypass assumes that only the written bits change; what a DP16KD does to
    the unwritten byte of such a word is not documented in anything at hand.
32. Planted bug 7 (`beat_same` in the band) is caught only by the band's
    simulation assertion, not in the data, because no case built like the
    engine holds a cut line's beat beside a line of the same number.
33. CI's time is back near its aim of about 20 minutes since the top-level
    list moved to the build without zero-delay scheduling: a clean clone of
    fa029de ran `.ci/run` in 993 s, all 22 stages passing, with the machine
    otherwise idle, and one of 9f3b2da (21 stages) in 963 s beside the
    release run's full-length simulation and one grade 8 seed. A clean clone of
    a859b0e took 1,007 s. The history below is of the older build. CI now runs every chain side by
    side with the top-level list on the cores that the other stages leave,
    longest test first; before, the list ran six tests at a time. The list
    alone at six jobs took 2,515 s (82ec996, load 16 to 35), within about 3%
    of the ideal for six jobs, and a clean `make test` at 0a45be8 passed all
    20 stages in 2,848 s at a load of 42 to 76 beside a release run, so the
    gain of the extra jobs is not shown. The job counts are declared by each
    stage, not measured (a Verilator build runs eight compile jobs in one
    slot), and tests/cases/top/durations.txt must be refreshed when tests
    change. The top-level Verilator build (167 s idle, 680 to 900 s loaded)
    is on the critical path. Two of the longest tests could be shorter:
    ticket_reuse scans 136 lines on the front (902 s alone), and stalls
    refuses about 88% of the bridge's cycles, not a third (873 s alone), so
    its page-end drain lasts 8.6 to 14.5 ms. Neither was changed, because
    what they check would change. Compiling the testbench's largest file at
    -O1 shortened the build by 71 s and slowed the tests by 5 to 8%, and was
    not kept. Earlier: 2,199 s on a clean clone of ad8310c beside two place
    and route seeds, 925 s on 4d5e0e9 with the machine idle.

**Quality**

34. The photo bar is not met on the latest held-out sets: the third tuning
    attempt marked 0.508% of its held-out set's photo pixels and the fourth
    0.823% (bar 0.5%), while the second met it with 0.327% on its own set.
    Three of the four attempts missed the bar on their held-out sets. The
    fourth set's misses are two thin, solid slices across halftone photos
    whose boxes stay below VOTE_FILL_AREA, one with 87% of its pixels stroke
    candidates, just under the network test's 7/8 (runs/quality).
35. The vote keeps diagram hatching only because its pixels are stroke
    candidates less often (81% to 85%) than those of a dot network (92% or
    more), with 7/8 between them. One-pixel or tighter hatching is on no
    page and would likely be rejected. The dashes of a plot's grid (47
    pixels) and the full stops of 6 and 7 pt type fall under
    VOTE_MIN_PIXELS. FLOOR at 180 makes the mask about a pixel bolder.
36. All four held-out sets have now been scored, so a further retune needs
    new held-out pages. Page bytes were checked only with numpy 2.4.6 and
    Pillow 13.0.0, which tools/requirements.txt pins.

**Grade 7 changes**

37. The line buffers, the background banks, the band's write FIFO and the
    host link's queues read their block RAMs through a register behind each.
    Yosys maps no DP16KD output register, so the line buffers, background
    banks and write FIFO instantiate DP16KD with REGMODE OUTREG under
    `SYNTHESIS` (one port list for Yosys in rtl/ecp5_block_ram.sv), and the
    host link uses a fabric flop placed behind the RAM. Only nextpnr's
    acceptance of these cells was checked, not their behaviour on a part.
    The netlist model (tb/models/ecp5_ram_sim.sv) returns an undefined word
    when a read meets a write of the same word. With it `make
    netlist-smoke` failed on the netlist of 1b9b493 (back side's first
    background row, word 384, 000000ff against ffffffff). On the netlist
    of 2742e50 it passes with the undefined word read as zeros and as ones
    (`+ram_collision_ones`), and each of its 371 collisions reads a word
    that is not used (runs/netlist-smoke). The failure of 1b9b493 came from
    the model: Yosys mapped that background RAM on five 36-bit DP16KD with
    CEA and WEA tied high and the block chosen on the byte enables, and the
    model took every block as written in every cycle. It now ignores a
    write whose byte enables are all low. The 1b9b493 netlist was not rerun
    with that fix.
    The line buffer's collision assertion also flags reads whose word is
    unused (collision_bad).
38. The pipelined lookups cost the component engine 318 LUT4 and 62
    flip-flops (8,187 and 8,615 against 7,869 and 8,553 for dd6509e,
    synthesized alone), 4.0% of its baseline, which the engine's own grade 7
    changes must share with the rule of a tenth (runs/ooc-grade7-layer).
39. An overrun reaches the controller only when its abort entry reaches the
    head of the run FIFO, after the work queued ahead of it. On the chain
    page of the engine's overrun case that is 1.5 million loop cycles later,
    and codes of the doomed page keep leaving meanwhile (all of them a
    prefix of the model's). Up to four pages that start while the FIFO is
    still full are owed, and each ends with error 11. A fifth would be lost
    with its page, which only a simulation assertion reports.
40. The engine waits at an abort until the band has taken its queued codes
    and records. Only the engine testbench shows that wait ending (code
    intake held for 100 ns at page ends and aborts). The band testbench runs
    the engine's ticket pools with both of their clocks tied together, not
    the two-clock engine.
41. Out of context at grade 7 the engine's loop_clk misses its target of
    105 MHz after three attempts (runs/ooc-grade7-engine): 110.2, 104.6 and
    102.7 MHz on seeds 1 to 3 with the voting block's sample registers in a
    process of their own (91c7738), against 100.5, 103.1 and 108.8 at
    4907cd3 and 105.6, 104.2 and 103.6 at aed3302. Seed 2 now ends in the
    merge loop's S2 (match_last through the entry select into last_entry,
    eight LUTs), seed 3 in the controller's drained flag into the hold
    enables. Working out the S2 flags of the three candidate entries side by
    side, or registering drained with a settle cycle, would be the next
    changes; neither is made. core_clk of the unit alone reaches 118.3,
    134.4 and 129.4 MHz (seed 1 limited by the union table's block RAM
    output). The whole design meets loop_clk with 9 to 20% to spare.
42. With the G8 rule the return engine leaves a chain as it is while the
    reader has not passed its decided root, and walks it again at each line
    until then. No case measures the cost on a page with long chains and a
    lagging reader.
43. The engine's unit stage (make unit-engine) is longer on two clocks,
    against 17 to 19 minutes for both halves before on one clock. Its cases
    and broken copies now run five side by side (`--jobs`). Cases tied to
    one clock (checker_same, wide_same, comb_same, g11_same) run only by
    name or with --all, so the 90 MHz rate of those pages is measured only
    by name. The chain case has no cycle limit in the testbench, so a broken
    engine can hang it until the stage's time-out.
44. The host link is within the tenth by 0.2%: 2,112 LUT4 against 1,924 in
    the unit baseline (+9.8%). It grew 3.1% for the grade 7 cuts and about
    7% for the golden image guard and the reboot wait, and stood at 12.3%
    (2,160) as a listed miss until the host port's read and the register
    reply changed. Yosys and ABC map small changes tens of LUTs apart (the
    receiver ranged from 439 to 491 LUT4 over small rewrites of its page
    counts and FIFO compares), so a later change can take the link past the
    tenth again, which `make units` would fail.
45. Out of context at grade 7 the host link's ft_clk keeps only 1.8 to 3.3%
    above 133 MHz (135.4 to 137.4), limited in the command unit's flash
    buffer paths, and the band misses both of its targets after three
    attempts on each clock: core_clk 104.0 to 110.5 MHz against 120,
    sdram_clk 152.9 to 166.2 against 175, the figures of attempt a3
    (6c740a8, runs/ooc-grade7-band). Registering the arbiter word (a4) made
    core_clk worse (96.3 to 106.7), and a fifth attempt that registered six
    decisions of the record slice, arbiter, ring flags, release line and
    word flags (cfc1ffc, each with an assertion) gave 99.3 to 101.6 and
    155.2 to 166.4, so both were reverted. What limits core_clk is the page
    table's abort flags, fed by page lookups by an entry worked out in the
    same cycle. With the SDRAM controller mapped apart (c77fbcb), sdram_clk
    reached 165.6, 152.1 and 143.5 MHz and core_clk 108.1 to 114.5, and
    sdram_clk now ends on every seed in the DQ enable, which leaves the
    controller unregistered and crosses to the PHY's stand-in flops of the
    out-of-context wrapper, no longer in the controller's decisions.
46. Planted bug row 11's check was narrowed to the engine's text case after
    its first run, because with the fault the full engine run hung in the
    chain case. The fault and its line are the drawn ones.

**I/O timing**

47. The 7:1 sensor inputs are not shown to meet their timing budget at
    either grade (doc/io_budget.rst, Sensor links). The receiver samples at
    a fixed phase, one VCO cycle (1.786 ns, half a bit) after the PLL's
    CLKOP, and has no phase search: the PLL's dynamic phase inputs, the
    gearboxes' ALIGNWD and any delay on the data pins are unused. Where
    that point falls in the bit at the gearbox depends on the difference
    between the edge clock's path (CLKOS, ECLKSYNCB and the edge clock
    tree) and the data pins' path, which the PLL's feedback does not
    compensate and for which no table or document at hand gives a figure.
    Everything else leaves that difference a window from -0.60 to 0.60 ns
    at grade 8 and from -0.51 to 0.64 ns at grade 7, on assumed figures
    for the front end (a Channel Link transmitter at 40 MHz), the board,
    the PLL's jitter and the gearbox's setup and hold (those of IDDRX2F).
    With the difference assumed within 0.50 ns of zero (0.60 at grade 7),
    grade 8 keeps 0.10 ns on each side and grade 7 misses setup by
    0.09 ns. No fixed CLKOS phase or data delay widens the window. A board
    outside it would show as a receiver that never locks, or that passes
    pixel bit errors, and only a new design could mend it. A phase search
    at start-up through the PLL's dynamic phase shift, as in the 7:1
    receiver of the "ECP5 and ECP5-5G High-Speed I/O Interface" technical
    note (section BW_ALIGN), would take the difference out of the budget.
    It is not built.

**Testbench**

48. Two weaknesses of the host side of the testbench. The four-state run
    (xcheck) checks the control outputs and the words sent but not the
    reply to its register read, so it passed on a host port that lost the
    first word of every read burst, which command_burst and every test
    with commands caught. And the bridge model drives junk of op 15 while
    it has no word, which the link drops as an unknown op without a reply,
    so a junk word wrongly taken as a header shows only through a lost or
    changed command. soft_keep reads the front side's registers only, and
    the back side's blocks are not compared across a soft reset.

**Flow**

49. `flow/floorplan.py`, the region script kept for trials, does not run on
    the installed nextpnr. It unpacks the items of `ctx.cells` as pairs,
    and this nextpnr's Python binding gives key and value objects
    (`.first` and `.second`), which `tests/cases/pnr/designs/ram_port_b.py`
    uses. The committed flow does not run it, and it was not changed.
50. tools/hold_delay.py picks its pins from the least arrival at a DP16KD
    input measured over the eight routed designs of the third release run
    (0.465 ns at grade 7, 0.413 ns at grade 8), not from the routing graph,
    so a route shorter than any seen there is not allowed for. The hold
    check after routing would still fail on it. The tool judges a driver
    only inside its own module: a flop that reaches a block RAM through a
    module port or from inside a submodule kept apart stops it with an
    error. No block RAM of the design is fed that way today: the side
    pipelines feed theirs from inside, and the band's read FIFO takes the
    SDRAM read data from the PHY, not through the SDRAM controller, which
    is kept apart. Until c77fbcb the tool passed a block RAM input driven
    by a submodule without a delay or an error.
51. Each Murphi check has a time limit of 300 s (formal/murphi/run.sh).
    band.pages took 118 to 172 s in earlier release runs, and in the fifth
    release run band.pages and band.tickets reached the limit while the
    release's CI list, coverage run and grade 7 seeds loaded the machine
    (a load of up to 42 on 15 cores). Run again in the same checkout once
    those had ended, all 17 checks passed (band.pages in 126.6 s). The
    limit was not raised.
52. flow/synth_map.tcl maps the SDRAM controller with ABC's wire delay set
    to 800 ps, the mean of the nets on one routed path (the fourth run's
    failing seed), and its level counts (five at most) were taken on the
    controller synthesized alone, not read back from the whole netlist.
    Kept apart, the controller is not optimized across its ports. The
    whole design's LUT4 count moved by 217 (0.5%) with the change, most of
    it in the rest of the design, because reading the controller first
    changes the names Yosys makes up and with them ABC's mapping; the golden
    build, which has no controller, moved by 16. flow/unit_synth.tcl
    elaborates each unit once more in a separate Yosys process to find
    whether it holds the controller, so that units without it keep the
    mapping they had.

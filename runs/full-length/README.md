# Full-length runs, simulation speed and the page-end drain

## Simulation speed

We profiled the top-level Verilator simulation with `perf record` on the
test `speed` (one 64-line page a side, both sides running) and on the
worst-case drain test. The design's own logic is a small part of the time:

| Function | Share of samples |
|---|---|
| `eval_act` (active-region logic and the trigger tests around it) | 20 to 25% |
| `eval_triggers_vec__act` | 16 to 17% |
| coroutine scheduling (`VlTriggerScheduler`, `timing_resume`, `timing_ready`) | about 20% |
| `eval_nba` and the sequential blocks | 5 to 8% |

Every edge of every clock is its own time step, and each one evaluates the
whole trigger list and resumes the processes that wait on it. The testbench has
two drifting sensor clocks with their 280 Mb/s data and 140 MHz edge clocks
sampled on both edges, the core clock, the SDRAM clock and its shifted copy,
the bridge and reference clocks, all driven by timed processes, so the
simulation spends its time in the scheduler. Reading the page files took
under 0.1% of the samples. The SDRAM and bridge models' checks are compiled
into the same evaluation functions, so the profile cannot tell them apart.

We tried four changes and measured each against the build before it, with
both simulations running side by side on the same machine. The machine was
shared, with a load average near 24 on 15 cores, so only pairs that ran
together are compared.

| Change | Before | After | Kept |
|---|---|---|---|
| C++ at -O2 instead of Verilator's -Os, test `speed` | 306.8 s | 299.6 s | yes, though 2% is within the spread |
| `--threads 2` with C++ at -O2, test `speed` | 193.0 s | 277.6 s | no |
| LVDS source that wakes only at word boundaries and pin changes, 3 ms simulated | 47.2 s CPU | 48.6 s CPU | no |
| Profile-guided C++ (gcc -fprofile-use) | | | not measured |

The faster source put exactly the same waveform on the pins: a dump of every
pin change over the first 2 ms, 500,340 front and 476,670 back changes,
was identical byte for byte. It still gained nothing, so the slots without a
pin change were cheap and the cost sits in the clock edges. The profile of
the profile-guided build went stale when the testbench changed between the
two builds, and it was not redone. Only the -O2 build is in the
repository. On the test `speed` (128 mask lines, 12.75 ms simulated) that is
0.42 mask lines a wall second before and 0.43 after, both sides running.

The full-length run gives the steady rate: both sides at the line rate take
about 13.1 s of wall time for each simulated millisecond, about 1.2 scanned
lines a wall second with both sides running (0.6 a side). A 6,600-line page
a side therefore takes about 3 hours, and the two pages of
`make full-length` about 6.7 hours. The target of 1 to 2 hours a page is not
met.

## Zero delay scheduling

The profile above showed `eval_act` as one flat run of trigger tests, not
as the work of a few blocks, and the generated code explained why: the
sequential logic of the whole design (the band buffer, the component
engine, the window engine and the rest) was evaluated in the active region,
with only the commit of its nonblocking assignments left to the NBA region.
Verilator's statistics (`--stats`) gave the sizes:

| Build | Active region | NBA region | Pre triggers |
|---|---|---|---|
| `--timing`, as in CI | 98,326 | 18,138 | 67 |
| `--timing --no-sched-zero-delay` | 2,519 | 127,901 | 4 |

Verilator 5.046 schedules `#0` delays as the standard asks, and it does so
for every delay that it cannot prove nonzero. The PLL model's
`#(next - $realtime)`, the LVDS source's `#(slot)` and the input delay
model's `Z <= #(TAP * DEL_VALUE) A` are such delays. We found the cause by
verilating the design alone: with the PLL outputs reduced to fixed
toggles the active region held 218 nodes, with the model's own output
process it held 87,062. Every time step then walks the whole active region's
trigger tests two or three times.

`TOP_ZERO_DELAY=0` builds the testbench with `--no-sched-zero-delay`, in a
folder of its own (`verilator-nozero`), and `make full-length` uses it. No
delay of the full-length run is zero. A zero delay that does run stops the
simulation with `%Error-ZERODLY`, which is how we found the one in the input
delay model (`DELAYG` with no taps, on every bridge input). That model now
updates its output without a delay when it has no taps, still only on a
change of its input.

Both builds side by side on the same machine (load average 13 to 30 on 15
cores, from other jobs), the earlier build from the sources of d6ad088:

| Test | `--timing` | `--no-sched-zero-delay` | Packets |
|---|---|---|---|
| speed (64 lines a side, 12.8 ms) | 215 s | 126 s | both pass against the model |
| pages (two pages a side, 5.5 ms) | 102 s | 47 s | identical, byte for byte (`+dump_packets`) |
| stalls (the same pages, a third of the bridge cycles refused) | 391 s | 227 s | identical, byte for byte |
| pages again, committed input delay model, 6ecc91f | 113 s | 76 s | identical, byte for byte |

The link's first restart packet reaches the host at 23.3 us in the new
build and at 47.7 us in the old one, so every later time moves a little
(pages ends at 5,524,220 against 5,526,580 ns, stalls at 20,113,353 against
20,217,666 ns), while the packets stay the same. We did not trace the
difference to a signal. It is the same with either form of the input delay
change (pages rerun with the committed model, 76 s, identical end time),
so it comes from the scheduling itself. The first three pairs ran with the first
form, an assignment that followed its input from time zero.
The full-length run of commit 6ecc91f was started with `make full-length`
and was still running when this record was written.

The profile of the new build on the test `speed` has
`eval_triggers_vec__act` at 25%, `eval_nba` at 15%, the coroutine
scheduling (`VlTriggerScheduler`, `timing_resume`, `timing_ready`) at about
13% and `eval_act` at 3%. The trigger vector (190 triggers) is now the
largest single cost. About a quarter of it watches signals that tests
force, and the edge count per simulated microsecond is unchanged.

The CI list moved to this build at f26176f. soft_walk had a `#0` of its own
by default (`walk_delay_us`), and it now skips its delay statement when the
delay is zero. No other delay of the list's tests can be zero with the
arguments that the list gives. Both lists ran from scratch side by side, each
in a folder of its own (`TOP_JOBS=4 TOP_ZERO_DELAY=1 bash tb/top/ci.sh` and
the same with `TOP_ZERO_DELAY=0`), at a load of 17 to 66 from other work.
Every test gave its listed outcome in both builds (42 pass, 11 fail with
their own message), and each test's sim.log was the same apart from
Verilator's closing lines of wall and CPU time. Every timed message and end
time therefore agree, and the first restart packet reaches the host at
23,340 ns in both, where the pairs above differed. We did not look for the
commit that removed that difference. The packets of soft_walk, cut_payload,
link_reset and core_alone (`+dump_packets`) were identical byte for byte.
core_alone with `+reset_us=0` stopped at its domain reset with
`%Error-ZERODLY` and failed, as a test would with a zero delay added later.

| Figure | `--timing` | `--no-sched-zero-delay` |
|---|---|---|
| List, wall time from the start of the builds | 3,922 s | 2,019 s |
| Testbench build, golden build | 330 s, 256 s | 271 s, 218 s |
| Sum of the tests' wall times | 14,365 s | 7,010 s |
| CPU time of the 40 tests that print it | 11,794 s | 5,377 s |

The standard list ran its last 32 minutes beside two packet dumps instead of
the other list, so its wall time is if anything low. `TOP_JOBS=4 make
top-test` then ran alone at 69f9d13, at a load of 8 to 19, in 1,474 s with
the same outcomes and logs. tests/cases/top/durations.txt holds its seconds.

## Triggers, block RAM clocks and a profiled build

Once the component engine had its own clock, the no-zero-delay build ran at
16 to 19 s of wall time for each simulated millisecond. We profiled it with
`perf record` on the first 4 ms of the test `speed` (build from d9ff096) and
counted calls with uprobes over the first 1 and 2 ms:

| Function | Share of samples |
|---|---|
| `eval_nba` | 31% |
| `eval_triggers_vec__act` | 27% |
| `act_comb__TOP__0` | 4% |
| coroutine scheduling (`VlTriggerScheduler`, `timing_resume`, the delay queue) | about 12% |

Each simulated millisecond had 2.15 million time steps, 8.5 million trigger
evaluations and 2.4 million calls of `eval_nba`. The time steps are the clock
edges themselves (sensor bits and edge clocks about half, the SDRAM clock and
its shifted copy a quarter), so the cost lies in what every step pays: four
evaluations of all 364 triggers and about 400 trigger tests in `eval_nba`.
The design's own logic is spread thinly over those tests. We found three
causes and fixed each:

- 140 of the 364 triggers were the port clocks of the line buffers' block
  RAM models. The model set its clock inversion in an `initial` block, so
  Verilator could not fold `clock_a` into `core_clk` and gave each port a
  trigger and a line of `act_comb__TOP__0`. The modes are now localparams.
- 34 triggers were the input delay models on the bridge pins, one
  `always @(A)` each. Under Verilator the model without taps is now a plain
  assignment. Icarus keeps the old block, so the four-state run is unchanged.
- gcc's profile-guided optimization suits the long chains of trigger tests.
  `TOP_PGO=1` in tb/top/run.sh compiles the C++ with `-fprofile-generate`,
  runs the test to `TOP_PGO_MS` (5 ms), and compiles it again with
  `-fprofile-use`. `make full-length` uses it, and the build then takes about
  7 minutes instead of 4. The build fails if the profile run does not reach
  its limit or writes no profile (shown once with a 20 s timeout).

Each change ran against the build before it, both side by side, on the test
`speed` (both pass against the model, and the received packets of both sides
are identical with `+dump_packets`, 72,166 and 72,238 words):

| Change | Before | After | Load (1 min) | Triggers |
|---|---|---|---|---|
| block RAM modes as constants, 157b071 | 274.7 s | 204.4 s | 20 | 364 to 224 |
| input delay without taps, 0cb92a0 | 147.5 s | 122.9 s | 11 | 224 to 190 |
| profiled build, 778c03e | 162.9 s | 114.2 s | 2 to 55 | 190 |

The absolute times move with the machine (the first build of the second pair
took 147.5 s at a load of 11 and 178.2 s at a load of 3 in another pair), so
only the pairs compare. The final build against the one before these changes,
also side by side, with identical packets on both sides:

| Test | d9ff096 | 778c03e |
|---|---|---|
| pages | 103.4 s | 69.9 s |
| stalls | 324.2 s | 161.6 s |

Two ideas were measured and dropped. Stopping the sensor PLLs' CLKOP, which
drives only their feedback input, removed 0.4% of the time steps, because its
edges fall on the picosecond of the sensor's own bit boundaries. The waits of
the tests (about 20 triggers and 40 trigger queues walked at every step) and
the 44 triggers of forced signals were not changed. `--x-assign fast` was
not tried again on this build, and `--threads` is measured in the next
section.

The full-length run of 778c03e (`make full-length`, started beside other
work at a load between 1 and 55) printed, against the run before these
changes:

| Stamp | Before | 778c03e |
|---|---|---|
| side 1 mask line 512 at 74.1 ms | 1,705 s | 514 s |
| side 1 mask line 1024 at 138.3 ms | 2,946 s | 995 s |
| side 0 mask line 1024 at 196.6 ms | 3,939 s | 1,438 s |
| side 0 mask line 3072 at 462.7 ms | | 3,246 s |

From 74.1 to 462.7 ms it ran at 7.0 s for each simulated millisecond, which
puts the whole run of about 1,850 ms at about 3.6 hours. It had not ended
when this record was written, so the page figures of this run and its end
are not measured.

## Threads on the build without zero-delay scheduling

`TOP_THREADS=N` in tb/top/run.sh builds the Verilator model with
`--threads N` in a folder of its own (`verilator-nozero-threads2` for two
threads without zero-delay scheduling, with `-pgo` after it for a profiled
build). Only 2 up to the machine's core count is accepted, and any other
value stops the script before the pages and builds:

    run.sh: cannot read TOP_THREADS=1 (2 to 15 threads)

`make top-test` checks that message. Verilator 5.046 took `--threads 2`
together with `--timing` and `--no-sched-zero-delay` without a warning, and
the build took 242 s against 246 s for the single-threaded one. The binary
is run as before, because the main program that `--binary` writes sets up
the thread pool itself.

Both simulators ran the test `speed` with `+dump_packets`, started together
on the sources of efb62b4 without the profile (`TOP_BUILD=build/base
TOP_ZERO_DELAY=0 bash tb/top/run.sh speed +dump_packets` and the same with
`TOP_BUILD=build/thr2 TOP_THREADS=2`). The load average (1 minute) was 3.2
at the start, 4.3 a minute in and 4.1 at the end, with a release
simulation and a place and route of other work running beside the pair:

| Build | Wall time | CPU time | Outcome |
|---|---|---|---|
| `--no-sched-zero-delay` | 184 s | 183.5 s | pass, 72,166 front and 72,238 back words received |
| the same with `--threads 2` | 504 s | 1,006.4 s | pass, received words identical to the first build's byte for byte on both sides |

    - Verilator: $finish at 13ms; walltime 183.584 s; speed 70.565 us/s
    - Verilator: cpu 183.531 s on 1 threads; allocated 76 MB
    - Verilator: $finish at 13ms; walltime 503.268 s; speed 12.869 us/s
    - Verilator: cpu 1006.362 s on 2 threads; allocated 211 MB

Two threads ran 2.7 times slower and used twice the CPU time of their wall
time. Only the NBA region is split. The generated `eval_nba` hands 10 of
its 19 tasks to the worker thread, runs the other 9 and waits for the
worker. Ten waits for a task of the other thread lie between them, each a
hand-off from one core to the other. The trigger evaluation stays on one
thread. With about 2.4 million calls of `eval_nba` a simulated millisecond,
each with little logic to do, the hand-offs cost far more than the halves
save. Between calls the worker spins for up to 50,000 pauses before it
sleeps, which is where the second core's CPU time goes. That cause is read
from the generated code, Verilator's thread pool and the CPU time, not from
a profile. It agrees with the earlier pair
on the `--timing` build (193.0 s against 277.6 s).

Because two threads lost, four threads and a profiled pair with threads
were not run, and the full-length target stays single-threaded. The
profiled build with two threads (`TOP_THREADS=2 TOP_PGO=1`, counters
updated atomically) was built once to try that path, in 1,075 s, most of it
the 5 ms profile run on two threads, and was not timed on a test. Not
measured either: a threaded build on an idle machine, and the NUMA
assignment that Verilator gives a model of three or more threads.

The first attempt to build both simulators at once broke the reference
model's build, because run.sh took the model's lock in the `TOP_BUILD`
folder while every folder builds the one model in build/model:

    gmake[2]: *** No rule to make target 'tests/libguiro_model_reference.a', needed by 'tests/test_luminance'.  Stop.

The lock is now in build/ as well (efb62b4).

## Worst-case page-end drain

The review case R6 asks for the last mask line of a page whose lines the
band holds to the page end, while the next page writes at the full line rate
with the most content. Our first drain_worst used two pages of the one-pixel
checkerboard with the descreen filter off (2,560 runs a line, one component
that holds every line). It never reached the drain, because its first page
ended with error 4 at the page end:

    tb_top: FAIL at 132955205 ns: side 0: error 4 on page 0 after 1024 lines

A 200-line version (the band error register read at the end) showed the same
error 25 us after the last line, with bit 1 of the band error register set:

    tb_top: FAIL at 26165095 ns: side 0: error 4 on page 0 after 200 lines
    tb_top: FAIL at 26789740 ns: front band error register 00000002, expected bit 1 (late ticket) 0 and bit 2 (pool held) 0

At the page end the window engine sends its two delayed lines at one pixel a
cycle, while the component engine needs about three cycles a run, and with
2,560 runs a line its 1,024-entry run FIFO overflows. Bit 1 is the bit that
the overflow sets. We did not trace the engine's signals, so the cause is
inferred. checker_end (40 lines) keeps it in the CI list as a miss, and the
README lists it.

drain_worst now holds 1,024 lines of the mixed page (the full-height rule
from its first line, the descreen filter off, about 294 runs and 0.4 records
a line, 4,311 words a line in the band) and follows it with the checkerboard
page, which writes 5,441 words a line and is allowed its error 4 at its own
end. Commit 2be59af, `TOP_BUILD=build/drain TOP_STAMPS=1 bash tb/top/run.sh
drain_worst`, 3,492 s of wall time:

    tb_top: side 0 page 0: 1024 mask lines at 12421 lines/s, 4.61 MB at 21.40 MB/s
    tb_top: side 0 page 0: last mask line 82.646 ms after the last scanned line, the SDRAM moving 7855656 words in 11026719 cycles (71.2%) meanwhile
    tb_top: side 0 page 1 ends with error 4 after 1024 lines (0 mask lines here)
    tb_top: PASS pages at 266937143 ns

| Figure | Budget before | Budget now | Measured |
|---|---|---|---|
| Drain of the held page, drain_worst | | 83.4 ms | 82.6 ms |
| SDRAM cycles moving words during the drain | 70% assumed | 71.2%, from this run | 71.2% |
| Text page, last mask line after the last scanned line | 77 ms | 74 ms | |
| Worst case, last mask line after the last scanned line | 122 ms | about 135 ms | not simulated |

The drain ran at 12,421 lines a second, 80.5 us a line, against the 64 us
that the layer builder needs for these lines, so the SDRAM set the pace. The
specification's budget now uses the measured share. The first mask line
reached the host 0.28 ms after the last scanned line.

The back side was idle in that run, so the link carried one side's drain.
At commit 7326ada the back side runs the same pages, and both drains share
the link (3,551 s of wall time):

    tb_top: side 1 page 0: last mask line 82.680 ms after the last scanned line, the SDRAM moving 7861531 words in 11031491 cycles (71.3%) meanwhile
    tb_top: side 0 page 0: last mask line 82.668 ms after the last scanned line, the SDRAM moving 7857130 words in 11029751 cycles (71.2%) meanwhile
    tb_top: PASS pages at 266937143 ns

The shared link added 0.02 ms to the front side's drain. Not covered: no page
had 32 kept components a line.

## Page-end drain with 32 records a line

drain_worst had about 0.4 records a line, so the record fetch times of the
drain budget were estimates. We looked for a page with 2,560 runs and 32 kept
components a line and found none that is legal. No component can end on a
line of 2,560 one-pixel runs, the hold keeps two such lines, and a kept
component that outlives the hold takes one of the page's 4,096 tickets. The
page l1_combs (recipe comb_lanes) gets 32 records a line with the most runs
we could fit: a one-pixel checkerboard over the left 767 columns holds every
line in the band, and 128 lanes of three-line combs end 32 a line. The
model, with the descreen filter off, gives 1,503 or 1,504 runs a line
(1,120 kept, 383 or 384 with the checkerboard's ticket), 32 decisions a
line, 32,672 records, one ticket, 832 slots at the peak and no early or
overflow case.

The test record_drain holds its 1,024 lines on both sides and follows them
with 1,024 lines of the checkerboard. Its 48-line version passed first, and
the same with one record more than the page has failed as it should. The
run used the simulator built without zero-delay scheduling, from a3c51f8
(`TOP_BUILD=build/drain TOP_ZERO_DELAY=0 TOP_TIMEOUT=10800 TOP_STAMPS=1 bash
tb/top/run.sh record_drain`), 6,001 s of wall time beside the release run's
simulations:

    tb_top: side 0 page 0: 1024 mask lines at 9005 lines/s, 5.77 MB at 23.37 MB/s
    tb_top: side 0 page 0: last mask line 114.195 ms after the last scanned line, the SDRAM moving 10091534 words in 15229753 cycles (66.3%) meanwhile
    tb_top: side 0 page 0: the band reader fetched 32672 records on 1024 lines in 3018616 core cycles meanwhile, 92.4 a record (23.0 in bottom reads, 66.4 in record reads)
    tb_top: side 1 page 0: last mask line 114.265 ms after the last scanned line, the SDRAM moving 10099506 words in 15239166 cycles (66.3%) meanwhile
    tb_top: side 0 page 1: last mask line 91.970 ms after the last scanned line, the SDRAM moving 5584134 words in 12266538 cycles (45.5%) meanwhile
    tb_top: front 2 pages, 0 errored; back 2 pages, 0 errored
    tb_top: PASS pages at 358282052 ns

Both pages came out whole on both sides, every packet equal to the model's.
The record fetches, not the SDRAM, set the pace. The layer builder takes a
line's records only after the line's pixels, and the reader fetches them one
at a time, two dependent reads each, so 32 records add 2,948 core cycles to
a line of about 7,046. The 48-line version, rerun with a count of the cycles
in which the layer builder held a record word back (be0fa70),
gave 38.9 of the 66.3 cycles of a record read on the front side. The
SDRAM moved only 66.3% of its cycles, against 71.2% in drain_worst.

| Figure | Budget before | Budget now | Measured |
|---|---|---|---|
| Record fetch, core cycles a record | about 50 (two reads of about 20, estimated) | 92.4, from this run | 92.4 |
| Drain of l1_combs, last mask line after the last scanned line | | 113.1 ms | 114.2 and 114.3 ms |
| Worst case (2,560 runs, 32 records), last mask line | about 135 ms, set by the SDRAM | about 128 ms, set by the reader | not a legal page |
| Worst case, SDRAM cycles moving words | 71.2% assumed | 68.3% needed | 66.3% with records, 71.2% without |

The worst case now rests on the reader's pace, 5,441 + 2,560 + 32 x 92.4
core cycles a line with this run's 0.9% added, and on the SDRAM moving
68.3% of its cycles with 64 short reads a line, which no run has shown. The
second page, 994 fully ticketed checkerboard lines with no page after them,
drained in 92.0 ms, which the ticketed drain estimate does not cover because
no page wrote meanwhile. Not run: a drain with records on a stalled link.

## Full-length run

`make full-length` runs two full 6,600-line pages a side: t8_mixed (the
full-height rule) and t1_report on the front, t9_listing and t4_brochure on
the back, five line periods apart, which is 70.1 pages a minute. Every packet
is checked against the model and against the layer builders' output, and
each page's latency must stay under 150 ms. The run was started by hand with
the same settings (`TOP_BUILD=build/full TOP_STAMPS=1 bash tb/top/run.sh
full_length`, simulator built from the sources of commit ca1eb90, which
2be59af does not change) and was still running when this record was
written. Its progress lines give the rate above:

    1080 s: tb_top: side 1 mask line 512 at 74.184 ms
    4545 s: tb_top: side 0 mask line 2048 at 338.041 ms

The back side's first page (t9_listing) came out whole, every packet equal
to the model's, at the sensor's line rate:

    11463 s: tb_top: side 1 page 0: 6600 mask lines at 7735 lines/s, 29.68 MB at 34.70 MB/s
    11463 s: tb_top: side 1 page 0: last mask line 0.990 ms after the last scanned line, the SDRAM moving 78625 words in 136059 cycles (57.8%) meanwhile
    11548 s: tb_top: side 1 page 0 complete, 6600 lines, 11825 packets checked

The front side's first page (t8_mixed, whose rule holds up to 1,024 lines at
its end) followed:

    11875 s: tb_top: side 0 page 0: 6600 mask lines at 8720 lines/s, 29.73 MB at 33.40 MB/s
    11875 s: tb_top: side 0 page 0: last mask line 34.659 ms after the last scanned line, the SDRAM moving 3444831 words in 4624993 cycles (74.5%) meanwhile

Both first pages thus kept up with the sensor and met 150 ms with room to
spare. The second pages had not ended when this record was written. At this rate the run ends about 6.7 hours after its
start. The log is build/full/full_length/sim.log.

The run of commit 6ecc91f (`make full-length`, simulator built without zero
delay scheduling, log in build/full/full_length/sim.log) was started on the
same machine under a load average near 16. It had not printed its first
progress line when this record was written, so its rate is not measured.
The side-by-side pairs above (1.7 to 2.2 times faster) put the whole run at
about 3 to 4 hours.

## Full-length run in the second release 2.0 run

`make full-length` ran inside `make release` from a clean clone of 2ed10d1
(runs/release-2.0-second), with the three changes above and the profiled
build. It finished for the first time: both pages of both sides came out
whole, every packet equal to the model's and to the layer builders' output,
in 14,417 s with the build (369 s) and 13,986 s of simulation for 1,712.6
simulated ms. That is 17 s over the target of 4 hours. The stamps of the
first pages match the run of 778c03e (mask line 1024 of side 1 at 958 s
against 995 s), and the second pages ran slower:

| Span, simulated | Wall time | s a simulated ms | Load (1 min) |
|---|---|---|---|
| 74.1 to 462.8 ms | 513 to 3,253 s | 7.0 | 4 to 28 |
| 598.7 to 798.1 ms | 4,370 to 6,267 s | 9.5 | up to 57 |
| 939.2 to 1,064.3 ms | 7,609 to 8,657 s | 8.4 | about 5 |
| 1,194.8 to 1,590.6 ms | 9,712 to 13,067 s | 8.5 | 1 to 4 |

The late spans ran at a load of 1 to 5, so content rather than load slowed
them. Which part of the design or testbench costs more on the second pages
was not profiled.

# Release 2.0 run

`make release` (tools/release.sh) from a clean clone of commit 4907cd3, with
the Python packages of tools/requirements.txt in a fresh environment, started
at 00:57 and sharing the machine with other work, at a load of 20 to 57 on 15
cores for most of the run. The summary below is build/release/summary.md of
that checkout, with the cause of each failure read from its log.

| Item | Result | Minutes | Cause |
|---|---|---|---|
| synth | pass: 42,717 LUT4, 5,324 CCU2C, 188 DP16KD, 82 MULT18X18D, 40,440 flip-flops | 12 | |
| pnr7 | FAILED: core_clk misses on every seed, everything else met | 98 | see below |
| pnr8 | seeds 2 to 4 meet every clock and the hold check (core_clk 97.2, 102.4 and 98.7 MHz, hold 0.027 to 0.042 ns), crossings within bounds; seed 1 was still routing (overuse 36 after 435,000 iterations) when the session ended, so pnr8 has no summary | | read with tools/pnr_report.py on the routed seeds |
| synth-golden, pnr-golden7, pnr-golden8 | pass: every clock and the hold check on four of four seeds at each grade | 1, 10, 10 | |
| flash | not run when this record was written: it waits for every seed | | |
| netlist-smoke | FAILED: the netlist model did not build | 1 | the multiplier model lacked parameters that a hand-made MULT18X18D lists; fixed in 7ac9eed |
| model | pass: both Murphi models and their planted faults | 16 | |
| quality | FAILED: photo bar missed on heldout4 (0.823% against 0.5%), as in release 1.0 | 1 | known issue 34 |
| top-long | FAILED: 10 of 15 as listed; tall_rule, drain_worst, ticket_drain, list_limit and list_below timed out at 10,800 s | 278 | the load |
| full-length | first page of each side whole, second pages not reached | | see below |
| test | FAILED: 18 of 20 stages | 104 | xcheck did not elaborate under Icarus (a port expression chose the luminance weights by index, fixed in 1e10389); the planted-bug stage's link_reset baseline timed out at 1,800 s under the load |
| coverage | FAILED: the report stopped on rtl/component_cross_queue.sv and rtl/product_register.sv, which its unit table lacked; the head's report reads the run's merged data as 95.4% of rtl/ lines | 112 | unit table fixed after the run |

## Grade 7, second attempt

The release netlist holds the first fix of the grade 7 run record
(runs/pnr-grade7-first): every multiplier of the color unit and the window
engine keeps its product register inside the DSP block (rtl/product_register.sv),
so no multiplier sits between two long routes in one cycle. MHz after routing:

| Clock | Target | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 88.0 FAIL | 85.8 FAIL | 83.1 FAIL | 87.5 FAIL |
| core_clk, first run (56592d6) | 90.0 | 85.4 | 83.8 | 86.3 | 83.4 |
| loop_clk | 78.75 | 94.6 | 85.7 | 92.7 | 94.7 |
| sdram_clk | 133.33 | 135.6 | 137.3 | 141.1 | 138.3 |
| ft_clk | 100.0 | 125.9 | 121.3 | 124.4 | 122.5 |
| front_sclk, back_sclk | 40.0 | 137.1, 105.4 | 118.0, 99.4 | 97.0, 135.9 | 128.4, 111.4 |
| ref_clk | 25.0 | 98.7 | 97.4 | 95.4 | 94.4 |
| worst hold slack (ns) | 0 | 0.015 | 0.015 | 0.015 | 0.015 |

Every crossing endpoint is within its bound on all four seeds, the endpoints
that several clocks reach included (traced back to their launch clocks), and
the bus enables route within their bounds. The hold check passes on every
seed. core_clk alone misses, by 2 to 8%, and each seed now ends in a
different place, each path about 80% routing:

```
seed 1: s3_odd (48,89) -> layer builder's divide-by-six MULT18X18D (49,34) 3.81 ns,
        3.50 ns in the multiplier, product -> carry chain (49,34) 3.60 ns; 11.36 ns
seed 2: window sequencer column -> column_next, six LUTs, then 5.24 ns of routing
        to a color line buffer block RAM address (ADB8); 11.66 ns, 9.56 ns routing
seed 3: back side register bus: vote_hit decode (65,75) -> 3.32 ns -> (64,19)
        -> 1.80 ns -> (78,23) -> 2.18 ns -> read mux (104,28) -> vote response; 12.03 ns
seed 4: window engine radius (34,87) -> edge tap select, five LUTs across
        (75,87) -> 2.71 ns -> (27,90) -> running sum step carry chain; 11.43 ns
```

The multiplier fix removed the first run's limit, but the layer builder's
divide-by-six multiplier had been left unregistered and limits seed 1 the
same way. The other three are wide selects whose inputs and outputs the
placer spreads over 40 to 50 columns. The third attempt (runs/pnr-grade7-third)
registers the layer builder's products in their DSP blocks, gives the
voting and status register blocks a registered copy of the bus, and picks
the window's edge taps a cycle ahead as the columns shift in.

## Full-length run

`make full-length` at a raised priority, the simulator built without
zero-delay scheduling, on the grade 7 clocks (loop_clk 78.75 MHz):

```
16577 s: tb_top: side 1 page 0: 6600 mask lines at 7733 lines/s, 29.68 MB at 34.69 MB/s
16577 s: tb_top: side 1 page 0: last mask line 1.184 ms after the last scanned line, the SDRAM moving 84771 words in 161925 cycles (52.4%) meanwhile
16680 s: tb_top: side 1 page 0 complete, 6600 lines, 11825 packets checked
17147 s: tb_top: side 0 page 0: 6600 mask lines at 8725 lines/s, 29.73 MB at 33.41 MB/s
17147 s: tb_top: side 0 page 0: last mask line 34.308 ms after the last scanned line, the SDRAM moving 3409352 words in 4578236 cycles (74.5%) meanwhile
```

The front page's rule holds up to 1,024 lines in the band at its end, so its
last lines drain faster than the line rate once the scan has stopped. The
simulation took 17.7 to 22.9 s of wall time a simulated millisecond at a load
of 20 to 57, so the two pages a side would take about 9 hours, and the run
was stopped with the session.

# Five pages behind a long page (design review W1)

five_pages scans a 400-line page of t8_mixed beside its full-height rule,
then four 24-line pages of t1_report, four line periods apart, with no bridge
stall. The first page stays in the band until its end and drains for about
200 line periods, so the fifth page (sequence 4) starts while page entry 0
still holds it. On the RTL of ddb6138 the band refused that page but told no
other unit. The engine started it and cleared the done flag of verdict table
0, so the first page's later lookups went through a union table that newer
pages had taken, and the run stopped at the first wrong word:

    tb_top: FAIL at 65731210 ns: side 0 packet 405 (header 2006a0a0) word 80: 00000000, model 000007f8

## Fix

We took the band model's rule for a full page list: the refused page ends at
its start with error 4 and 0 lines, in its place in the page order, and no
unit touches another page's tables (specification, Band buffer, Page list).
We did not build the other choice, holding the page back until an entry
frees. In five_pages the engine would have had to wait over 100 line periods
with the fifth page's runs, against a run FIFO of 1,024 entries.

- The band's color writer sets a flag for the page's sequence number modulo
  8 and counts the refusal as a host-stall error (band register 15).
- The engine reads the flag when the page start leaves its run FIFO. It then
  takes the page's entries out without a page start, so the ticket pools
  neither clear the done flag of verdict table 0 nor walk it, and it counts
  the sequence number.
- The plane writer and the engine's band ports ignore the refused page, and
  `read_line` of its parity reads 0 until the next page of that parity.
- The band's reader finds each page by its full 32-bit sequence number. A
  number that the color stream has started and that holds no entry is sent
  as a page start and error 4 with 0 lines, and the reader moves on.

The model's rule counts refused pages on the newest entry. The RTL needs no
count, because the sequence number alone tells the reader which pages were
refused. The 3-bit tags alone could not, once eight page starts pass while
one page drains.

five_pages now expects exactly one error packet, error 4, with 0 lines
(`+error_packets=1 +errors=10 +error_lines=0`), and still compares every
other packet with the model and reads band register 2 as 0. five_short
is the same case on a 72-line page and four 4-line pages, for CI.

## Runs

| Run | Commit | Outcome |
|---|---|---|
| `bash tb/top/run.sh five_pages` | ddb6138 | fail at 65.7 ms after 1,145 s, mask line 212 of the first front page (runs/walk-review) |
| `bash tb/top/run.sh five_pages` | 9da53e7 RTL | pass in 1,249 s: front pages 0 to 3 whole (400, 24, 24 and 24 lines), the fifth ends with error 4 after 0 lines, band error register 0 |
| `bash tb/top/run.sh five_short` | 9da53e7 RTL | pass in 201 s: front pages 0 to 3 whole (72, 4, 4 and 4 lines), the fifth ends with error 4 after 0 lines |
| `make unit-engine` | 9da53e7 | 20 of 20 cases equal or ending with their listed error, 14 of 14 broken copies caught |
| `make unit-band` | 9da53e7 and the new broken copy | 14 of 14 cases, loop window runs as listed, 4 of 4 broken copies caught (color_start_uncounted by the new ordering assertion) |
| `TOP_JOBS=2 bash tb/top/ci.sh` | 79a85a4 (RTL of 9da53e7) | 39 of 39 as listed, five_short pass in 241 s, checker_end still a listed miss |
| `bash tb/top/run.sh short_docs` | 79a85a4 | pass in 1,063 s, all four pages of each side whole |
| `bash tb/top/run.sh ticket_hold` | 79a85a4 | pass in 754 s, 3 of 3 front pages and 1 back page whole |

`make synth` of the whole design at 79a85a4 passes with the side check
(42,155 LUT4, 5,241 CCU2C, 184 DP16KD, 82 MULT18, 4 PLL). It was not
packed, placed or routed.

The engine was timed out of context as in runs/ooc: `read_slang` of rtl/
with `--top component_engine`, `synth_ecp5`, then `nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --freq 120 --placer heap
--timing-allow-fail`. Seeds 1 and 2 ran side by side beside the whole-design
synthesis and seed 3 after it. The script stayed in the build folder.

| Engine | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | CCU2C | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| ddb6138 | not placed | not placed | not placed | 8,033 | 1,037 | 8,544 | 46 | 9 |
| 9da53e7 | 124.5 | 125.1 | 124.3 | 7,936 | 1,037 | 8,553 | 46 | 9 |

All three seeds meet 120 MHz. Each ends in the same place, the clock enable
of the sampled voting block, reached from the run FIFO's overflow or head
through `abort_now` and the controller's state, with about 6.5 of 8.0 ns in
routing. No critical path passes through the refused flags. The 97 fewer
LUT4 are within the spread between ABC runs (known issue 9).

From the passing five_pages log:

    tb_top: side 0 page 0 complete, 400 lines, 821 packets checked
    tb_top: side 0 page 3 complete, 24 lines, 1150 packets checked
    tb_top: side 0 page 0 ends with error 4 after 0 lines (0 mask lines here)
    tb_top: front 4 pages, 1 errored; back 1 pages, 0 errored
    tb_top: PASS pages at 82059220 ns

The error header's page field is the sequence number modulo 4, so the fifth
page shows as page 0.

## Not checked

- No unit testbench refuses a page, and neither protocol model has the RTL's
  form of the rule.
- The engine's use of flags reused every eight pages rests on its being
  fewer than eight page starts behind the color stream. No test comes near.
- A refused page that the receiver also ends with an error, and a soft reset
  while a refused page waits for its turn, were not simulated.

# Sixth place and route of the grade 7 design

`flow/pnr.sh` at speed 7 and at speed 8 on seeds 1 to 4, all eight side by
side at a raised priority, from a synthesis of commit 9a3ddb4 (42,893 LUT4,
188 DP16KD, 82 MULT18X18D, 41,731 flip-flops). The load fell from about 20
to 2 during the run.

## What changed since the fourth attempt

The fifth attempt (4c33a9f, summarized below) registered the band's window
beats on entry, wrote the plane and code staging FIFOs a cycle after their
decisions, and registered the color unit's filter and luminance products
again in the fabric. Its grade 7 seeds ended in two new places, and 9a3ddb4
takes both:

| Fifth attempt | Limit | Change in 9a3ddb4 |
|---|---|---|
| seeds 1 and 3 | the receiver's pixel FIFO block RAM output (5.05 ns clock to output) 4 ns from the reader's line counter | the FIFO's output is registered once more in the fabric |
| seed 2 | the band reader's pop decision into the SDRAM read FIFO's block RAM enable, 2.6 ns away | the read FIFO is read through a register slice, so its enable follows a registered ready |

Seed 2 of the fifth attempt also missed sdram_clk (132.0 MHz) on the SDRAM
reset pipe's route to the read FIFO's write-side reset, 7.58 ns against 7.5.
That path was not changed.

## Figures

MHz after routing, from tools/pnr_report.py (summary.md of each run):

| Clock | Target | g7 seed1 | g7 seed2 | g7 seed3 | g7 seed4 | g8 seed1 | g8 seed2 | g8 seed3 | g8 seed4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 90.0 | 97.2 | 87.9 FAIL | 97.8 | 95.9 | 104.1 | 106.1 | 99.1 | 98.9 |
| loop_clk | 78.75 | 89.1 | 94.1 | 91.3 | 95.3 | 108.7 | 110.0 | 113.5 | 106.4 |
| sdram_clk | 133.33 | 147.3 | 145.6 | 138.4 | 136.7 | 158.3 | 156.3 | 169.9 | 158.7 |
| ft_clk | 100.0 | 124.7 | 121.1 | 114.4 | 123.1 | 140.0 | 135.9 | 142.1 | 139.0 |
| ref_clk | 25.0 | 95.4 | 100.1 | 94.8 | 98.8 | 110.7 | 109.3 | 110.5 | 104.3 |
| front_sclk | 40.0 | 121.9 | 119.0 | 108.1 | 115.6 | 143.7 | 134.6 | 102.5 | 121.8 |
| back_sclk | 40.0 | 106.8 | 131.3 | 134.5 | 115.1 | 135.8 | 131.7 | 133.9 | 129.6 |
| worst hold slack (ns) | 0 | 0.015 | 0.015 | 0.015 | 0.015 | 0.042 | 0.042 | 0.027 | 0.042 |

```
Seeds meeting every clock and hold: seed1, seed3, seed4      (grade 7)
Crossings of the committed seed: within their bounds
pnr: met on the committed seed and another
pad_enables: 4 of 4 routed designs pass                      (bridge 0.83 to 2.88 ns, bound 9.37)

Seeds meeting every clock and hold: seed1, seed2, seed3, seed4   (grade 8)
Crossings of the committed seed: within their bounds
pnr: met on the committed seed and another
pad_enables: 4 of 4 routed designs pass
```

The grade 7 release rule is met: the committed seed 1 and seeds 3 and 4 meet
every clock and the hold check, every crossing endpoint of the committed seed
is within its bound, and the pad enables of all four seeds pass. The same
netlist meets the rule at grade 8 on all four seeds. The committed seed's
bitstream packed. placement-seed1.png is grade 7 seed 1, drawn by
tools/placement_png.py.

The fifth attempt, for the record: grade 7 core_clk 86.7, 88.6, 87.6 and
92.2 MHz (seed 4 met every clock and hold), grade 8 all four seeds met every
clock and hold with core_clk 107.0, 108.5, 100.5 and 114.5 MHz.

## What limits core_clk now

Seeds 1 and 3 end in the band's color writer at the page start, from the
color sequence number through the page table's entry lookup (10.29 and
10.22 ns, about 82% routing). Seed 4 ends in the color chunk FIFO's head
on its way to the arbiter (10.43 ns). Seed 2 misses at 11.37 ns on the same
page start path as seeds 1 and 3.

## Not run

The golden image, which these commits do not change (release 2.0 run: four
of four seeds at both grades). The next commit (the color unit's product
copies written element by element, because Icarus did not elaborate the
whole-array assignments) changes no logic and was not routed again.

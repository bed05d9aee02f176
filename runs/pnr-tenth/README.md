# Tenth place and route

`make pnr` on a clone of branch commit 99c1a67, whose RTL is that of main at d5e4c56 (the full page list rule, design review W1, on top of ddb6138). The committed seed misses core_clk and seed 3 misses sdram_clk. The limiting paths were not read before this record was written.

```
| Clock | Target | seed1 | seed2 | seed3 | seed4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 88.9 FAIL | 95.9 PASS | 96.0 PASS | 91.6 PASS |
| sdram_clk | 133.33 | 146.3 PASS | 134.6 PASS | 131.9 FAIL | 163.7 PASS |
| sdram_clk_shift | 133.33 | no paths | no paths | no paths | no paths |
| ft_clk | 100.0 | 127.3 PASS | 132.5 PASS | 132.9 PASS | 133.0 PASS |
| ref_clk | 25.0 | 122.5 PASS | 118.6 PASS | 113.4 PASS | 112.5 PASS |
| front_sclk | 40.0 | 148.5 PASS | 149.6 PASS | 150.2 PASS | 145.6 PASS |
| back_sclk | 40.0 | 151.8 PASS | 148.3 PASS | 111.1 PASS | 148.3 PASS |
| hold violations | 0 | none printed | none printed | none printed | none printed |
| worst hold slack (ns), tools/pnr_hold.py | 0 | 0.027 | 0.042 | 0.042 | 0.042 |
| routed, exit 0 | yes | yes, 1 | yes, 0 | yes, 1 | yes, 0 |
Seeds meeting every clock and hold: seed2, seed4
Crossings of the committed seed: within their bounds
pnr: NOT met
```

Before the rule, at ddb6138 (runs/pnr-ninth), every seed met every clock and the hold check.

## Limiting path, read later

A repeat of this run on the same RTL gave seed 1 the same 88.9 MHz. Its
core_clk path is the front side's soft reset request, the OR of nine
register bits, which crosses into the host link's side writer and runs
through six more LUTs to the side queue's write data (11.25 ns, 9.10 ns of it
routing). The fix that followed (runs/pnr-eleventh) registered the band's
read line instead, on a guess made before this path was read.

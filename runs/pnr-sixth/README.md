# Sixth place and route: the register bus registered at each side

Commit b7426e6, which adds to the fifth run's design (in its default
synthesis, each side's hierarchy kept and nothing else) a register on the
bus request where it enters each side and on the side's answer before it
leaves, with the link gathering answers for three cycles. Synthesis gave
40,302 LUT4, 4,927 CCU2C, 180 DP16KD, 82 MULT18X18D and 39,302 flip-flops.
`PLACER=heap flow/pnr.sh`, seeds 1 to 4 side by side, 43 to 50 minutes a
seed.
The picture shows seed 3 (front side blue, its component engine dark blue,
back side red, host link green).

![placement](placement.png)

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fifth run, best |
|---|---|---|---|---|---|---|
| core_clk | 90 | 82.9 | 92.9 | 95.3 | 93.7 | 87.7 |
| sdram_clk | 133.33 | 161.3 | 162.6 | 157.4 | 142.4 | 162.0 |
| ft_clk | 100 | 132.1 | 134.0 | 129.2 | 122.4 | 124.6 |
| front_sclk | 40 | 105.7 | 153.9 | 146.5 | 150.6 | 153.4 |
| back_sclk | 40 | 149.7 | 153.1 | 161.4 | 150.5 | 148.1 |
| ref_clk | 25 | 122.4 | 127.0 | 120.0 | 113.9 | 117.1 |

Seeds 2, 3 and 4 meet every clock at grade 8, with 3.2, 5.9 and 4.1% to
spare on core_clk. Seed 1, the first seed of `flow/pnr.sh` and so its
committed seed, misses core_clk at 82.9 MHz. nextpnr printed no hold
violation on any seed, and every clock crossing of every seed is within its
bound of the crossing table. `tools/pnr_report.py` says "NOT met" because
the committed seed fails.

## What limits seed 1

The front layer builder's intake again: from the skid register through the
ticket test, the code-taken decision and the intake job data into the band
buffer's output skid and back into the layer builder's skid enable. It has
only six LUT levels, but the front layer builder is spread from the top of
the die (its skid, beside the band buffer) to the middle, and 10 ns of the
12 ns are routing:

```
clk-to-q  0.40  0.40 Source g_sides.front.layer.skid[0]_TRELLIS_FF_Q_26.Q
routing   2.56  2.95 Net ... (56,17) -> (56,62)
...
routing   2.76 12.06 Net g_sides.front.band.out_skid.pop_..._LUT4_C_Z (54,16) -> (54,64)
setup     0.00 12.06 Source g_sides.front.layer.skid[2]_TRELLIS_FF_Q_36.CE
```

The band buffer's output skid and the layer builder's intake skid pass a
ready combinationally between them. A registered handshake there, and a
register slice on the page-done handshake between each engine and its band
buffer (runs/pnr-fifth), are the next changes.

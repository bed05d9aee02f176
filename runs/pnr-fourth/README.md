# Fourth place and route of the whole design, grade 8

Commit 38fb8bd. Against the third run it has the layer builder's intake
logic cut to six LUT levels or fewer on all but one endpoint, the band
buffer's core_clk logic cut to about six levels (137 to 140 MHz alone), and
the SDRAM DQ and bridge bus enables raised a cycle before the first word.
Synthesis gave 40,227 LUT4, 4,901 CCU2C, 180 DP16KD, 82 MULT18X18D and
39,071 flip-flops, with no net of one side's pipeline reaching the other's.
`PLACER=heap flow/pnr.sh`, seeds 1 to 4 side by side, about 45 minutes a
seed on a loaded machine.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Third run, best |
|---|---|---|---|---|---|---|
| core_clk | 90 | 79.9 | 79.6 | 79.8 | 86.2 | 82.8 |
| sdram_clk | 133.33 | 152.3 | 166.4 | 159.9 | 158.4 | 166.9 |
| ft_clk | 100 | 133.9 | 102.4 | 110.2 | 113.2 | 106.5 |
| front_sclk | 40 | 134.3 | 140.1 | 143.1 | 140.6 | 162.6 |
| back_sclk | 40 | 148.6 | 112.8 | 126.7 | 129.2 | 153.5 |
| ref_clk | 25 | 112.7 | 117.5 | 129.1 | 110.0 | 131.0 |

Every clock but core_clk passes on every seed. nextpnr printed no hold
violation, and every clock crossing of seed 1 is within its bound.

## Cause

The layer builder no longer appears. On all four seeds the worst core_clk
path is the register bus: the request leaves `reg_bus` beside the host link
at the lower left, crosses the die to the back side's register decoders in
one net, and runs through eight LUT levels of decode and answer mux into the
side's answer register (seed 4):

```
clk-to-q  0.40  0.40 Source bus.req_TRELLIS_FF_Q_9.Q
routing   5.40  5.80 Net req[32] (27,72) -> (95,20)
logic     0.18  5.98 Source g_sides.back.color_regs.control_LUT4_A_D_LUT4_Z_1_C_LUT4_Z.F
...
setup     0.00 11.60 Source g_sides.back.rsp_LUT4_Z_13_D_LUT4_Z_D_TRELLIS_FF_Q.DI
```

## Fix

Commit b7426e6 registers the request where it enters each side and the
side's ORed answer before it leaves, and `reg_bus` gathers the answers for
three cycles instead of taking them in the one cycle after the request. The
register, custom, reset and page tests pass with it. The next run takes it.

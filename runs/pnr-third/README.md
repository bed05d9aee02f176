# Third place and route of the whole design, grade 8

Commit 45613aa. Against the second run it keeps each side's hierarchy in
synthesis (so the two SDRAM controllers no longer share registers), and it
has the band and SDRAM controller with shorter decision paths and their own
reset releases, the component engine, window engine and color unit that meet
120 MHz alone on four of four seeds (runs/ooc), the bridge strobe and link
reset fixes, and the SDRAM controller's A10 fix. Synthesis gave 39,641 LUT4,
4,850 CCU2C, 180 DP16KD, 82 MULT18X18D and 38,564 flip-flops, and
`tools/side_check.py` found no net from one side's pipeline to the other's.
It was placed and routed with `PLACER=heap flow/pnr.sh` on seeds 1 to 4 side
by side, about 42 to 48 minutes a seed. The picture shows seed 3 (front side
blue, its component engine dark blue, back side red, host link green).

![placement](placement.png)

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Second run, best |
|---|---|---|---|---|---|---|
| core_clk | 90 | 76.8 | 78.7 | 82.8 | 75.3 | 83.8 |
| sdram_clk | 133.33 | 147.5 | 149.5 | 166.9 | 160.0 | 135.3 |
| ft_clk | 100 | 103.7 | 100.3 | 106.5 | 96.1 | 128.0 |
| front_sclk | 40 | 140.3 | 157.7 | 157.9 | 162.6 | 140.2 |
| back_sclk | 40 | 129.4 | 153.5 | 121.8 | 105.1 | 148.7 |
| ref_clk | 25 | 110.2 | 116.2 | 131.0 | 115.1 | 120.4 |

sdram_clk now passes on every seed, with 11 to 25% to spare. core_clk fails
on every seed, and ft_clk fails on seed 4. nextpnr printed no hold
violation. Every clock crossing is within its bound of the crossing table on
every seed (`tools/pnr_crossings.py`); the largest against its bound is
core_clk to back_sclk, 7.98 ns of 25.

## Causes

core_clk is limited by the front layer builder on seeds 1 and 2, in the
same cone as before: from the intake skid through the plane RAM address,
the keep FIFO and the issue decision into the job register's enable, nine
to ten LUT levels with 2 to 3 ns nets, because the front layer builder is
stretched between its band buffer at the top of the die and the host link
at the bottom left.

```
clk-to-q  0.40  0.40 Source g_sides.front.layer.skid[0]_TRELLIS_FF_Q_19.Q
routing   2.42  2.82 Net g_sides.front.layer.head_tag[3] (59,32) -> (58,69)
...
routing   1.27 12.02 Net ...plane_ram.0.0_ADA13_..._LUT4_C_D[3] (57,71) -> (47,75)
setup     0.00 12.70 Source g_sides.front.layer.job_in_..._TRELLIS_FF_Q.CE
```

The ft_clk path of seed 4 runs seven LUT levels from the link scheduler's
side pick through the header mux, the port's event logic and the command
block into the enable of a side's skid register, with 5.3 ns of routing.

## Next

The layer builder's cones were cut to six levels or fewer on all but one
endpoint after this run (runs/ooc-band, "Layer builder depth"), and the link
and band buffer are being shortened in the same way. The next run takes
those changes.

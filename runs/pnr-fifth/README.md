# Fifth place and route: the band buffer kept as its own module

The RTL of commit dfd5193 (the fourth run's design with the shortened host
link and the pool-held error bit), synthesized with `KEEP_HIERARCHY="side_pipeline*
band_buffer*"` and the `flow/synth.tcl` that reads that variable, then
`PLACER=heap flow/pnr.sh` on seeds 1 to 4. Other module names were tried in
the same pattern list, but `read_slang` had already flattened every module
but those holding device primitives, so only the two band buffers (which
hold the SDRAM pins) were kept. Synthesis gave 41,282 LUT4, about 1,050 more
than the flattened netlist of the fourth run.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Fourth run, best |
|---|---|---|---|---|---|---|
| core_clk | 90 | 83.2 | 83.3 | 87.7 | 85.2 | 86.2 |
| sdram_clk | 133.33 | 162.0 | 151.4 | 144.9 | 154.8 | 166.4 |
| ft_clk | 100 | 122.8 | 110.8 | 124.6 | 122.0 | 133.9 |
| front_sclk | 40 | 139.5 | 146.7 | 109.1 | 153.4 | 143.1 |
| back_sclk | 40 | 131.5 | 148.1 | 140.1 | 135.9 | 148.6 |
| ref_clk | 25 | 115.6 | 117.1 | 106.9 | 113.1 | 129.1 |

core_clk rose on average (84.9 against 81.4 MHz over the four seeds), but
the design changed in the link as well, so the gain cannot be put down to
the kept hierarchy alone, and the flow keeps its default. ft_clk passed on
every seed with 11 to 25% to spare, against 2 to 34% in the fourth run.

On seed 3, the best, the worst core_clk path no longer is the register bus
but the page-done handshake between the front component engine and its
band buffer, whose ready runs back combinationally into the engine's scan
logic:

```
clk-to-q  0.40  0.40 Source g_sides.front.eng_page_odd_TRELLIS_FF_Q.Q
routing   2.03  2.43 Net g_sides.front.eng_page_odd (41,33) -> (22,14)
...
routing   2.39  7.65 Net g_sides.front.band.done_capture (22,15) -> (42,41)
...
setup     0.00 11.41 Source g_sides.front.engine.scan.final_line_..._TRELLIS_FF_Q
```

A register slice on that handshake is the next change. The register bus,
which still limits the other seeds here, is registered at each side from
commit b7426e6 on.

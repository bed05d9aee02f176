# Eleventh place and route

`flow/pnr.sh` on seeds 1 to 4 at grade 8, from a synthesis of commit eafa9c5
in its own worktree. Against d5e4c56 (runs/pnr-tenth) it changes one thing:
the band registers the read line that it gives the engine, so the ticket
pools' late-return compare starts at a flop. Synthesis gives 42,571 LUT4 and
40,882 flip-flops. A clean-clone CI run and a repeat of the tenth run shared
the machine.

## Whole design

```
| Clock | Target | seed1 | seed2 | seed3 | seed4 |
| core_clk | 90.0 | 99.1 PASS | 95.1 PASS | 92.4 PASS | 94.2 PASS |
| sdram_clk | 133.33 | 159.4 PASS | 164.4 PASS | 160.2 PASS | 164.7 PASS |
| ft_clk | 100.0 | 137.5 PASS | 130.9 PASS | 142.0 PASS | 130.3 PASS |
| ref_clk | 25.0 | 122.1 PASS | 116.0 PASS | 107.2 PASS | 112.3 PASS |
| front_sclk | 40.0 | 152.5 PASS | 141.3 PASS | 139.1 PASS | 147.2 PASS |
| back_sclk | 40.0 | 107.5 PASS | 147.1 PASS | 129.7 PASS | 143.6 PASS |
| worst hold slack (ns), tools/pnr_hold.py | 0 | 0.027 | 0.042 | 0.027 | 0.042 |
| routed, exit 0 | yes, 0 | yes, 0 | yes, 0 | yes, 0 |
Seeds meeting every clock and hold: seed1, seed2, seed3, seed4
Crossings of the committed seed: within their bounds
pnr: met on the committed seed and another
```

Every crossing of every seed is within its bound, the largest being the back
pixel FIFO's reset synchronizer at 7.48 ns against 11.11 on seed 4.

## What limited the tenth run

The register was written before the tenth run's paths were read, on the
guess that the refused-page mux in front of the read line had lengthened the
late-return compare. Reading the tenth run afterwards (a repeat of it on the
same RTL reproduced 88.9 MHz on seed 1) showed a different path: the front
side's soft reset request, the OR of nine register bits, crosses about 17
rows into the host link's side writer and runs through six more LUTs to the
write data of the side's packet queue, 9.10 ns of routing in 11.25 ns.

```
Info:    routing  1.17  4.55 Net soft_request[0] (38,64) -> (38,81)
Info:    routing  2.79  11.12 Net link.fifo_push_word[61] (37,88) -> (69,70)
Info:                          Sink link.g_side[0].queue.memory.0.0.DIB11
```

So seed 1 passes here because its placement changed, not because its limit
was removed. The soft reset request path is still unregistered and is listed
in the README's known issues. The golden image's RTL has not changed since
runs/pnr-ninth (the band and engine are not in it), so it was not placed and
routed again.

The committed seed's core_clk limit is now in the front color unit, from a
page configuration register through a multiplier to its product register,
3.46 ns of logic and 6.63 ns of routing.

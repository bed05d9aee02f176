# Component engine with bounded finds, out of context at grade 7

Commit 0b4a2e8 (the engine's RTL of that commit). The engine now moves the
survivor's slot to a root that already has a run on the line and runs a
relink pass after every scan that absorbed a root (component engine
document, Merge loop, Relink pass). The pass reads two new 1,024 x 11
copies of the link table's parents and writes the link table through S2's
port, so we timed the engine alone again at grade 7 with

    UNIT=component_engine SYNTH_OUT=build/eng/component_engine yosys -q \
      -l build/eng/component_engine.log -c flow/unit_synth.tcl
    SEEDS="1 2 3" bash flow/ooc.sh build/eng/component_engine.json build/eng/ooc 7 "clk=105"

with the three seeds side by side on a machine loaded by other jobs (load
average 17 to 27).

## Results

| Seed | Before (runs/ooc-grade7, `--freq 105`) | After |
|---|---|---|
| 1 | 107.1 MHz | 110.9 MHz |
| 2 | 111.8 MHz | 106.4 MHz |
| 3 | 108.5 MHz | 105.7 MHz |

All three seeds pass 105 MHz. nextpnr's summary lines:

    seed 1: clk Max frequency for clock 'clk': 110.89 MHz (PASS at 105.01 MHz)
    seed 2: clk Max frequency for clock 'clk': 106.44 MHz (PASS at 105.01 MHz)
    seed 3: clk Max frequency for clock 'clk': 105.66 MHz (PASS at 105.01 MHz)

On seeds 2 and 3 the worst path runs from `eng_page_odd` across the die to
the reset of the ticket pools' `walk_deep` register (2.27 ns logic, 7.1 to
7.2 ns routing), which the change does not touch. On seed 1 it runs from the
ready queue's held entry into `s1_held` through the last-write bypass
(1.95 ns logic, 7.07 ns routing), the loop's own S1 path. Neither ends in the
relink pass or in the link table's write port that the pass shares.

| Unit (synth_ecp5) | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D | DPR16X4 |
|---|---|---|---|---|---|---|
| runs/unit-baseline | 7,936 | 1,037 | 8,553 | 46 | 9 | 204 |
| this commit | 8,289 | 1,059 | 8,712 | 48 | 9 | 204 |
| growth | 4.4% | 2.1% | 1.9% | 4.3% | 0 | 0 |

The two block RAMs are the parent copies. Growth stays within a tenth in
LUT4, block RAM and multipliers.

## Not run

Grade 8 was not routed, and no seed beyond 3. The whole design was not
placed, and the unit table script (`flow/unit_table.sh`) was not run over
the other units, which this change does not touch.

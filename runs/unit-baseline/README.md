# Unit baseline before the grade 7 changes

Every unit of the specification's unit table was synthesized alone from
commit 278ff0b, the last commit before any grade 7 change, with

    bash flow/unit_table.sh build/units-base /dev/null

which runs `synth_ecp5` on each unit's module with every file of rtl/ read
(flow/unit_synth.tcl). units.csv holds the figures, and `make units`
compares a later commit with them. The specification allows no unit to grow
by more than a tenth in LUT4, block RAM or multipliers, and the check fails
on any such growth.

| Unit | Module | LUT4 | CCU2C | Flip-flops | DP16KD | MULT18X18D | DPR16X4 |
|---|---|---|---|---|---|---|---|
| Sensor receiver and line timing | sensor_rx | 437 | 54 | 331 | 1 | 0 | 0 |
| Color matrix, descreen, luminance, paper mask | color_unit | 1,423 | 259 | 1,873 | 15 | 27 | 0 |
| Window engine | window_engine | 1,467 | 282 | 2,412 | 20 | 2 | 0 |
| Component engine | component_engine | 7,936 | 1,037 | 8,553 | 46 | 9 | 204 |
| Band buffer and SDRAM controller | band_buffer | 5,379 | 529 | 3,169 | 2 | 0 | 140 |
| Layer builder | layer_builder | 2,362 | 179 | 1,683 | 7 | 3 | 108 |
| Host link, command channel, register bus | host_link | 1,924 | 168 | 1,204 | 2 | 0 | 50 |
| Clocks, reset, lost-clock detection, boot | clock_reset | 152 | 59 | 233 | 0 | 0 | 0 |

The register blocks of each side (regs_rx to regs_layer) and the register
bus sit outside these modules and are not in the table. DPR16X4 cells are
distributed RAM, four LUTs' worth each, counted apart from LUT4 as Yosys
reports them. The band's LUT4 count has moved by 5 to 19% between ABC runs
on small netlist changes, so its row is the noisiest against the rule.

#!/bin/bash
# Synthesize every unit of the unit table alone and compare with the baseline: flow/unit_table.sh OUT [BASELINE.csv]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?output folder}
baseline=${2:-runs/unit-baseline/units.csv}
units="sensor_rx color_unit window_engine component_engine band_buffer layer_builder host_link clock_reset"
mkdir -p "$out"

for unit in $units; do
    ( UNIT=$unit SYNTH_OUT=$out/$unit yosys -q -l "$out/$unit.log" -c flow/unit_synth.tcl > /dev/null 2>&1 \
        || echo "unit_table.sh: $unit did not synthesize (log $out/$unit.log)" ) &
done
wait

python3 tools/unit_table.py --baseline "$baseline" --misses runs/unit-baseline/misses.txt --out "$out/units.csv" \
    $(for unit in $units; do echo "$out/$unit.stat"; done)

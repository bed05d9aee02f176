#!/bin/bash
# A unit alone out of context on several seeds side by side:
# flow/ooc.sh NETLIST.json OUT SPEED "CLOCK=MHZ ..." (SEEDS, PLACER as in flow/pnr.sh)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
out=${2:?output folder}
speed=${3:?speed grade}
clocks=${4:?clock targets}
seeds=${SEEDS:-"1 2 3"}
placer=${PLACER:-heap}
mkdir -p "$out"
[[ -f $netlist ]] || { echo "ooc.sh: no netlist $netlist"; exit 1; }

# Each clock net of the unit gets its own target
: > "$out/clocks.py"
for clock in $clocks; do
    echo "ctx.addClock(\"${clock%%=*}\", ${clock##*=})" >> "$out/clocks.py"
done

for seed in $seeds; do
    run=$out/seed$seed
    mkdir -p "$run"
    rm -f "$run/nextpnr.log"
    # A failing seed returns an error after routing; its figures are still in the log
    nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context --placer "$placer" \
        --seed "$seed" --pre-pack "$out/clocks.py" --json "$netlist" --report "$run/report.json" \
        --detailed-timing-report --log "$run/nextpnr.log" > /dev/null 2>&1 &
done
wait

# Figures after routing: the last "Max frequency" line of each clock
for seed in $seeds; do
    log=$out/seed$seed/nextpnr.log
    if ! grep -q "Max frequency for clock" "$log" 2>/dev/null; then
        echo "seed $seed: no timing figures (log $log)"
        continue
    fi
    for clock in $clocks; do
        name=${clock%%=*}
        line=$(grep -E "Max frequency for clock +'$name'" "$log" | tail -1 || true)
        [[ -n $line ]] || { echo "seed $seed: $name not timed"; continue; }
        echo "seed $seed: $name ${line#*: }"
    done
done | tee "$out/summary.txt"
! grep -q "FAIL\|not timed\|no timing" "$out/summary.txt"

#!/bin/bash
# Place and route on four seeds side by side: flow/pnr.sh NETLIST.json OUT [SPEED] (GOLDEN=1 for the golden build)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
out=${2:?output folder}
speed=${3:-8}
seeds=${SEEDS:-"1 2 3 4"}
# The static placer does not finish this design (block RAM overlap stays near 20%)
placer=${PLACER:-heap}
lpf=constr/guiro_mrc.lpf
mkdir -p "$out"

[[ -f $netlist ]] || { echo "pnr.sh: no netlist $netlist"; exit 1; }

# The golden build has no receivers, so the LPF loses their edge and divided
# clocks, as in flow/pack.sh. The report asks for every clock of the LPF but
# those, the SDRAM clocks and loop_clk, which clock no register there.
report_options=()
if [[ ${GOLDEN:-0} == 1 ]]; then
    lpf=$out/guiro_mrc.lpf
    grep -v -E '^FREQUENCY NET "(front|back)_(eclk|sclk)"' constr/guiro_mrc.lpf > "$lpf"
    report_options=(--golden)
fi

# One nextpnr per seed, each on its own core
for seed in $seeds; do
    run=$out/seed$seed
    mkdir -p "$run"
    rm -f "$run/report.json" "$run/routed.json" "$run/clock_latency.json"
    # The status is written whatever nextpnr returns, so set -e must not end the subshell first
    ( status=0
      # FLOORPLAN names a --pre-place script such as flow/floorplan.py
      nextpnr-ecp5 ${FLOORPLAN:+--pre-place "$FLOORPLAN"} --85k --package CABGA554 --speed "$speed" --lpf "$lpf" --json "$netlist" \
          --placer "$placer" --seed "$seed" --report "$run/report.json" --detailed-timing-report \
          --write "$run/routed.json" --textcfg "$run/guiro_mrc.config" --log "$run/nextpnr.log" > /dev/null 2>&1 || status=$?
      echo $status > "$run/status"

      # Clock latency of every clock pin, read back from the routed design for the hold check
      if [[ -f $run/routed.json ]]; then
          CLOCK_LATENCY_OUT="$run/clock_latency.json" CLOCK_LATENCY_SPEED="$speed" nextpnr-ecp5 --85k \
              --package CABGA554 --speed "$speed" --lpf "$lpf" --json "$run/routed.json" \
              --run flow/clock_latency.py > "$run/clock_latency.log" 2>&1 || echo "pnr.sh: seed $seed: no clock latencies"
      fi ) &
done
wait

# nextpnr does not time the routes from the bus enable flops to their pads,
# so each routed design is read back for its SDF and the routes are checked
# against the bounds of the I/O budget
sdf_files=()
for seed in $seeds; do
    run=$out/seed$seed
    rm -f "$run/routed.sdf"
    if [[ -f $run/routed.json ]]; then
        nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --lpf "$lpf" --json "$run/routed.json" \
            --no-pack --no-place --no-route --sdf "$run/routed.sdf" --log "$run/sdf.log" > /dev/null 2>&1 \
            || echo "pnr.sh: seed $seed: no SDF (log $run/sdf.log)"
    fi
    sdf_files+=("$run/routed.sdf")
done
enables=0
python3 tools/pad_enables.py "${report_options[@]}" "${sdf_files[@]}" | tee "$out/pad_enables.txt" || enables=1

# Figures of every seed; the first seed is the committed one
python3 tools/pnr_report.py --speed "$speed" "${report_options[@]}" "$out"/seed* | tee "$out/summary.md"

# The committed seed's bitstream packs when it routed
first=${seeds%% *}
if [[ $(cat "$out/seed$first/status") == 0 ]]; then
    ecppack --compress "$out/seed$first/guiro_mrc.config" "$out/seed$first/guiro_mrc.bit"
    echo "pnr.sh: seed $first packed"
fi

# A pad enable beyond its bound fails the run once the bitstream is packed
(( enables == 0 ))

#!/bin/bash
# Hold and crossing checks on small routed designs, each with a known outcome: tests/pnr_small_test.sh [WORK]
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/pnr-small}
designs=tests/cases/pnr/designs
failures=0
mkdir -p "$work"

# Synthesis, place and route as flow/pnr.sh does it, then the clock latencies
route() {
    local name=$1 lpf=$2 run=$work/$1
    mkdir -p "$run"
    rm -f "$run"/*.json
    yosys -q -p "read_verilog -sv $designs/$name.sv; synth_ecp5 -top $name -json $run/netlist.json" || return 1
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf "$lpf" --json "$run/netlist.json" --seed 1 \
        --report "$run/report.json" --detailed-timing-report --write "$run/routed.json" \
        --log "$run/nextpnr.log" > /dev/null 2>&1
    echo $? > "$run/status"
    CLOCK_LATENCY_OUT="$run/clock_latency.json" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf "$lpf" \
        --json "$run/routed.json" --run flow/clock_latency.py > "$run/clock_latency.log" 2>&1
}

cases=0
expect() {
    local want=$1 what=$2 got=0
    shift 2
    cases=$((cases + 1))
    "$@" > "$work/last.log" 2>&1 || got=1
    if [[ $got == "$want" ]]; then
        echo "pnr_small: ok, $what"
    else
        echo "pnr_small: FAILED, $what (exit $got, expected $want)"
        cat "$work/last.log"
        failures=$((failures + 1))
    fi
}

# A flop beside a block RAM drives port B data bit 13 by the shortest route
# seen in the design (the pre-place script), plain from synthesis and with the
# delays of tools/hold_delay.py, at grade 7
route_ram() {
    local name=$1 speed=$2 netlist=$3 run=$work/$1
    mkdir -p "$run"
    rm -f "$run"/*.json
    nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --lpf $designs/one_clock.lpf --json "$netlist" --seed 1 \
        --pre-place $designs/ram_port_b.py --report "$run/report.json" --detailed-timing-report \
        --write "$run/routed.json" --log "$run/nextpnr.log" > /dev/null 2>&1
    echo $? > "$run/status"
    CLOCK_LATENCY_OUT="$run/clock_latency.json" CLOCK_LATENCY_SPEED="$speed" nextpnr-ecp5 --85k --package CABGA554 \
        --speed "$speed" --lpf $designs/one_clock.lpf --json "$run/routed.json" --run flow/clock_latency.py \
        > "$run/clock_latency.log" 2>&1
}

ram=$work/ram_port_b
mkdir -p "$ram"
rm -f "$ram"/*.json
yosys -q -p "read_verilog -sv $designs/ram_port_b.sv; synth_ecp5 -top ram_port_b -json $ram/plain.json" \
    && python3 tools/hold_delay.py "$ram/plain.json" "$ram/mended.json" > "$ram/hold_delay.log" \
    || failures=$((failures + 1))
route_ram ram_plain 7 "$ram/plain.json" &
route_ram ram_mended 7 "$ram/mended.json" &
wait

route late_capture $designs/one_clock.lpf || failures=$((failures + 1))
route late_launch $designs/one_clock.lpf || failures=$((failures + 1))
route gated_capture $designs/gated_capture.lpf || failures=$((failures + 1))
route two_clocks $designs/two_clocks.lpf || failures=$((failures + 1))
route pll_outputs $designs/pll_outputs.lpf || failures=$((failures + 1))
route ref_listed $designs/ref_clock.lpf || failures=$((failures + 1))
route ref_unlisted $designs/ref_clock.lpf || failures=$((failures + 1))

# nextpnr's own verdicts are shown, not required: it misses the first and flags the second, which has none
for name in late_capture late_launch gated_capture; do
    count=$(grep -oE "[0-9]+ Hold/min time violations" "$work/$name/nextpnr.log" | head -1)
    echo "pnr_small: nextpnr on $name: ${count:-no hold violation printed}, exit $(cat "$work/$name/status")"
done

expect 1 "late capture clock fails the hold check" \
    python3 tools/pnr_hold.py "$work/late_capture/report.json" "$work/late_capture/clock_latency.json"
expect 1 "clock gated by a LUT fails the hold check" \
    python3 tools/pnr_hold.py "$work/gated_capture/report.json" "$work/gated_capture/clock_latency.json"
expect 0 "late launch clock passes the hold check" \
    python3 tools/pnr_hold.py "$work/late_launch/report.json" "$work/late_launch/clock_latency.json"
expect 0 "two clocks pass hold" \
    python3 tools/pnr_hold.py "$work/two_clocks/report.json" "$work/two_clocks/clock_latency.json"
expect 0 "two clocks within their crossing table" \
    python3 tools/pnr_crossings.py --interface $designs/two_clocks.rst "$work/two_clocks/report.json" \
    --latency "$work/two_clocks/clock_latency.json"
expect 1 "two clocks over a 2 ns bound" \
    python3 tools/pnr_crossings.py --interface $designs/two_clocks_tight.rst "$work/two_clocks/report.json" \
    --latency "$work/two_clocks/clock_latency.json"

# Two outputs of one PLL are separate roots, so the hold check leaves their
# paths to the crossing table, which must pass them
expect 0 "two PLL outputs pass hold, their paths left to the crossing table" \
    bash -c "python3 tools/pnr_hold.py $work/pll_outputs/report.json $work/pll_outputs/clock_latency.json \
             | grep -E '^[1-9][0-9]* endpoints launched from an unrelated clock'"
expect 0 "two PLL outputs within their crossing table" \
    python3 tools/pnr_crossings.py --interface $designs/pll_outputs.rst "$work/pll_outputs/report.json" \
    --latency "$work/pll_outputs/clock_latency.json"

# ref_clk against the project's own table (guiro-mrc interface, Clock
# crossings): its listed crossings pass, and a loop_clk register taken into
# ref_clk and back, which no row names, fails
expect 0 "ref_clk crossings of rows 13 to 17 within the project's crossing table" \
    python3 tools/pnr_crossings.py "$work/ref_listed/report.json" --latency "$work/ref_listed/clock_latency.json"
unlisted=$work/ref_unlisted/crossings.txt
expect 0 "loop_clk into ref_clk and back, in no row of the project's crossing table, fails" \
    bash -c "! python3 tools/pnr_crossings.py $work/ref_unlisted/report.json \
                 --latency $work/ref_unlisted/clock_latency.json > $unlisted \
             && grep -q 'FAIL .*: loop_clk -> ref_clk (.* ns) is not in the crossing table' $unlisted \
             && grep -q 'FAIL .*: ref_clk -> loop_clk (.* ns) is not in the crossing table' $unlisted \
             || { cat $unlisted; exit 1; }"

# Port B data of a block RAM holds 0.228 ns at grade 7, more than this
# route leaves with the assumed skew (at grade 8 the same route is slower)
expect 0 "flop into block RAM port B by the shortest route fails hold at grade 7" \
    bash -c "! python3 tools/pnr_hold.py --speed 7 $work/ram_plain/report.json \
                 $work/ram_plain/clock_latency.json > $work/ram_plain/hold.txt \
             && grep -q 'hold: FAIL .* memory.0.0.DIB13 ' $work/ram_plain/hold.txt \
             || { cat $work/ram_plain/hold.txt; exit 1; }"
expect 0 "the same with a LUT4 delay meets hold at grade 7" \
    python3 tools/pnr_hold.py --speed 7 "$work/ram_mended/report.json" "$work/ram_mended/clock_latency.json"

# The delay tool refuses a RAM whose data comes in through a port of its module
yosys -q -p "read_verilog -sv $designs/ram_port_b_hier.sv; synth_ecp5 -top ram_port_b_hier -json $ram/hier.json" \
    || failures=$((failures + 1))
expect 0 "the delay tool refuses port B data from another module" \
    bash -c "! python3 tools/hold_delay.py $ram/hier.json $ram/hier_out.json > $ram/hier.txt \
             && grep -q 'ERROR ram_port_b_memory: memory.0.0.DIB0 is driven through port data' $ram/hier.txt"

# and one whose data comes from a submodule kept apart
yosys -q -p "read_verilog -sv $designs/ram_port_b_sub.sv; synth_ecp5 -top ram_port_b_sub -json $ram/sub.json" \
    || failures=$((failures + 1))
expect 0 "the delay tool refuses port B data from a submodule" \
    bash -c "! python3 tools/hold_delay.py $ram/sub.json $ram/sub_out.json > $ram/sub.txt \
             && grep -q 'ERROR ram_port_b_sub: memory.0.0.DIB0 is driven by submodule shift' $ram/sub.txt"

if (( failures )); then
    echo "pnr_small: $failures FAILED"
    exit 1
fi
echo "pnr_small: $cases cases passed"

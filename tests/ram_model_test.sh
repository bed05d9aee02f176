#!/bin/bash
# Block RAM model checks under Icarus and Verilator, and a copy that misses collisions, which must fail
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/ram-model}
rm -rf "$work"
mkdir -p "$work"

for tool in iverilog vvp verilator; do
    command -v "$tool" >/dev/null || { echo "ram_model_test: missing tool $tool"; exit 1; }
done

# Runs the test on one model and prints its last line
run() {
    local model=$1 name=$2
    iverilog -g2012 -o "$work/$name.vvp" -s ram_model_test "$model" tb/models/ram_model_test.sv \
        > "$work/$name.icarus.log" 2>&1 || { echo "ram_model_test: Icarus build of $name failed"; return 1; }
    vvp -n "$work/$name.vvp" +ram_collision_ones >> "$work/$name.icarus.log" 2>&1 || true
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ram_model_test \
        -Mdir "$work/$name.obj" "$model" tb/models/ram_model_test.sv > "$work/$name.verilator.log" 2>&1 \
        || { echo "ram_model_test: Verilator build of $name failed"; return 1; }
    "$work/$name.obj/Vram_model_test" +ram_collision_ones >> "$work/$name.verilator.log" 2>&1 || true
    echo "icarus $(grep 'ram_model_test: \(PASS\|FAIL\)' "$work/$name.icarus.log" || echo no result)"
    echo "verilator $(grep 'ram_model_test: \(PASS\|FAIL\)' "$work/$name.verilator.log" || echo no result)"
}

result=$(run tb/models/ecp5_ram_sim.sv model)
echo "$result"
[[ $(grep -c "ram_model_test: PASS" <<< "$result") == 2 ]] || { echo "ram_model_test: FAILED on the model"; exit 1; }

# Two copies that each miss the collisions found by one of the two port
# blocks. Which block runs first at a shared edge differs between the
# simulators, so each copy must fail on at least one of them.
broken() {
    local name=$1 result
    shift
    sed "$@" tb/models/ecp5_ram_sim.sv > "$work/$name.sv"
    ! cmp -s tb/models/ecp5_ram_sim.sv "$work/$name.sv" || { echo "ram_model_test: copy $name is unchanged"; exit 1; }
    result=$(run "$work/$name.sv" "$name")
    echo "$result" | sed "s/^/copy $name: /"
    grep -q "ram_model_test: FAIL" <<< "$result" || { echo "ram_model_test: FAILED, copy $name passed"; exit 1; }
}
broken reader_blind -e 's/\(met_write_[ab] *<=\).*;/\1 1'"'"'b0;/'
broken writer_blind -e 's/met_read_\([ab]\) <= reads_[ab];/met_read_\1 <= met_read_\1;/'
echo "ram_model_test: passed"

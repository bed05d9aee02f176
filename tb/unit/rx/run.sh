#!/bin/sh
# Receiver, clock and reset unit check: lint, both simulators, a planted bad expectation, synthesis
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
models=$root/tb/models
here=$root/tb/unit/rx
out=$root/build/rx
mkdir -p "$out/pages" "$out/verilator" "$out/icarus" "$out/synth"
cd "$root"

receiver="$rtl/guiro_pkg.sv $rtl/async_fifo.sv $rtl/sync_level.sv $rtl/sync_reset.sv"
receiver="$receiver $rtl/sensor_align.sv $rtl/sensor_framer.sv $rtl/sensor_reader.sv $rtl/sensor_rx.sv"
clocks="$rtl/sync_edge_count.sv $rtl/clock_reset.sv"
registers="$rtl/regs_rx.sv $rtl/regs_system.sv"
bench="$models/ecp5_sim.sv $models/lvds_source.sv $here/rx_tb.sv"

# Verilator build; RX_BUILD_ONLY=1 stops after it, for the planted bugs
verilator --binary --timing -j 8 --timescale 1ns/1ps --top-module rx_tb -Mdir "$out/verilator/obj" \
  "$here/lint.vlt" $receiver $clocks $registers $bench > "$out/verilator/build.log" 2>&1 \
  || { tail -20 "$out/verilator/build.log"; exit 1; }
[ "${RX_BUILD_ONLY:-0}" = 1 ] && exit 0

# Lint, each top on its own
for top in sensor_rx clock_reset regs_rx regs_system; do
  verilator --lint-only --quiet -Wall --timing --timescale 1ns/1ps "$here/lint.vlt" \
    $receiver $clocks $registers "$models/ecp5_sim.sv" --top-module $top
done
echo "lint: clean"

# Page and a copy with one pixel changed
python3 -m tools.pages make --name t8_mixed --out "$out/pages" --height 8
page=$out/pages/t8_mixed.ppm
bad=$out/pages/t8_mixed_bad.ppm
python3 - "$page" "$bad" <<'EOF'
import sys
data = bytearray(open(sys.argv[1], "rb").read())
header = data.index(b"255\n") + 4
data[header + 3 * (5120 + 77)] ^= 0x40
open(sys.argv[2], "wb").write(data)
EOF

# Verilator run
"$out/verilator/obj/Vrx_tb" +page="$page" > "$out/verilator/run.log" 2>&1 \
  || { tail -20 "$out/verilator/run.log"; exit 1; }
grep "PASS rx_tb" "$out/verilator/run.log"

# The same run against the changed copy must stop at the first clean page
if "$out/verilator/obj/Vrx_tb" +page="$page" +expect="$bad" > "$out/verilator/bad.log" 2>&1; then
  echo "FAIL: the testbench passed against a wrong expected image"
  exit 1
fi
grep "FAIL clean page: pixel 5197" "$out/verilator/bad.log" \
  || { echo "FAIL: the wrong expected image failed for another reason"; tail -5 "$out/verilator/bad.log"; exit 1; }

# Icarus, outside CI because it takes minutes
if [ "${RX_ICARUS:-0}" = 1 ]; then
iverilog -g2012 -o "$out/icarus/rx_tb.vvp" -s rx_tb $receiver $clocks $registers $bench \
  > "$out/icarus/build.log" 2>&1 || { tail -20 "$out/icarus/build.log"; exit 1; }
vvp -n "$out/icarus/rx_tb.vvp" +page="$page" > "$out/icarus/run.log" 2>&1 \
  || { tail -20 "$out/icarus/run.log"; exit 1; }
grep "PASS rx_tb" "$out/icarus/run.log"
else
  echo "icarus: not run (set RX_ICARUS=1)"
fi

# Synthesis of one receiver and of the clock and reset unit
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
for top in sensor_rx clock_reset; do
  yosys -l "$out/synth/$top.log" -p "read_slang -v $cells $receiver $clocks; \
    synth_ecp5 -top $top -json $out/synth/$top.json; tee -q -o $out/synth/$top.stat stat" > /dev/null
  echo "$top:" $(grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|EHXPLLL|IDDR71B" "$out/synth/$top.stat")
done
ebr=$(awk '/DP16KD/ {print $1}' "$out/synth/sensor_rx.stat")
if [ "$ebr" != 1 ]; then
  echo "FAIL: sensor_rx uses ${ebr:-no} DP16KD, expected 1"
  exit 1
fi
echo "rx: all checks passed"

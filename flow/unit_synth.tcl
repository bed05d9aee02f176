# Synthesis of one unit alone (UNIT names its module), for the unit table and out-of-context runs
yosys -import

set unit $::env(UNIT)
set out $::env(SYNTH_OUT)

set sources [concat rtl/guiro_pkg.sv rtl/component_pkg.sv \
  [lsort [lsearch -all -inline -not -regexp [glob rtl/*.sv] {_pkg\.sv$}]]]
set extra [expr {[info exists ::env(UNIT_EXTRA)] ? $::env(UNIT_EXTRA) : ""}]

set cells [exec yosys-config --datdir]/ecp5
yosys read_verilog -lib $cells/cells_ff.vh $cells/cells_io.vh
yosys read_slang -v $cells/cells_bb.v --top $unit {*}$sources {*}$extra
yosys hierarchy -top $unit
yosys synth_ecp5 -top $unit -json $out.synth.json

# Block RAM inputs with a long hold get a LUT4 after their flop
exec python3 tools/hold_delay.py $out.synth.json $out.json >@ stdout
yosys design -reset
yosys read_json $out.json
yosys tee -o $out.stat stat

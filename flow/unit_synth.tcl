# Synthesis of one unit alone (UNIT names its module), for the unit table and out-of-context runs
yosys -import

set unit $::env(UNIT)
set out $::env(SYNTH_OUT)

source flow/synth_map.tcl
set extra [expr {[info exists ::env(UNIT_EXTRA)] ? $::env(UNIT_EXTRA) : ""}]

# Whether the unit holds the SDRAM controller is found first, in a process
# of its own that reads it with the controller as a black box. A unit with
# the controller is read with the controller as a module of its own, as in
# flow/synth.tcl, so that the unit table and out-of-context runs map it as
# the whole design does. Any other is read as before the controller had its
# own mapping, which keeps the names Yosys makes up, and so ABC's mapping,
# as they were.
set cells [exec yosys-config --datdir]/ecp5
exec yosys -q -p "read_verilog -lib $cells/cells_ff.vh $cells/cells_io.vh; \
    read_slang -v $cells/cells_bb.v --top $unit --blackboxed-module sdram_controller [synth_sources] \
        rtl/sdram_controller.sv $extra; \
    hierarchy -top $unit; tee -q -o $out.controller select -list t:sdram_controller"
set file [open $out.controller]
set instances [string trim [read $file]]
close $file
file delete $out.controller

yosys read_verilog -lib $cells/cells_ff.vh $cells/cells_io.vh
if {$instances ne ""} {
    read_controller $cells
    yosys read_slang -v $cells/cells_bb.v --top $unit {*}[synth_sources] {*}$extra
    yosys hierarchy -top $unit
    yosys setattr -mod -set keep_hierarchy 1 sdram_controller
} else {
    yosys read_slang -v $cells/cells_bb.v --top $unit {*}[synth_sources] rtl/sdram_controller.sv {*}$extra
    yosys hierarchy -top $unit
}
synth_map $unit $out.synth.json

# Block RAM inputs with a long hold get a LUT4 after their flop
exec python3 tools/hold_delay.py $out.synth.json $out.json >@ stdout
yosys design -reset
yosys read_json $out.json
yosys tee -o $out.stat stat

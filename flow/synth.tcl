# Synthesis of guiro_mrc_top for the LFE5U-85F (yosys -c flow/synth.tcl)
yosys -import

set golden [expr {[info exists ::env(GOLDEN)] ? $::env(GOLDEN) : 0}]
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/top/guiro_mrc"}]

source flow/synth_map.tcl
set sources [synth_sources]

# The ECP5 primitives come from the cell library of the Yosys installation.
# The I/O buffer and I/O register cells are declared first, so that the
# SystemVerilog frontend takes them as black boxes for synth_ecp5 to map.
set cells [exec yosys-config --datdir]/ecp5
yosys read_verilog -lib $cells/cells_ff.vh $cells/cells_io.vh
read_controller $cells
yosys read_slang -v $cells/cells_bb.v -G GOLDEN=$golden --top guiro_mrc_top {*}$sources
# Each side keeps its own hierarchy. Flattened, the two SDRAM controllers'
# equal initialization registers were merged into one that crossed the die.
# The SDRAM controller, one module for both sides, keeps its own for its
# LUT mapping (flow/synth_map.tcl).
# KEEP_HIERARCHY may name more modules to keep, as patterns.
set keep [expr {[info exists ::env(KEEP_HIERARCHY)] ? $::env(KEEP_HIERARCHY) : "side_pipeline*"}]
yosys hierarchy -top guiro_mrc_top
yosys setattr -mod -set keep_hierarchy 1 {*}$keep sdram_controller
synth_map guiro_mrc_top $out.synth.json

# Block RAM inputs with a long hold get a LUT4 after their flop
exec python3 tools/hold_delay.py $out.synth.json $out.json >@ stdout
yosys design -reset
yosys read_json $out.json
yosys tee -o $out.stat stat

# Netlist for the gate-level smoke test (make netlist-smoke), never committed
yosys write_verilog -noattr $out.v

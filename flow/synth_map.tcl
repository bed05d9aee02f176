# Reading and synth_ecp5 with one change in its LUT mapping, for
# flow/synth.tcl and flow/unit_synth.tcl: the SDRAM controller, a module of
# its own, is mapped to four-input LUTs only, for a wire delay taken from the
# routed design, and every other module as synth_ecp5 maps it.
#
# ABC maps each module for the delay of that module's deepest path and lets
# every other path grow up to it to save LUTs. In the side pipeline that
# deepest path is far longer than a cycle of sdram_clk, and in the delay
# model synth_ecp5 gives ABC (300 ps a net) a wide function in LUT4s with
# PFUMX and L6MUX21 muxes costs little more than one LUT, though each of
# those stages is another route on the die. The controller's row compares
# and wait flags came out as seven to nine LUT and mux stages that way, at
# 133.33 MHz and grade 7. Mapped alone with four-input LUTs and 800 ps a
# net (the mean of the nets on the grade 7 sdram_clk path of the fourth
# release 2.0 run was 850 ps), every path in the controller is counted in
# LUT levels and is at most five deep.

# The sources, packages first, without the SDRAM controller
proc synth_sources {} {
    return [concat rtl/guiro_pkg.sv rtl/component_pkg.sv \
        [lsort [lsearch -all -inline -not -regexp [glob rtl/*.sv] {(_pkg|sdram_controller)\.sv$}]]]
}

# The SystemVerilog frontend inlines every module it elaborates that has no
# inout port. A module already in the design is taken as one to instantiate
# instead, so the controller is read first, alone, and stays a module.
proc read_controller {cells} {
    yosys read_slang -v $cells/cells_bb.v --top sdram_controller rtl/sdram_controller.sv
}

# ABC9 cannot map part of a design whose other modules hold carry cells,
# so the controller is mapped in a copy of the design of its own and copied
# back in place of its black box, which the rest is mapped around.
proc synth_map {top json} {
    yosys synth_ecp5 -top $top -run begin:map_luts
    # A unit without the controller is synthesized as synth_ecp5 does
    yosys tee -q -o $json.modules ls
    set file [open $json.modules]
    set modules [read $file]
    close $file
    file delete $json.modules
    if {[lsearch -exact $modules sdram_controller] < 0} {
        yosys synth_ecp5 -top $top -run map_luts: -json $json
        return
    }
    # map_luts of synth_ecp5, with the controller apart
    yosys check -latchonly -assert
    yosys techmap -map +/lattice/latches_map.v
    yosys design -save unmapped
    yosys hierarchy -top sdram_controller
    yosys abc9 -maxlut 4 -W 800
    yosys clean
    yosys design -save controller
    yosys design -load unmapped
    yosys blackbox sdram_controller
    yosys abc9 -W 300
    yosys clean
    yosys delete =sdram_controller
    yosys design -copy-from controller sdram_controller
    yosys hierarchy -top $top
    yosys synth_ecp5 -top $top -run map_cells: -json $json
}

`verilator_config
// The shared package holds sizes for every unit, so most are unused in any one of them
lint_off -rule UNUSEDPARAM -file "*/guiro_pkg.sv"
// Block RAM model, not part of the design
lint_off -file "*tb/models/ecp5_ram_sim.sv"

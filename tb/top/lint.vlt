`verilator_config
// The shared package holds sizes for every unit, so most are unused in any one of them
lint_off -rule UNUSEDPARAM -file "*guiro_pkg.sv"
// Port-only primitive stand-ins, not part of the design
lint_off -file "*tb/top/ecp5_lint.sv"
lint_off -file "*tb/models/ecp5_ram_sim.sv"
// Status outputs of the small FIFOs that the band does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/band_buffer.sv"
// The bridge reset is also a level that the core samples through a two-flop synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/guiro_mrc_top.sv" -match "*ft_rst_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/host_link.sv" -match "*ft_rst_n*"

# Memory BIST mode at 950 MHz

create_clock -name core_clk -period 1052 [get_ports clk]
create_clock -name axi_clk -period 2104 [get_ports axi_aclk]

source constraints/common.tcl

# Hold scan_en low, because BIST runs on the functional clocks with every flop capturing.
set_case_analysis 0 [get_ports scan_en]

# Leave the collar selects free
# Each select and both sides of the collar muxes behind it are then timed to the SRAM inputs
# at the core period.

source constraints/g950/functional_ports.tcl

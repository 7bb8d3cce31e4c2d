# Functional mode

create_clock -name core_clk -period 1176 [get_ports clk]
create_clock -name axi_clk -period 2352 [get_ports axi_aclk]

source constraints/common.tcl

# Hold scan_en low so that every flop and clock gate works on its functional input.
set_case_analysis 0 [get_ports scan_en]

# Find the collar select flops
set collar_selects {}
foreach register [all_registers -cells] {
    if {[string match *bist_select_q* [get_full_name $register]]} {
        lappend collar_selects $register
    }
}
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
if {[llength $collar_selects] < [llength $banks] || [llength $banks] == 0} {
    error "found [llength $collar_selects] collar select flops for [llength $banks] SRAMs"
}

foreach select $collar_selects {
    set output [get_pins -of_objects $select -filter "direction == output"]
    set inverted [string match *QN [get_full_name $output]]
    # Hold every collar on its functional side. The selects and the BIST side of each collar
    # are timed in mbist, where the selects are free.
    set_case_analysis [expr {$inverted ? 1 : 0}] $output
}

source constraints/functional_ports.tcl

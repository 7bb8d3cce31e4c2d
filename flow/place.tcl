# carluke-cps placement

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $build/place

# Load the design at both corners
read_db $build/pdn/carluke_cps.odb
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_sdc $::env(FLOW_SDC)

# Free scan_en for the flow. repair_design leaves a net that case analysis holds constant
# untouched, and the scan enable must still get its buffer tree.
unset_case_analysis [get_ports scan_en]
source $::env(SET_RC_TCL)
source $::env(PROJECT_DIR)/flow/rc.tcl
source $::env(PROJECT_DIR)/flow/layers.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Place globally
# Timing-driven placement repairs the design virtually at every reweighting. At 100,000 cells
# that took over 40 minutes, so it stays a setting.
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
# Routability-driven placement inflates the cells where its congestion estimate overflows, so
# that the centre of the band between the bank rows spreads into the free area around it.
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options
estimate_parasitics -placement

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set scan_enable [get_nets scan_en]
insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $scan_enable -buffer_name scan_en_input

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT)
estimate_parasitics -placement

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect supplies of the new cells
global_connect

# Report
puts "place: func at the slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area

write_db $build/place/carluke_cps.odb

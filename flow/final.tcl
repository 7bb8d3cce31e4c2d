# Final database, netlist and abstract

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $build/final

read_db $build/drc_repair/carluke_cps.odb
set block [ord::get_db_block]

# Check the placement and supplies once more
check_placement -verbose
global_connect

write_db $build/final/carluke_cps.odb
write_def $build/final/carluke_cps.def

# Write the netlist without physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $build/final/carluke_cps.v

# Write the abstract
# Occupied layers are bloated into whole obstructions, M8 and M9 included, so the top does not
# route over the block.
write_abstract_lef -bloat_occupied_layers $build/final/carluke_cps.lef
report_design_area

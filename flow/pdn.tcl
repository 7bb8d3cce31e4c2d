# carluke-cps power grid

set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)
file mkdir $build/pdn

read_db $build/scan/carluke_cps.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Build the core grid
# The M9 straps are the block's supply pins. Rails reach them by via stacks, so M3 to M7
# carry only those stacks and stay free for signals.
set strap_width $::env(PDN_STRAP_WIDTH_UM)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Via stacks from the rails and the SRAM pins to the M9 straps
# pdngen's default arrays fill the 1.6 um strap width with cuts 34 nm apart on V6, where the kit
# wants 45 nm (V6.S.1-2-3), and leave M7 pieces 1.55 um wide, over the kit's widest M7 across its
# routing direction (640 nm, M7.W.2); both classes failed the first full pass. Those pieces also
# closed every M3, M5 and M7 track under each strap: the global router found 1.34 million M3
# resources with them and 1.72 million with the narrow stacks (M5 1.21 and 1.49, M7 1.04 and
# 1.27). Three cuts at a 97 nm pitch meet the cut spacing of V6 to V8 and keep each piece of the
# stack within 250 nm (8 tracks).
set stack_cuts {-cut_pitch 0.097 -max_columns 3}

# Fit the M9 pitch to the core width
# A strap then lies on both core edges and reaches the rows beside the outer banks.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / 1000.0}]
set columns [expr {round($core_width / $::env(PDN_STRAP_PITCH_UM))}]
set strap_pitch [expr {round($core_width / $columns / 0.002) * 0.002}]
puts [format "pdn: M9 pitch %.3f um, %d columns" $strap_pitch $columns]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset 0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} {*}$stack_cuts

# Join the SRAM supply pins
# M8 straps run only over the banks, where no cell rail lies. Over the rows, an M8 strap of one
# net would block the stack of every rail of the other net beneath it.
define_pdn_grid -macro -name banks -cells fakeram_256x64 -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_HALO_UM)]
add_pdn_stripe -grid banks -layer M8 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid banks -layers {M4 M9} {*}$stack_cuts

# Space the M8 to M9 cuts apart. The default array breaks the kit's spacing rule for those cuts.
add_pdn_connect -grid banks -layers {M8 M9} -cut_pitch 0.114

pdngen

write_db $build/pdn/carluke_cps.odb

# Fill of the routed design

set build $::env(BUILD_DIR)
read_db $build/route/carluke_cps_routed.odb

# Fill the empty sites
# Decap cells are left out, because decap added after routing can break spacing to the wires.
# Rows take the filler of their own Vt, so both flavours are listed.
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose
report_design_area

write_db $build/route/carluke_cps.odb
write_def $build/route/carluke_cps.def

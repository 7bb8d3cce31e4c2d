# Parasitic extraction of a routed stage

set build $::env(BUILD_DIR)
set stage $::env(EXTRACT_STAGE)
set_thread_count $::env(NUM_CORES)

read_db $build/$stage/carluke_cps.odb

# Extract the routed wires
# ASAP7 has one set of extraction rules, so both corners share the one SPEF. The database is not
# written again, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$stage/carluke_cps.spef
puts "extract: $build/$stage/carluke_cps.spef"

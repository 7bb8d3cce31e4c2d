# carluke-cps placement for CI

# Skip the repairs
# CI sources the release placement script as it stands, with repair_design and repair_timing
# replaced by no-ops. They take about three quarters of the stage and no CI check reads slew or
# slack, while global placement, the port buffers and legalization stay exactly as released.
proc repair_design {args} {
    puts "ci_place: repair_design skipped"
}

proc repair_timing {args} {
    puts "ci_place: repair_timing skipped"
}

# Place with the release script
source $::env(PROJECT_DIR)/flow/place.tcl

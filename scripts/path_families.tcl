# Setup slack by path family

set build $::env(BUILD_DIR)
set stage $::env(FAMILY_STAGE)
set mode [expr {[info exists ::env(FAMILY_MODE)] ? $::env(FAMILY_MODE) : "func"}]
set out $::env(FAMILY_OUT)
set_thread_count $::env(NUM_CORES)

# Load the stage at SS
read_db $build/$stage/carluke_cps.odb
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set ::clock_tree_built [expr {$stage ni {place scan_stitch}}]
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
source $::env(SET_RC_TCL)
source $::env(PROJECT_DIR)/flow/rc.tcl
if {[file exists $build/$stage/carluke_cps.spef]} {
    read_spef $build/$stage/carluke_cps.spef
    set wires "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated"
}
puts "path_families: $stage, $mode at SS, wires $wires"

# Families by start and end
# Each is {name from to}, where from and to are instance patterns ("" for any), ports (port:) or
# clocks (clock:).
set families {
    {key_lane           ""                        "gen_lane*.u_key_lane*"}
    {transport          ""                        "u_transport.*"}
    {sorter             ""                        "u_sorter.*"}
    {list_first_half    ""                        "u_*_list.mid_entries_q*"}
    {list_second_half   ""                        "u_*_list.list_q*"}
    {final_merge        ""                        "u_final_merge.mid_entries_q*"}
    {output_places      ""                        "u_output.place*"}
    {output_port        "u_output.*"              "port:out_*"}
    {candidate_ready    "port:out_ready"          ""}
    {ingest_port        "port:in_*"               ""}
    {ingest_ready       ""                        "port:in_ready"}
    {reset_port         "port:rst_n"              ""}
    {sram_read          "*u_sram"                 ""}
    {sram_write         ""                        "*u_sram"}
    {shadow_sets        ""                        "u_shadow_*"}
    {registers          ""                        "u_registers.*"}
    {axi_slave          ""                        "u_axi_slave.*"}
    {axi_ports_in       "port:axi_*"              ""}
    {axi_ports_out      ""                        "port:axi_*"}
    {bist               ""                        "u_bist.*"}
    {core_to_axi        "clock:core_clk"          "clock:axi_clk"}
    {axi_to_core        "clock:axi_clk"           "clock:core_clk"}
}

proc objects_of {pattern kind} {
    if {$pattern eq ""} {
        return {}
    }
    if {[string match port:* $pattern]} {
        return [list $kind [get_ports [string range $pattern 5 end]]]
    }
    if {[string match clock:* $pattern]} {
        return [list $kind [get_clocks [string range $pattern 6 end]]]
    }
    return [list $kind [get_cells $pattern]]
}

# Report the worst path of each family
# The figures come from the timer's own report of the path: the launch and capture clock network
# delays, the pessimism removed, the setup time and the data path from the launch clock pin.
proc field {text pattern} {
    if {![regexp $pattern $text -> value]} {
        return "-"
    }
    return $value
}

set report [open $out w]
puts $report [format "# %s, %s at SS, wires %s" $stage $mode $wires]
puts $report [format "%-18s %8s %8s %8s %8s %8s %8s  %s" family slack data launch capture crpr setup \
    "startpoint -> endpoint"]
foreach family $families {
    lassign $family name from to
    set options [concat [objects_of $from -from] [objects_of $to -to]]
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -digits 1 {*}$options
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)} $text -> startpoint]} {
        puts $report [format "%-18s %8s" $name "no path"]
        continue
    }
    regexp {Endpoint: (\S+)} $text -> endpoint
    set slack [field $text {(-?[0-9.]+) +slack}]
    set arrival [field $text {(-?[0-9.]+) +data arrival time}]
    set network [regexp -all -inline {(-?[0-9.]+) +-?[0-9.]+ +clock network delay} $text]
    set launch [expr {[llength $network] >= 2 ? [lindex $network 1] : "-"}]
    set capture [expr {[llength $network] >= 4 ? [lindex $network 3] : "-"}]
    set crpr [field $text {(-?[0-9.]+) +-?[0-9.]+ +clock reconvergence pessimism}]
    set setup [field $text {(-?[0-9.]+) +-?[0-9.]+ +library setup time}]
    set data [expr {$launch eq "-" || $arrival eq "-" ? "-" : [format %.1f [expr {$arrival - $launch}]]}]
    puts $report [format "%-18s %8s %8s %8s %8s %8s %8s  %s -> %s" $name $slack $data $launch $capture \
        $crpr $setup $startpoint $endpoint]
    puts [format "path_families: %-18s slack %8s ps" $name $slack]
}
close $report
puts "path_families: $out"

# Content digest of a database
#
# Run: openroad -exit -no_init scripts/db_digest.tcl with DIGEST_ODB and DIGEST_OUT set.
# The .odb file itself holds the source paths of the netlist, so two builds of one commit in two
# checkouts never have the same bytes. This digest covers what the layout holds and nothing else.

set odb_file $::env(DIGEST_ODB)
set output_file $::env(DIGEST_OUT)
if {![file exists $odb_file]} {
    error "db_digest: no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set scratch [file rootname $output_file].scratch
file mkdir $scratch

# Write the DEF and split it into its sections
# The DEF holds cells, places, connections, wires and the supply grid. Its header is left out.
write_def $scratch/layout.def
set input [open $scratch/layout.def r]
set section header
array set section_text {}
while {[gets $input line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|ROWS|TRACKS|GCELLGRID|VIAS|NONDEFAULTRULES|REGIONS|GROUPS) } $line -> name]} {
        set section $name
    } elseif {[regexp {^ROW } $line]} {
        set section ROWS
    } elseif {[regexp {^TRACKS } $line]} {
        set section TRACKS
    } elseif {[regexp {^END (COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|NONDEFAULTRULES|REGIONS|GROUPS)} $line]} {
        append section_text($section) $line\n
        set section other
        continue
    }
    if {$section eq "header"} {
        continue
    }
    append section_text($section) $line\n
}
close $input

# Write the global routing guides of every net
set guides {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        append guides "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\n"
    }
}
set section_text(GUIDES) $guides

# Hash each section
set output [open $output_file w]
foreach name [lsort [array names section_text]] {
    set path $scratch/$name.txt
    set handle [open $path w]
    puts -nonewline $handle $section_text($name)
    close $handle
    set sum [lindex [exec sha256sum $path] 0]
    set lines [llength [split $section_text($name) \n]]
    puts $output [format "%-16s %s %d" $name $sum $lines]
}
close $output
if {![info exists ::env(DIGEST_KEEP)]} {
    file delete -force $scratch
}
puts "db_digest: [file tail $odb_file] -> $output_file"
puts [exec cat $output_file]

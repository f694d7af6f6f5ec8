# Release 1.2's finish on the EVENT_STATUS layout, without fill. Release 1.2's fill is
# still in place, and a metal-only change must keep it exactly.
rename filler_placement filler_placement_unused

proc filler_placement {args} {
    puts "finish: the fill of release 1.2 is kept, and none is placed"
}

source [file join [file dirname [info script]] .. spare_cells finish.tcl]

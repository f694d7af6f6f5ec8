# Hold at FF in func as sign-off times it, on the flow's routed database, before the spares.
# Sign-off reads one corner a session and the parasitics before the SDC, so the port budgets'
# reference register is the one nearest the mean extracted arrival at FF. The flow's rounds
# read the SDC first, with both corners, and took a register whose clock comes later, so an
# input port's hold read about 12 ps better there (f2: +12.4 against -0.3 ps at
# rx_data[26]). Paths within the margin get delay cells, and only their nets are routed again.
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/kit.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $::env(HOLD_IN)
set block [ord::get_db_block]

# FAST CORNER ALONE
source $flow_dir/clock_cells.tcl
source $platform_dir/liberty_suppressions.tcl
foreach lib $cell_libs {
    regsub {_SS_} $lib {_FF_} fast_lib
    read_liberty $fast_lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set_dont_use [get_lib_cells $dont_use_cells]
source $platform_dir/setRC.tcl
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
source $flow_dir/constraints.tcl

set hold_margin 5
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "hold func FF: worst $hold ps before"
if {$hold >= $hold_margin} {
    puts "hold func FF: nothing repaired"
    file copy -force $::env(HOLD_IN) $::env(HOLD_OUT)
    exit
}

# REPAIR
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set delay_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells

# New cells are legalized around the others, which stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    puts "hold func FF: [$inst getName] ([[$inst getMaster] getName]) added or changed"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hold func FF: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental
set drc_file $build_dir/hold_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set violations 0
if {[file exists $drc_file]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_file]]]
}
puts "hold func FF: $violations markers after routing"
if {$violations > 0} {
    error "hold func FF: $violations router markers"
}
write_db $::env(HOLD_OUT)

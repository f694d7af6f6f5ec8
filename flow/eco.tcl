# ECO on the routed database, one session a mode: each round repairs setup and hold in
# its mode, and func repairs slew as well, then routes only the nets that it changed.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set mode $::env(ECO_MODE)
# ECO_ROUTE is incremental (the default, only the changed nets are routed) or full (every
# wire removed, the block routed again)
set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
if {$route ni {full incremental}} {
    error "ECO_ROUTE is $route, full or incremental expected"
}
# ECO_NAME names the round's report, for a mode that has more than one round
set round [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : $mode}]
set_thread_count $::env(NUM_THREADS)
set stage_start [clock seconds]

read_db $::env(ECO_IN)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $flow_dir/report.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
set block [ord::get_db_block]

# CLOCK RULES
# The tree stage's rules keep each layer's own width, where the LEF's spacing table asks
# no more than the rules' double spacing. A rule of greater width (b13 had 48 nm trunks on
# M4, beside which the table asks 72 nm) gets its spacing raised to the table's here.
set tech [ord::get_db_tech]
foreach rule_name {clock_trunk clock_branch} {
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        continue
    }
    foreach layer_name {M4 M5 M6 M7} {
        set layer [$tech findLayer $layer_name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            continue
        }
        set table_spacing [$layer getSpacing [$layer_rule getWidth]]
        if {[$layer_rule getSpacing] < $table_spacing} {
            puts "eco $mode: $rule_name spacing on $layer_name raised from [$layer_rule getSpacing] to $table_spacing"
            $layer_rule setSpacing $table_spacing
        }
    }
}

# PARASITICS
# From flow/extract.tcl, run on the same database in a session of its own. Nets left
# without wires by an earlier round have none.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set report_file $build_dir/eco_$round.rpt
file delete $report_file
stage_summary routed $report_file - - [expr {[clock seconds] - $stage_start}]

proc slew_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    return [regexp -all {\(VIOLATED\)} $text]
}

proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# A round repairs whatever lies within its margin, not only what fails here, since
# sign-off extracts the layout again and can read a few ps worse
set setup_margin 10
set hold_margin 10
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set electrical [expr {$mode eq "func" ? [slew_violations] : 0}]
set waiting [llength [unrouted_nets]]
puts "eco $mode: setup $setup ps, hold $hold ps, $electrical slew and capacitance misses,\
    $waiting nets without wires"
set repair [expr {$hold < $hold_margin || $setup < $setup_margin || $electrical > 0}]
if {[info exists ::env(ECO_PASS)] || (!$repair && $waiting == 0)} {
    puts "eco $mode: nothing repaired"
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    exit
}

# REPAIR
# Global routing starts from the guides that the database keeps, so that only the nets
# changed below are routed again
if {$route eq "incremental"} {
    global_route -start_incremental
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

if {$electrical > 0} {
    repair_design -slew_margin 10 -cap_margin 10
}
# The margins cover the picoseconds that the new route takes back. Buffer removal
# is left out, since it crashed (stitchTrees) on the scan_en stem in shift.
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}
if {$hold < $hold_margin} {
    set delay_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
}

# Only new and resized cells are legalized, every other cell is locked where it is
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco $mode: [dict size $touched] nets touched, $rewired wires removed"

global_connect

# ROUTING
# The incremental route keeps every wire of the nets that the repairs left alone. Should
# the router stop on a pin without an access point (DRT-1231), that pin's net loses its
# wires too, and routing starts again, at most three times. A full route removes every
# wire and routes the block again from a fresh global route. On b08 that moved setup
# by 30 ps from run to run, and it stays only for comparison.
set drc_file $build_dir/eco_drc.rpt
if {$route eq "full"} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        $net clearGuides
    }
    puts "eco $mode: wires of $destroyed nets removed, the block is routed again"
    global_route -allow_congestion -verbose
} else {
    global_route -end_incremental
}
puts "eco $mode: [llength [unrouted_nets]] nets to route"
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pin_names [regexp -all -inline {ERROR DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$route eq "full" || $attempt >= 3 || [llength $pin_names] == 0} {
        error $message
    }
    foreach {line pin_name} $pin_names {
        set iterm [$block findITerm $pin_name]
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        puts "eco $mode: DRT-1231 on $pin_name ([[$inst getMaster] getName] at\
            [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] um,\
            [expr {[dict exists $before [$inst getName]] ? "unchanged" : "new or changed"}])"
        set box [$inst getBBox]
        set reach [$block getDefUnits]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[dict exists $before [$other getName]] || [$other_box xMax] < [$box xMin] - $reach
                    || [$other_box xMin] > [$box xMax] + $reach || [$other_box yMax] < [$box yMin] - $reach
                    || [$other_box yMin] > [$box yMax] + $reach} {
                continue
            }
            puts "eco $mode: new cell [$other getName] ([[$other getMaster] getName]) within 1 um of it"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco $mode: [$net getName] routed again"
    }
}
set violations 0
if {[file exists $drc_file]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_file]]]
}
set waiting [llength [unrouted_nets]]
puts "eco $mode: $violations markers, $waiting nets without wires after routing"
if {$waiting > 0} {
    error "eco $mode: $waiting nets left without wires"
}

# REPORTS
# Written before extraction, which drops the router's patches
write_db $::env(ECO_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco_out.spef
read_spef -corner slow $build_dir/6_eco_out.spef
read_spef -corner fast $build_dir/6_eco_out.spef
stage_summary $round $report_file - $violations [expr {[clock seconds] - $stage_start}]

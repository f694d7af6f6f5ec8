# ECO on the routed database, one session a mode: each round repairs setup and hold in
# its mode, and func repairs slew as well. A round without ECO_ROUTE only edits and
# places, and leaves the nets whose pins changed or moved without wires for a later
# round that routes. The Makefile runs shift, capture, then func with a full route.
# The incremental route is kept for a later pass: on b08's rerouted block it did not
# converge (about 1,000 markers from the fourth pass of the router on).
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set mode $::env(ECO_MODE)
# ECO_ROUTE is full (every wire removed, the block routed again) or incremental (only the
# nets without wires are routed); without it the round only edits and places
set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : ""}]
if {$route ni {"" full incremental}} {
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

set hold_margin 10
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set electrical [expr {$mode eq "func" ? [slew_violations] : 0}]
set waiting [llength [unrouted_nets]]
puts "eco $mode: setup $setup ps, hold $hold ps, $electrical slew and capacitance misses,\
    $waiting nets without wires"
set repair [expr {$hold < 0 || $setup < 0 || $electrical > 0}]
if {[info exists ::env(ECO_PASS)] || (!$repair && !($route ne "" && $waiting > 0))} {
    puts "eco $mode: nothing repaired"
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    exit
}

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set rewire [dict create]

# SCAN ENABLE TO THE CONTROLLERS
# Each controller samples scan_en on the falling tck edge, which leaves about 300 ps
# after the port budget. Hold repair in shift put eight delay cells on the scan_en stem
# that also feeds the scan flops, and the controllers' first flops missed setup by up
# to 284 ps in b08. They get a buffer of their own beside the port instead.
if {$mode eq "shift"} {
    set port_net [[$block findBTerm scan_en] getNet]
    set bpin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    set dbu [$block getDefUnits]
    set location [list [expr {[$bpin_box xMax] / double($dbu)}] [expr {[$bpin_box yMin] / double($dbu)}]]
    set retime_pins {}
    foreach controller {u_sys_clock u_rx_clock} {
        set iterm [$block findITerm $controller.se_1_reg/D]
        if {[$iterm getNet] ne $port_net && ![string match scan_en_retime* [[$iterm getNet] getName]]} {
            dict set rewire [[$iterm getNet] getName] [$iterm getNet]
            $iterm disconnect
            $iterm connect $port_net
            lappend retime_pins [get_pins $controller.se_1_reg/D]
        }
    }
    if {[llength $retime_pins] > 0} {
        insert_buffer -load_pins $retime_pins -buffer_cell BUFx16f_ASAP7_75t_L -location $location \
            -buffer_name scan_en_retime -net_name scan_en_retime
        puts "eco $mode: [llength $retime_pins] controller scan_en pins on a buffer of their own"
    }
}

if {$electrical > 0} {
    repair_design
}
# The margins cover the picoseconds that the new route takes back. Buffer removal
# is left out, since it crashed (stitchTrees) on the scan_en stem in shift.
if {$setup < 0} {
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
}
if {$hold < 0} {
    set delay_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
}
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires
set touched $rewire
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

# Before routing only the nets without wires, the nets of the cells beside each new,
# resized or moved cell lose their wires too. In b08's ECO the router stopped on
# DRT-1231 (a pin without access point) on such nets, which had kept their wires.
if {$route eq "incremental"} {
    set dbu [$block getDefUnits]
    set reach [expr {round(1.5 * $dbu)}]
    set bucket_size [expr {round(4.0 * $dbu)}]
    set buckets [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bucket_size}]} {$bx <= [$box xMax] / $bucket_size} {incr bx} {
            for {set by [expr {[$box yMin] / $bucket_size}]} {$by <= [$box yMax] / $bucket_size} {incr by} {
                dict lappend buckets $bx,$by $inst
            }
        }
    }
    set neighbours [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set y0 [expr {[$box yMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y1 [expr {[$box yMax] + $reach}]
        for {set bx [expr {$x0 / $bucket_size}]} {$bx <= $x1 / $bucket_size} {incr bx} {
            for {set by [expr {$y0 / $bucket_size}]} {$by <= $y1 / $bucket_size} {incr by} {
                if {![dict exists $buckets $bx,$by]} {
                    continue
                }
                foreach other [dict get $buckets $bx,$by] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1
                            || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
                        continue
                    }
                    if {[[$other getMaster] isBlock]} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
                                && [$net getWire] ne "NULL"} {
                            dict set neighbours [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    dict for {name net} $neighbours {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco $mode: wires of [dict size $neighbours] nets beside the changed cells removed"
}
global_connect

# ROUTING
# A full route removes every wire and routes the block again from a fresh global
# route: about 45 minutes, and on b08 the slack of the new route moved by up to 50 ps
# and 152 pins went over the slew limit, since the repairs before it had been judged
# with the nets they touched still unwired. An incremental route keeps every other
# wire: global routing runs afresh, and every net that still has its wires then loses
# its guides, since the router takes each net with guides for one to route. Should the
# router still stop on a pin without an access point (DRT-1231), that net loses its
# wires too, and routing starts again, at most three times.
set violations -
if {$route ne ""} {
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
    }
    set drc_file $build_dir/eco_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        global_route -allow_congestion -verbose
        set route_log [utl::teeStringEnd]
        if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
            error "no congestion report from global_route"
        }
        set cleared 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
                $net clearGuides
                incr cleared
            }
        }
        puts "eco $mode: global route overflow $overflow, [llength [unrouted_nets]] nets to route,\
            guides cleared on $cleared"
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
            set net [[$block findITerm $pin_name] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco $mode: $pin_name had no access point, [$net getName] routed again"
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
}

# REPORTS
# Written before extraction, which drops the router's patches. Nets left without wires
# count at their pins only until the last round.
write_db $::env(ECO_OUT)
if {$route ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/6_eco_out.spef
    read_spef -corner slow $build_dir/6_eco_out.spef
    read_spef -corner fast $build_dir/6_eco_out.spef
}
stage_summary $round $report_file - $violations [expr {[clock seconds] - $stage_start}]

# Spare cells on release 1.1's routed database: fill out, spares and their tie cells on free
# sites, only the tie nets routed. The finish places the fill again.
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/kit.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
set stage_start [clock seconds]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# FILL
# The finish places it again around the spares
remove_fillers
set start_cells [$block getInsts]
puts "eco spare_cells: [llength $start_cells] cells without fill"

# The tie nets stay within their group. Global routing reaches M5 only because the south
# pins and the macro pins lie on M4 and M5.
set_routing_layers -signal M2-M5 -clock M4-M7
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.15 M5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# CELL MAP
proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

set map_file $build_dir/spare_map.txt
set channel [open $map_file w]
set core [$block getCoreArea]
puts $channel "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst $start_cells {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        set kind macro
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set kind [expr {[regexp {^(SDF|DFF|DLL)} [$master getName]] ? "register" : "cell"}]
    } else {
        continue
    }
    set box [$inst getBBox]
    puts $channel "[$inst getName] $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $channel

set groups_file $build_dir/spare_groups.tsv
exec python3 [file dirname [info script]]/groups.py $map_file > $groups_file

# SPARES
# Every input of a group, the flops' clock and data included, goes to one of the group's
# tie cells, so that a metal change can cut any of them free. Outputs stay open.
set kinds {INV inv NAND2 nand2 NOR2 nor2 AOI22 aoi OAI22 oai XOR2 xor AO22 mux BUF buf DFF flop}
set inputs_per_tie 24
set new_cells {}
set tie_nets {}
set channel [open $groups_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match group* $line]} {
        continue
    }
    lassign [split $line \t] group type x y ties masters
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]

    set nets {}
    for {set k 0} {$k < $ties} {incr k} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${group}_tie$k]
        set net [odb::dbNet_create $block spare_${group}_zero$k]
        [$tie findITerm L] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend new_cells $tie
        lappend nets $net
        lappend tie_nets $net
    }

    set count [dict create]
    set pin_count 0
    set offset 0
    foreach name $masters {
        set master [$db findMaster ${name}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "eco spare_cells: no cell ${name}_ASAP7_75t_R"
        }
        set kind ""
        foreach {prefix label} $kinds {
            if {[string match $prefix* $name]} {
                set kind $label
                break
            }
        }
        dict incr count $kind
        set inst [odb::dbInst_create $block $master spare_${group}_${kind}_[expr {[dict get $count $kind] - 1}]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            [$inst findITerm [$mterm getName]] connect [lindex $nets [expr {$pin_count / $inputs_per_tie}]]
            incr pin_count
        }

        # A short column around the group's site, which legalizing spreads onto free sites
        incr offset
        set row [expr {($offset % 5) - 2}]
        set column [expr {$offset / 5}]
        $inst setLocation [expr {$x + $column * 1000}] [expr {$y + $row * 270}]
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
    }
    if {$pin_count > $ties * $inputs_per_tie} {
        error "eco spare_cells: group $group has $pin_count inputs for $ties tie cells"
    }
}
close $channel
puts "eco spare_cells: [llength $new_cells] cells, [llength $tie_nets] tie nets"

# PLACEMENT
# Every start cell is locked, so legalizing moves only the spares. A free site on each
# side leaves the router room to reach their pins.
foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
}
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Marked after their supply pins are joined, which global_connect skips on such cells
global_connect
foreach inst $new_cells {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set channel [open $build_dir/spare_cells.tsv w]
puts $channel "# Generated by eco/spare_cells/eco.tcl\ncell\tmaster\tx_um\ty_um"
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $channel

# ROUTING
# Only the tie nets are new. The detailed router takes every layer, so that the guides of
# the old nets on M4 to M7 stay legal.
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7

# A stop on a pin without access (DRT-1231) or a marker that outlasts the iterations takes
# the nets that it names out of their wires for one more route, at most three times
set drc_file $build_dir/spare_drc.rpt
set rerouted {}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter 20 -verbose 1} message]
    set route_log [utl::teeStringEnd]

    set names {}
    if {$failed} {
        foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $route_log] {
            lappend names [[[$block findITerm $pin_name] getNet] getName]
        }
        if {$names eq ""} {
            error $message
        }
    } elseif {[file exists $drc_file]} {
        foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $drc_file]] {
            foreach source $sources {
                if {[string match net:* $source]} {
                    lappend names [string range $source 4 end]
                }
            }
        }
    }
    set names [lsort -unique $names]
    if {$names eq "" || $attempt == 4} {
        break
    }
    puts "eco spare_cells: route $attempt left [llength $names] nets to route again: [join $names {, }]"
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}

# RESULT
set report ""
if {[file exists $drc_file]} {
    set report [exec cat $drc_file]
}
set markers [regexp -all -line {^\s*violation type:} $report]
set unrouted {}
foreach name [lsort -unique [concat [lmap net $tie_nets {$net getName}] $rerouted]] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
puts "eco spare_cells: $markers markers, [llength $unrouted] new or ripped nets without wires,\
    [llength [lsort -unique $rerouted]] old nets routed again"
if {$markers > 0 || [llength $unrouted] > 0} {
    error "eco spare_cells: routing left $markers markers and unrouted nets: $unrouted"
}
write_db $::env(ECO_OUT)
puts "eco spare_cells: [expr {[clock seconds] - $stage_start}] s"

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/pins.tcl
source $script_dir/scan_element.tcl

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDefUnits])}]
set misses {}

proc miss {text} {
    global misses
    lappend misses $text
    puts "MISS  $text"
}

proc figure {name value} {
    puts [format "%-28s %s" $name $value]
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# OUTLINE AND UTILIZATION
# The 54% target holds for the floorplan as the flow sized it from the first synthesis
# (cells, taps and macros over the core). The core width is rounded up to eight sites and
# the tap area is estimated before the taps are placed, which moves the figure by less than
# 0.2 points, so 0.5 points are accepted. Scan swap and repair add cells later, so the
# placed figure is only reported.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set aspect [expr {$core_width / $core_height}]
figure core_um [format "%.2f x %.2f" $core_width $core_height]

# The outline was frozen with the RTL, see the specification, section Floorplan
set frozen_die {0 0 203904 108000}
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
figure die_um [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]
if {[lmap value $die_box {expr {round($value * 1000 / $dbu)}}] ne $frozen_die} {
    miss "die ([lmap value $die_box {um $value}]) differs from the frozen outline, 203.904 x 108.000 um"
}
figure placed_utilization_pct [format "%.2f" [expr {100.0 * $cell_area / $core_area}]]
figure aspect_ratio [format "%.3f" $aspect]
if {$aspect < 1.8 || $aspect > 2.2} {
    miss [format "aspect ratio %.3f, target 2.0 within 0.2" $aspect]
}

set floorplan_odb [file join [file dirname $::env(PLACED_ODB)] 2_floorplan.odb]
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set floorplan_odb $::env(FLOORPLAN_ODB)
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set floorplan_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set floorplan_area [expr {$floorplan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_utilization [expr {100.0 * $floorplan_area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
figure floorplan_utilization_pct [format "%.2f" $floorplan_utilization]
if {abs($floorplan_utilization - 54.0) > 0.5} {
    miss [format "floorplan utilization %.2f%%, target 54%% within 0.5 points" $floorplan_utilization]
}
if {[$floorplan_core xMin] != [$core xMin] || [$floorplan_core yMin] != [$core yMin]
        || [$floorplan_core xMax] != [$core xMax] || [$floorplan_core yMax] != [$core yMax]} {
    miss "the core differs from the floorplan's in $floorplan_odb"
}

# MACROS
# Pairs west to east: the left macro mirrored (MY), the right one not (R0),
# pin edges facing across a channel of 12 to 16 um
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
figure macros [llength $macros]
if {[llength $macros] != 8} {
    miss "[llength $macros] macros, 8 planned"
}
foreach inst $macros {
    set box [$inst getBBox]
    set gap [um [expr {[$core yMax] - [$box yMax]}]]
    figure "macro [$inst getName]" [format "%s x %.2f north gap %.2f" [$inst getOrient] [um [$box xMin]] $gap]
    if {[$inst getOrient] ni {R0 MY}} {
        miss "[$inst getName] is [$inst getOrient], only R0 and MY are allowed"
    }
    if {$gap < 0 || $gap > 2.16} {
        miss [format "%s lies %.2f um below the north edge of the core" [$inst getName] $gap]
    }
}
foreach {left right} $macros {
    if {$right eq ""} {
        break
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    figure "channel [$left getName]" [format "%.2f um" $channel]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        miss "[$left getName] and [$right getName] do not face each other (MY then R0)"
    }
    if {$channel < 12.0 || $channel > 16.0} {
        miss [format "channel of %.2f um between %s and %s" $channel [$left getName] [$right getName]]
    }

    # KEEP-OUTS
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [[$left getBBox] xMax] && [$box xMax] >= [[$right getBBox] xMin] && [$box yMax] > [[$left getBBox] yMin]} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "no placement blockage over the channel of [$left getName]"
    }
}

# PINS
# South pins on their layer in the listed order west to east, west pins
# north to south, with tck at the south end
set bus_bits [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        set base $name
        set index 0
    }
    dict lappend bus_bits $base [list $index $name]
}

proc expand {bases} {
    global bus_bits
    set names {}
    foreach base $bases {
        if {![dict exists $bus_bits $base]} {
            miss "$base is in the pin list and is no port"
            continue
        }
        foreach bit [lsort -integer -index 0 [dict get $bus_bits $base]] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

proc check_edge {names layer side} {
    global block die
    set last ""
    foreach name $names {
        set bterm [$block findBTerm $name]
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            miss "$name has no pin"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set pin_layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$pin_layer ne $layer} {
            miss "$name on $pin_layer, $layer planned"
        }
        if {$side eq "south" && [$box yMin] != [$die yMin] || $side eq "west" && [$box xMin] != [$die xMin]} {
            miss "$name is not on the $side edge"
        }
        set position [expr {$side eq "south" ? $x : -$y}]
        if {$last ne "" && $position <= $last} {
            miss "$name is out of order on the $side edge"
        }
        set last $position
    }
    figure "$side pins" "[llength $names] on $layer"
}

if {$south_layer ne "M5" || $west_layer ne "M4"} {
    miss "pin layers are $south_layer south and $west_layer west, M5 and M4 planned"
}
if {[lindex $west_pins end] ne "tck"} {
    miss "tck is not at the south end of the west edge"
}
set south_names [expand $south_pins]
set west_names [expand $west_pins]
check_edge $south_names $south_layer south
check_edge $west_names $west_layer west
# The power grid adds VDD and VSS as ports
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {[llength $south_names] + [llength $west_names] != $signal_ports} {
    miss "$signal_ports signal ports, [expr {[llength $south_names] + [llength $west_names]}] in the pin lists"
}

# ROUTING LAYERS
# Signals route on M1 to M7. The block's own range may be narrower (route.tcl starts
# signal routing on M2), never wider.
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set m1_level [[$tech findLayer M1] getRoutingLevel]
set m7_level [[$tech findLayer M7] getRoutingLevel]
figure signal_layers "$lowest to $highest"
if {$lowest < $m1_level || $highest > $m7_level} {
    miss "signal routing layers are levels $lowest to $highest, within M1 to M7 planned"
}

# On a routed layout, every wire and via of the signal nets in the DEF written with the
# database must lie on M1 to M7 (vias V1 to V6)
if {[info exists ::env(ROUTED_DEF)]} {
    set allowed {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
    set counts [dict create]
    set in_nets 0
    set seen_nets 0
    set def [open $::env(ROUTED_DEF)]
    while {[gets $def line] >= 0} {
        if {[regexp {^NETS\s+\d+} $line]} {
            set in_nets 1
            set seen_nets 1
            continue
        }
        if {[regexp {^END NETS} $line]} {
            set in_nets 0
            continue
        }
        if {!$in_nets} {
            continue
        }
        # Routing statements: + ROUTED LAYER ..., NEW LAYER ..., and after a point a
        # patch (RECT), a mask, or a via, whose name gives its two metals (VIA23 is V2).
        # Any other via name counts under its own name, which is then a miss.
        foreach {- layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
            dict incr counts $layer
        }
        foreach {- name} [regexp -all -inline {\)\s+([A-Za-z]\S*)} $line] {
            if {$name in {RECT MASK VIRTUAL}} {
                continue
            }
            if {[regexp {^VIA(\d)(\d)$} $name -> lower upper] && abs($upper - $lower) == 1} {
                dict incr counts V[expr {min($lower, $upper)}]
            } else {
                dict incr counts $name
            }
        }
    }
    close $def
    if {!$seen_nets} {
        miss "$::env(ROUTED_DEF) has no NETS section"
    } elseif {[dict size $counts] == 0} {
        miss "$::env(ROUTED_DEF) has no routed signal net"
    }
    dict for {layer count} $counts {
        figure "routed $layer" $count
        if {$layer ni $allowed} {
            miss "$count signal wires or vias on $layer, M1 to M7 planned"
        }
    }
}

# SCAN
# The controllers' own flops stay off the chains and may keep plain flops. So do the spare
# flops, which are not scanned (specification, Spare cells). A spare flop that an ECO has
# used (its clock pin is off the tie nets) must be on a chain, and is then a scan flop.
set scan_flops {}
set plain_flops {}
set used_spare_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[string match DFFHQN* $master] && [regexp {^spare_[rcb][0-9]+_flop_[0-9]+$} [$inst getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        set tie [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
        if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
            incr spare_flops
        } else {
            lappend used_spare_flops $inst
        }
    } elseif {[string match DFFHQN* $master] && ![string match u_*_clock.* [$inst getName]]} {
        lappend plain_flops $inst
    }
}

# A chain runs from scan_in[i] through SI pins to scan_out[i]; buffers,
# inverters and lockup latches may sit between the flops. A flop's output
# also feeds functional buffers, so the SI pin or latch is searched for
# breadth first through the buffers and inverters behind the net. A plain flop
# behind an ECO's scan mux (scan_element.tcl) is a stage of the chain as well.
proc buffered_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets] && [llength $nets] < 64} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# The flop behind a scan mux whose scan data pin is the given one
proc mux_flop {mux iterm} {
    foreach output [$mux getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [scan_element_input [$load getInst]] eq $iterm} {
                return [$load getInst]
            }
        }
    }
    return ""
}

proc next_stage {net} {
    foreach candidate [buffered_nets $net] {
        foreach iterm [$candidate getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match AO22x* $master] && [scan_mux_data $inst] eq $pin} {
                set inst [mux_flop $inst $iterm]
                if {$inst eq ""} {
                    continue
                }
            } elseif {!([string match SDFH* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D")} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    return [list $inst [$output getNet]]
                }
            }
        }
    }
    return {}
}

proc reaches_port {net name} {
    foreach candidate [buffered_nets $net] {
        foreach bterm [$candidate getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
    }
    return 0
}

# Before stitching one tie net reaches every SI pin, so each net is looked at once
set driven_nets [dict create]
proc driven {iterm} {
    global driven_nets
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[dict exists $driven_nets $net]} {
        return [dict get $driven_nets $net]
    }
    set result [expr {[llength [$net getBTerms]] > 0}]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} {
            set result 1
            break
        }
    }
    dict set driven_nets $net $result
    return $result
}

set stitched 0
foreach inst $scan_flops {
    if {[driven [$inst findITerm SI]]} {
        incr stitched
    }
}
set chain_lengths {}
set chained_flops {}
if {$stitched > 0} {
    for {set i 0} {$i < 8} {incr i} {
        set net [[$block findBTerm "scan_in\[$i\]"] getNet]
        set length 0
        while {$net ne "NULL" && [llength [set step [next_stage $net]]]} {
            lassign $step inst net
            if {![string match DLL* [[$inst getMaster] getName]]} {
                incr length
                lappend chained_flops $inst
            }
            if {$length > [llength $scan_flops] + [llength $used_spare_flops]} {
                break
            }
        }
        set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$i\]"]}]
        lappend chain_lengths [list $length $ends_at_port]
    }
}

# Used spare flops and any other plain flop behind a scan mux count where the chains
# found them
set eco_scan_flops {}
foreach inst [concat $used_spare_flops $plain_flops] {
    if {$inst in $chained_flops} {
        lappend eco_scan_flops $inst
    }
}
set unscanned_spares {}
foreach inst $used_spare_flops {
    if {$inst ni $eco_scan_flops} {
        lappend unscanned_spares $inst
    }
}
set plain_count [expr {[llength $plain_flops] + [llength $used_spare_flops] - [llength $eco_scan_flops]}]
figure scan_flops [expr {[llength $scan_flops] + [llength $eco_scan_flops]}]
figure plain_flops $plain_count
figure spare_flops $spare_flops
if {[llength $used_spare_flops] > 0} {
    figure used_spare_flops "[llength $used_spare_flops], [llength $unscanned_spares] on no chain"
}
foreach inst $eco_scan_flops {
    figure "scan mux flop" [$inst getName]
}
foreach inst $unscanned_spares {
    figure "unscanned spare flop" [$inst getName]
}
if {[llength $scan_flops] == 0 || $plain_count > 0} {
    miss "$plain_count functional flops are not scan flops"
}

figure stitched_flops $stitched
if {$stitched > 0} {
    set chains 0
    set i 0
    foreach chain $chain_lengths {
        lassign $chain length ends_at_port
        figure "chain $i" "$length flops[expr {$ends_at_port ? "" : ", not at scan_out"}]"
        if {$length > 0 && $ends_at_port} {
            incr chains
        }
        incr i
    }
    if {$chains != 8} {
        miss "$chains complete scan chains, 8 planned"
    }
} else {
    figure chains "not stitched yet"
}

# VERDICT
if {[llength $misses] > 0} {
    puts "floorplan check: [llength $misses] misses"
    exit 1
}
puts "floorplan check: passed"
exit 0

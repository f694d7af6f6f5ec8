# QUEUE_LEVEL on release 1.0's routed database: new cells on free sites beside their loads,
# only the changed nets routed again. The repair rounds and the finish of release 1.0 follow.
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/kit.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
set stage_start [clock seconds]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# The new nets are globally routed on M2 to M5 alone. With M6 and M7 as well, their
# guides crossed the block on M6, and the router left cut spacing markers on V5 that
# outlasted every iteration and three routes with the nets in them removed.
set_routing_layers -signal M2-M5 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# FILL
# Fillers go, since the new cells take their sites, and the finish places them again
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco queue_level: $fillers fillers removed"

set start_cells [$block getInsts]
global_route -start_incremental

# The database keeps the netlist's escaped brackets in flop names
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco queue_level: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin_name} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco queue_level: $inst_name/$pin_name has no net"
    }
    return [$iterm getNet]
}

set new_cells {}
set new_nets {}

# A new cell with its pins on the given nets, placed at x y (um) before legalizing
proc add_cell {name master_name connections x y} {
    global db block new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco queue_level: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    set dbu [$block getDefUnits]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

proc add_net {name} {
    global block new_nets
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
    return $net
}

proc center {inst_names} {
    set dbu [[ord::get_db_block] getDefUnits]
    set x 0.0
    set y 0.0
    foreach name $inst_names {
        set box [[find_inst $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [list [expr {$x / [llength $inst_names]}] [expr {$y / [llength $inst_names]}]]
}

# ADDRESS DECODE (pclk)
# The held index flops take the buffered address bits 2 to 7 at their D pins. 0x244
# differs from REPORT_DROP_COUNT (0x240) in bit 2 alone, so the decode gates read bit 2
# as 0 whenever bits 7:3 are 01000: sys_hit then covers 0x244, and no other address
# decodes differently, since no pclk or rx register has those bits. The held index
# flops keep the true bit, so the sys side serves index 17.
set address {}
foreach bit {2 3 4 5 6 7} {
    dict set address $bit [pin_net "u_apb_regs.sys_held_index\[[expr {$bit - 2}]\]_reg" D]
}
set address_2 [dict get $address 2]
set held_pins {}
set decode_pins {}
foreach iterm [$address_2 getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    if {[string match {u_apb_regs.*_held_index\\\[0\\\]_reg} [[$iterm getInst] getName]]} {
        lappend held_pins [[$iterm getInst] getName]
    } else {
        lappend decode_pins $iterm
    }
}
if {[llength $held_pins] != 2 || [llength $decode_pins] == 0} {
    error "eco queue_level: address bit 2 feeds [llength $held_pins] held index flops and [llength $decode_pins] other pins"
}
set decode_names {}
foreach iterm $decode_pins {
    lappend decode_names [[$iterm getInst] getName]
}
lassign [center $decode_names] x y

set bit_6_low [add_net eco_address_6_low]
set not_0x240 [add_net eco_address_not_0x240]
set decode_bit_2 [add_net eco_address_2_decode]
add_cell eco_address_6_inverter INVx1_ASAP7_75t_R [list A [dict get $address 6] Y $bit_6_low] $x $y
add_cell eco_address_match OR5x1_ASAP7_75t_R [list A [dict get $address 7] B $bit_6_low \
    C [dict get $address 5] D [dict get $address 4] E [dict get $address 3] Y $not_0x240] $x $y
add_cell eco_address_2_gate AND2x2_ASAP7_75t_R [list A $address_2 B $not_0x240 Y $decode_bit_2] $x $y
foreach iterm $decode_pins {
    $iterm disconnect
    $iterm connect $decode_bit_2
}
puts "eco queue_level: address bit 2 moved to [llength $decode_pins] decode pins ([join $decode_names {, }])"

# INDEX 17 (sys)
# sys_index 0010001, from the flops' inverted outputs
set index_names {}
foreach bit {0 1 2 3 4 5 6} {
    set name "u_apb_regs.sys_index\[$bit\]_reg"
    lappend index_names $name
    dict set index_low $bit [pin_net $name QN]
}
lassign [center $index_names] x y
set index_ones [add_net eco_index_ones]
set index_zeros [add_net eco_index_zeros]
set index_other [add_net eco_index_not_17]
add_cell eco_index_ones_gate NOR2x1_ASAP7_75t_R [list A [dict get $index_low 0] B [dict get $index_low 4] \
    Y $index_ones] $x $y
add_cell eco_index_zeros_gate AND5x1_ASAP7_75t_R [list A [dict get $index_low 1] B [dict get $index_low 2] \
    C [dict get $index_low 3] D [dict get $index_low 5] E [dict get $index_low 6] Y $index_zeros] $x $y
add_cell eco_index_gate NAND2x2_ASAP7_75t_R [list A $index_ones B $index_zeros Y $index_other] $x $y

# READ DATA (sys)
# Every other index reads 0 in these bits, so the level is ORed in ahead of each read
# data flop, whose clock gate already enables it in the access step. The level gate
# sits at its counter flop, so that the counter's own net gains only a short branch.
# On the first trial, with the gate at the read flop, the counters' nets were routed
# again across the block and kept ten markers through 64 router iterations.
set level_bits {}
foreach bit {0 1 2 3 4 5 6} {
    lappend level_bits $bit "u_grant_queue.total_count\[$bit\]_reg"
    lappend level_bits [expr {$bit + 16}] "u_report_queue.queue_count\[$bit\]_reg"
}
foreach {bit counter} $level_bits {
    set flop_name "u_apb_regs.sys_read_data\[$bit\]_reg"
    set flop [find_inst $flop_name]
    set data_pin [$flop findITerm D]
    set register_value [$data_pin getNet]
    set level [add_net "eco_level_$bit"]
    set read_value [add_net "eco_read_value_$bit"]
    lassign [center [list $counter]] x y
    add_cell "eco_level_gate_$bit" NOR2x2_ASAP7_75t_R [list A $index_other B [pin_net $counter QN] Y $level] $x $y
    lassign [center [list $flop_name]] x y
    add_cell "eco_read_value_gate_$bit" OR2x2_ASAP7_75t_R [list A $register_value B $level Y $read_value] $x $y
    $data_pin disconnect
    $data_pin connect $read_value
}
puts "eco queue_level: [llength $new_cells] cells and [llength $new_nets] nets added"

# PLACEMENT
# Every start cell is locked, so legalizing moves only the new ones. A free site on
# each side of a new cell leaves the router room to reach its pins.
foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
}
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set dbu [$block getDefUnits]
set channel [open $build_dir/eco_queue_level_cells.tsv w]
puts $channel "# Generated by eco/queue_level/eco.tcl\ncell\tmaster\tx_um\ty_um"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $channel [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel

# ROUTING
# Each net on a new cell loses its wires, and the incremental global route and the
# detailed router route only those
set touched [dict create]
foreach inst $new_cells {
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
puts "eco queue_level: [dict size $touched] nets to route again"

global_route -end_incremental

# The detailed router takes every layer of the block, so that the old nets' guides on M6
# and M7 stay legal
set_routing_layers -signal M2-M7 -clock M4-M7

# The router computes access points only for the pins of the nets that it was given.
# When it rips up a neighbouring net to clear a short, it can stop on one of that net's
# pins (DRT-1231), as in release 1.0's ECO stage. The wires that it does not own stay
# fixed, so a marker against one of them can outlast every iteration. Either way, the
# nets named in the stop or in the markers lose their wires, and the route starts
# again, at most four times.
set drc_file $build_dir/eco_queue_level_drc.rpt
proc marker_nets {drc_file} {
    set names {}
    if {[file exists $drc_file]} {
        foreach {line names_text} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $drc_file]] {
            foreach source $names_text {
                if {[string match net:* $source]} {
                    lappend names [string range $source 4 end]
                }
            }
        }
    }
    return [lsort -unique $names]
}

for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter 20 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
        set pin_names {}
        foreach {line pin_name} [regexp -all -inline {ERROR DRT-1231\] Pin (\S+) does not have access point} $route_log] {
            lappend pin_names $pin_name
        }
        if {[llength $pin_names] == 0} {
            error $message
        }
        set nets {}
        foreach pin_name $pin_names {
            lappend nets [[$block findITerm $pin_name] getNet]
            puts "eco queue_level: DRT-1231 on $pin_name"
        }
    } else {
        set nets {}
        foreach name [marker_nets $drc_file] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL"} {
                error "eco queue_level: marker on net $name, which is not in the block"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} {
            break
        }
    }
    if {$attempt >= 4} {
        break
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] $net
    }
    puts "eco queue_level: attempt $attempt, [llength $nets] nets routed again: [join [lsort [lmap net $nets {$net getName}]] {, }]"
}

set violations 0
if {[file exists $drc_file]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $drc_file]]]
}
set waiting 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr waiting
    }
}
puts "eco queue_level: $violations markers, $waiting nets without wires after routing"
if {$waiting > 0 || $violations > 0} {
    error "eco queue_level: routing left $violations markers and $waiting nets without wires"
}
set channel [open $build_dir/eco_queue_level_nets.txt w]
puts $channel "# Generated by eco/queue_level/eco.tcl"
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
write_db $::env(ECO_OUT)
puts "eco queue_level: [expr {[clock seconds] - $stage_start}] s"

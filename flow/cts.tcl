set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
set stage_start [clock seconds]

read_db $build_dir/4_scan.odb
source $flow_dir/corners.tcl
read_lef $clock_cell_lef
source $flow_dir/constraints.tcl
source $flow_dir/report.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/clock_build.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Clock wires are estimated on M5, which has 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK ROOTS
set root_pins {u_sys_clock.u_mux.u_ao22/Y u_rx_clock.u_mux.u_ao22/Y u_pclk_mux.u_mux.u_ao22/Y}
set root_nets {}
foreach name $root_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no clock root at $name"
    }
    lappend root_nets [$iterm getNet]
}

# CLOCK CONTROLLERS
# The placer keeps each controller beside the tck port at the west edge, so the sys_clk
# and rx_clk trees started there. Each controller moves to the centre of its registers,
# which leaves the wire from the clock port as the only long one ahead of the root.
proc sink_centre {net} {
    set queue [list $net]
    set seen [dict create]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential] || [$master isBlock]} {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    incr count
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
            }
        }
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

# Synthesis flattens the controllers, so their gates lose the controller's name. A gate
# goes with its controller when every load of its output is a cell of the controller or
# another such gate. In b06 those gates stayed at the west edge, and their nets broke
# the slew limit on 658 pins.
proc controller_cells {controller} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[string match $controller.* [$inst getName]]} {
            dict set members [$inst getName] $inst
        }
    }
    set added 1
    while {$added > 0} {
        set added 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[dict exists $members [$inst getName]] || [$master isBlock] || [$master isSequential]
                    || [$master getType] ne "CORE" || [$inst isFixed]} {
                continue
            }
            set outputs 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] > 0} {
                    set inside 0
                }
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                        set inside 0
                    }
                }
            }
            if {$outputs > 0 && $inside} {
                dict set members [$inst getName] $inst
                incr added
            }
        }
    }
    return [dict values $members]
}

set controller_members [dict create]
foreach controller {u_sys_clock u_rx_clock} {
    set root [[$block findITerm $controller.u_mux.u_ao22/Y] getNet]
    lassign [sink_centre $root] x y count
    set cells [controller_cells $controller]
    dict set controller_members $controller $cells
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "cts: [llength $cells] cells of $controller and its gates moved to the centre of $count sinks,\
        [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] um"
}
# Each clock port's buffer goes beside its pin, so that the buffer rather than the port
# drives the long net to the controller. That took 25 to 30 ps off each tree's insertion.
foreach name {sys_clk rx_clk pclk tck} {
    set bterm [$block findBTerm $name]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        error "$name has no port buffer of its own"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set inst [[lindex $loads 0] getInst]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
}

# SCAN ENABLE TO THE CONTROLLERS
# Each controller samples scan_en on the falling tck edge, which leaves about 300 ps
# after the port budget. Hold repair in shift put eight delay cells on the scan_en stem
# that also feeds the scan flops, and the controllers' first flops missed setup by up
# to 284 ps in b08. They get a buffer of their own beside the port.
set scan_enable_port [[$block findBTerm scan_en] getNet]
set bpin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set dbu [$block getDefUnits]
set retime_pins {}
foreach controller {u_sys_clock u_rx_clock} {
    set iterm [$block findITerm $controller.se_1_reg/D]
    $iterm disconnect
    $iterm connect $scan_enable_port
    lappend retime_pins [get_pins $controller.se_1_reg/D]
}
estimate_parasitics -placement
insert_buffer -load_pins $retime_pins -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list [expr {[$bpin_box xMax] / double($dbu)}] [expr {[$bpin_box yMin] / double($dbu)}]] \
    -buffer_name scan_en_retime -net_name scan_en_retime

# CLOCK PATH CELLS
# The controllers' gate and mux, and the clock ports' buffers, go to SLVT as well
set swapped {}
foreach controller {u_sys_clock u_rx_clock u_pclk_mux} {
    foreach name {u_gate.u_icg u_mux.u_ao22} {
        set inst [$block findInst $controller.$name]
        if {$inst ne "NULL"} {
            lappend swapped $inst
        }
    }
}
foreach name {sys_clk rx_clk pclk tck} {
    lappend swapped [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
}
foreach inst $swapped {
    regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "[$inst getName] has no SLVT twin $name"
    }
}
puts "cts: [llength $swapped] controller and port cells to SLVT"
estimate_parasitics -placement

# TCK TRUNKS AND PORT NETS
# tck reaches each controller over 150 um or so from the west edge, and each fast clock
# crosses 50 to 80 um from its port buffer to its controller. With one buffer at the tck
# pin, the controllers' tck flops saw 230 ps of slew at TT. Each such net gets a chain of
# strong buffers, one at least every 50 um, and is routed with double spacing.
set trunk_spacing 100.0
set trunk_master BUFx16f_ASAP7_75t_SL
set trunk_nets {}
set tck_buffer [[lindex [[[$block findBTerm tck] getNet] getITerms] 0] getInst]
set tck_net [[$tck_buffer findITerm Y] getNet]
dict for {controller cells} $controller_members {
    set names [lmap inst $cells {$inst getName}]
    set loads {}
    foreach iterm [$tck_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] in $names} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    lassign [[lindex $cells 0] getLocation] end_x end_y
    lappend trunk_nets {*}[repeat_clock_net tck_trunk_$controller $tck_buffer $loads $end_x $end_y \
        $trunk_spacing $trunk_master]
}
foreach {port controller} {sys_clk u_sys_clock rx_clk u_rx_clock} {
    set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set loads {}
    foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    lassign [[lindex [dict get $controller_members $controller] 0] getLocation] end_x end_y
    lappend trunk_nets {*}[repeat_clock_net ${port}_trunk $port_buffer $loads $end_x $end_y \
        $trunk_spacing $trunk_master]
}
puts "cts: [llength $trunk_nets] tck and port trunk buffers"
detailed_placement
estimate_parasitics -placement
# The nets from the scan_en buffer at the west edge to the moved controllers are long now
repair_design
detailed_placement
estimate_parasitics -placement

# TREE
# Built by script below each controller: registers in clusters of 16 within 25 um on a
# leaf buffer, each clock gate copied once for each such cluster of its registers, so
# that gated and free registers sit at the same depth, then branch buffers over groups
# of eight up to a root buffer beside the controller
set tree_options {
    leaf_size 16
    leaf_span 25
    leaf_buffer BUFx12f_ASAP7_75t_SL
    gate_size 16
    gate_cell ICGx5_ASAP7_75t_SL
    branch_size 8
    branch_buffers {BUFx24_ASAP7_75t_SL}
    root_fanout 6
    root_buffer BUFx24_ASAP7_75t_SL
}
foreach domain {sys_clk rx_clk pclk} root $root_nets {
    build_clock_tree $domain $root $tree_options
}
global_connect
detailed_placement

# Every clock net from the ports down to the leaf buffers keeps its layer's own width
# and gets double spacing on M4 to M7. The LEF's width table allows 24, 120, 216 nm and
# so on for M4 and M5 (32, 160, 288 nm for M6 and M7), so the double width used before
# is not among its widths, and at that width its spacing table asks 72 nm from any
# neighbour. The ECO's router left one M4 wire 60 nm from such a tck trunk (b13), and
# branch nets of double width left 27 RECTONLY markers on M5 (b10). At the layer's own
# width the wide-metal row of the table never applies.
set tech [ord::get_db_tech]
set single_widths {}
set ndr_spacings {}
foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    lappend single_widths $layer_name $width
    lappend ndr_spacings $layer_name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -width $single_widths -spacing $ndr_spacings
create_ndr -name clock_branch -width $single_widths -spacing $ndr_spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set branch_nets {}
foreach level [array names ::clock_build_levels] {
    lappend branch_nets {*}$::clock_build_levels($level)
}
foreach net $branch_nets {
    assign_ndr -ndr clock_branch -net [$net getName]
}
puts "cts: [llength $trunk_nets] trunk nets with double spacing,\
    [llength $branch_nets] root and branch nets with double spacing"

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# CONSTRAINTS ON THE TREE
# The port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
estimate_parasitics -placement

# LEAF SLEW
# One leaf of the first tree drove 19 registers spread over the payload buffer, whose
# clock pins saw 84 ps of slew at TT against sign-off's 60. A leaf whose registers see
# more than 70 ps at SS gets a copy of its buffer, which takes the farther half of them.
set leaf_slew_limit 70.0
set leaf_copies 0
set split_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $leaf_slew_limit} {
        set net [get_nets -of_objects $pin]
        dict set split_nets [get_full_name $net] $net
    }
}
dict for {name net} $split_nets {
    set db_net [$block findNet $name]
    set driver [$db_net getFirstOutput]
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        puts "cts: leaf net $name is not driven by a buffer"
        continue
    }
    set sinks {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set sinks [lsort -real -index 1 [lmap sink $sinks {
        list [lindex $sink 0] [expr {abs([lindex $sink 1] - $leaf_x) + abs([lindex $sink 2] - $leaf_y)}] \
            [lindex $sink 1] [lindex $sink 2]
    }]]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set copy [odb::dbInst_create $block [$leaf getMaster] ${name}_copy]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${name}_copy]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
        lassign $sink iterm distance x y
        $iterm disconnect
        $iterm connect $copy_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $copy setPlacementStatus PLACED
    incr leaf_copies
}
puts "cts: $leaf_copies leaf buffers copied for slew"
global_connect
detailed_placement
estimate_parasitics -placement

# REPAIR
# Setup first, on every failing endpoint, then hold with setup kept. Hold repair that
# was allowed to break setup put delay cells on shared stems of paths to the state
# banks' address pins, and cost 140 ps of setup.
repair_timing -setup -repair_tns 100

# The platform's *xp* pattern bars the delay cells, which give a hold repair about twice
# a small buffer's delay for each cell placed. The two slower ones overshoot.
set delay_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 25
set_dont_use $delay_cells
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
source $flow_dir/check_supply.tcl

# REPORTS
write_db $build_dir/5_cts.odb
estimate_parasitics -placement
set report_file $build_dir/cts.rpt
file delete $report_file
foreach command {
    {report_clock_latency -digits 1}
    {report_clock_skew -digits 1}
    report_design_area
    {report_checks -path_delay max -group_path_count 1 -format end}
    {report_checks -path_delay min -group_path_count 1 -format end}
    {report_check_types -max_slew -max_capacitance -max_fanout}
} {
    tee -file $report_file -append $command
}
stage_summary cts $report_file - - [expr {[clock seconds] - $stage_start}]

# Release 1.4's second late round, on the first round's layout (6_late.odb) and sign-off's
# SS parasitics of it. Release 1.0's ECO round (flow/eco.tcl) gives the setup, the checks
# that decide whether to repair, the legalization of new cells and the incremental route.
# In place of its generic repairs, which size and buffer the nets that they change on no
# parasitics at all (EST-0027), this round makes three edits whose effect does not rest on
# an estimate:
# - grant_tready: the gate that drives the port's output buffer is placed beside that
#   buffer, and each of its inputs is driven from its source by a chain of repeaters of
#   its own, one for each 60 um or part of it. The source is the first cell that is not a
#   buffer, walking back from the gate's input. Without the chains the reset's branch
#   reaches the gate through the reset's buffer tree, and init_busy's crosses the block.
# - slew: each net with load pins over the slew limit gets a buffer halfway between its
#   driver and those loads, and the buffer drives them. A long branch's wire, not its
#   driver, sets the slew at its far loads, so the driver is not resized.
# - hold: repair_timing -hold with the round's margin, as in the first round.
# The spare flops' tied pins are kept out of the timing setup check, as in the finish.
set here [file dirname [file normalize [info script]]]

proc late2_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc late2_cut {text marker path} {
    set at [string first $marker $text]
    if {$at < 0} {
        error "eco4 late2 round: no line '$marker' in $path"
    }
    return $at
}

set spare_finish [file join $here .. spare_cells finish.tcl]
set finish_text [late2_text $spare_finish]
eval [string range $finish_text 0 [expr {[late2_cut $finish_text \
    {source [file join [file dirname [info script]] .. .. flow finish.tcl]} $spare_finish] - 1}]]

set eco_script [file normalize [file join $here .. .. flow eco.tcl]]
set eco_text [late2_text $eco_script]
set repair_at [late2_cut $eco_text "if \{\$electrical > 0\} \{" $eco_script]
set legalize_at [late2_cut $eco_text "# Only new and resized cells are legalized" $eco_script]
if {[string first "set before \[dict create\]" [string range $eco_text 0 $repair_at]] < 0} {
    error "eco4 late2 round: flow/eco.tcl records the cells after its repair point"
}

# EDITS
set late2_dbu 0
proc late2_at {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($::late2_dbu)}] [expr {$y / double($::late2_dbu)}]]
}

proc late2_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc late2_is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# A new buffer at x, y (um), its input on in_net and its output on a new net, name_out. A
# net that has an instance's name reads wrongly from SPEF: OpenSTA takes the net's inner
# nodes (name:number) for that instance's pins and leaves the loads without wire.
proc late2_buffer {name master_name in_net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco4 late2 round: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $::late2_dbu)}] [expr {round($y * $::late2_dbu)}]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out
    return $out
}

# Moves a load pin to another net. The net that it leaves loses its wires, so that no
# wire stays behind to the pin's old place.
proc late2_move_load {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {[$old getWire] ne "NULL"} {
        odb::dbWire_destroy [$old getWire]
    }
}

proc late2_grant_tready {} {
    set block [ord::get_db_block]
    set port [$block findBTerm grant_tready]
    set port_driver [late2_driver [$port getNet]]
    if {$port_driver eq "NULL" || ![late2_is_buffer [$port_driver getInst]]} {
        error "eco4 late2 round: grant_tready is not driven by an output buffer"
    }
    set out_buffer [$port_driver getInst]
    set gate_driver [late2_driver [[$out_buffer findITerm A] getNet]]
    if {$gate_driver eq "NULL"} {
        error "eco4 late2 round: the output buffer of grant_tready has no driver"
    }
    set gate [$gate_driver getInst]
    lassign [late2_at $out_buffer] bx by
    set gate_width [expr {[[$gate getMaster] getWidth] / double($::late2_dbu)}]
    set gx [expr {$bx - $gate_width}]
    set gy $by
    puts "eco4 late2 round: grant_tready's gate [$gate getName] ([[$gate getMaster] getName])\
        from [late2_at $gate] to about $gx $gy, beside [$out_buffer getName]"
    $gate setLocation [expr {round($gx * $::late2_dbu)}] [expr {round($gy * $::late2_dbu)}]
    set chain 0
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set driver [late2_driver [$iterm getNet]]
        set skipped 0
        set first_buffer NULL
        while {$driver ne "NULL" && [late2_is_buffer [$driver getInst]]} {
            set first_buffer [$driver getInst]
            set driver [late2_driver [[$first_buffer findITerm A] getNet]]
            incr skipped
        }
        if {$driver eq "NULL"} {
            error "eco4 late2 round: no source for [$gate getName]/[[$iterm getMTerm] getName]"
        }
        set source [$driver getInst]
        set tap $driver
        # A buffer within 5 um of the source (beside a flop's QN, for instance) is tapped
        # in the source's place, so that the chain adds no load to the source
        if {$first_buffer ne "NULL"} {
            lassign [late2_at $source] sx sy
            lassign [late2_at $first_buffer] fx fy
            if {abs($fx - $sx) + abs($fy - $sy) <= 5.0} {
                set tap [$first_buffer findITerm Y]
                incr skipped -1
            }
        }
        set tap_inst [$tap getInst]
        lassign [late2_at $tap_inst] sx sy
        set reach [expr {abs($sx - $gx) + abs($sy - $gy)}]
        set count [expr {max(1, int(ceil($reach / 60.0)))}]
        set net [$tap getNet]
        # The first repeater has a low input capacitance (BUFx8, 0.82 fF at SS), the
        # others drive harder (BUFx12, 1.16 fF)
        for {set k 0} {$k < $count} {incr k} {
            set fraction [expr {double($k) / $count}]
            set x [expr {$k == 0 ? $sx + 2.0 * ($gx > $sx ? 1 : -1) : $sx + ($gx - $sx) * $fraction}]
            set y [expr {$k == 0 ? $sy : $sy + ($gy - $sy) * $fraction}]
            set cell [expr {$k == 0 ? "BUFx8_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
            set net [late2_buffer grant_tready_chain${chain}_$k $cell $net $x $y]
        }
        puts "eco4 late2 round: [$gate getName]/[[$iterm getMTerm] getName] from [$source getName]\
            ([[$source getMaster] getName]), tapped at [$tap_inst getName] past $skipped buffers,\
            [format %.1f $reach] um, now $count repeaters"
        late2_move_load $iterm $net
        incr chain
    }
    return $gate
}

proc late2_slew {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set loads [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            puts "eco4 late2 round: slew at $pin_name, not a load pin, left to sign-off"
            continue
        }
        dict lappend loads [[$iterm getNet] getName] $iterm
    }
    set count 0
    dict for {net_name iterms} $loads {
        set net [$block findNet $net_name]
        set driver [late2_driver $net]
        if {$driver eq "NULL"} {
            puts "eco4 late2 round: slew on $net_name, which no cell drives, left to sign-off"
            continue
        }
        set cx 0.0
        set cy 0.0
        foreach iterm $iterms {
            lassign [late2_at [$iterm getInst]] x y
            set cx [expr {$cx + $x / [llength $iterms]}]
            set cy [expr {$cy + $y / [llength $iterms]}]
        }
        lassign [late2_at [$driver getInst]] dx dy
        set x [expr {($dx + $cx) / 2}]
        set y [expr {($dy + $cy) / 2}]
        set out [late2_buffer slew_split_$count BUFx6f_ASAP7_75t_L $net $x $y]
        foreach iterm $iterms {
            late2_move_load $iterm $out
        }
        puts "eco4 late2 round: $net_name from [[$driver getInst] getName] at $dx $dy, [llength $iterms]\
            loads over the limit about $cx $cy, buffer slew_split_$count at [format {%.1f %.1f} $x $y]"
        incr count
    }
    return $count
}

# Release 1.0's round up to its repairs
set saved_script [info script]
info script $eco_script
eval [string range $eco_text 0 [expr {$repair_at - 1}]]
set late2_dbu [$block getDefUnits]

# Slew first, on sign-off's parasitics, then grant_tready
set slew_buffers [late2_slew]
set gate [late2_grant_tready]
global_connect

# The new cells and the moved gate are legalized, every other cell is locked where it is
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && $inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || $inst eq $gate} {
        puts "eco4 late2 round: [$inst getName] ([[$inst getMaster] getName]) at [late2_at $inst]"
    }
}

if {$hold < $hold_margin} {
    set delay_cells [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
}

# Release 1.0's round from its legalization: new cells legalized, touched nets routed again
eval [string range $eco_text $legalize_at end]
info script $saved_script

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc box_line {kind box} {
    global dbu
    format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# CELL CLASSES
# Taps and fill stay out of the picture, so the rows do not show
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] ne "CORE"} {
        return ""
    }
    if {[string match ICG* $name]} {
        return clock
    }
    if {[$master isSequential]} {
        return register
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                return clock
            }
        }
        return buffer
    }
    return logic
}

# With PICTURE_CLOCK set, the clock tree instead: registers faint, the controllers, the
# trunk and branch buffers with a line to each of their loads, the leaf buffers and gates
proc clock_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] ne "CORE"} {
        return ""
    }
    if {[regexp {^u_(sys_clock|rx_clock|pclk_mux)\.} [$inst getName]]} {
        return controller
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[$master isSequential]} {
        return sink
    }
    if {[regexp {^(BUF|INV)} $name]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            return [expr {[[$output getNet] getNonDefaultRule] ne "NULL" ? "trunk" : "clock"}]
        }
    }
    return ""
}

proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

if {[info exists ::env(PICTURE_CLOCK)]} {
    set channel [open $::env(PICTURE_BOXES) w]
    puts $channel [box_line die [$block getDieArea]]
    puts $channel [box_line core [$block getCoreArea]]
    foreach inst [$block getInsts] {
        set kind [clock_kind $inst]
        if {$kind ne "" && [$inst isPlaced]} {
            puts $channel [box_line $kind [$inst getBBox]]
        }
    }
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x0 y0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [centre [[$iterm getInst] getBBox]] x1 y1
                puts $channel [format "wire %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
            }
        }
    }
    close $channel
    exit
}

set channel [open $::env(PICTURE_BOXES) w]
puts $channel [box_line die [$block getDieArea]]
puts $channel [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set kind [cell_kind $inst]
    if {$kind ne ""} {
        puts $channel [box_line $kind [$inst getBBox]]
    }
}
foreach blockage [$block getBlockages] {
    puts $channel [box_line blockage [$blockage getBBox]]
}

# With PICTURE_ECO set, the cells that its list names are drawn over the rest
if {[info exists ::env(PICTURE_ECO)]} {
    set list [open $::env(PICTURE_ECO)]
    foreach line [split [read $list] \n] {
        if {$line eq "" || [string match "#*" $line] || [string match "cell\t*" $line]} {
            continue
        }
        set inst [$block findInst [lindex [split $line \t] 0]]
        if {$inst eq "NULL"} {
            error "picture: [lindex [split $line \t] 0] is not in the layout"
        }
        puts $channel [box_line eco [$inst getBBox]]
        dict set eco_cells [$inst getName] 1
    }
    close $list
}

# With PICTURE_SPARES set, the spares and their tie cells in the colour of their group's
# type (register, control, base)
if {[info exists ::env(PICTURE_SPARES)]} {
    set list [open $::env(PICTURE_SPARES)]
    foreach line [split [read $list] \n] {
        if {$line eq "" || [string match "#*" $line] || [string match "cell\t*" $line]} {
            continue
        }
        set name [lindex [split $line \t] 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_([rcb])} $name match type]} {
            error "picture: $name is not a spare in the layout"
        }
        puts $channel [box_line spare_$type [$inst getBBox]]
    }
    close $list
}
# With PICTURE_NETS set, each net that its list names as straight lines from its driver to those
# of its loads that PICTURE_ECO names, or to all of them if the driver is one
if {[info exists ::env(PICTURE_NETS)]} {
    if {![info exists eco_cells]} {
        error "picture: PICTURE_NETS needs PICTURE_ECO"
    }
    set list [open $::env(PICTURE_NETS)]
    foreach name [split [read $list] \n] {
        if {$name eq "" || [string match "#*" $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "picture: net $name is not in the layout"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [centre [[$driver getInst] getBBox]] x0 y0
        set new_driver [dict exists $eco_cells [[$driver getInst] getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ($new_driver || [dict exists $eco_cells [[$iterm getInst] getName]])} {
                lassign [centre [[$iterm getInst] getBBox]] x1 y1
                puts $channel [format "wire %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
            }
        }
    }
    close $list
}
close $channel

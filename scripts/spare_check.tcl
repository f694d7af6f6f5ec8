set odb_file $::env(SPARE_ODB)
set cells_file $::env(SPARE_CELLS)
file delete -force $cells_file
puts "database $odb_file"
if {![file isfile $odb_file] || ![file readable $odb_file]} {
    puts "error cannot read $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]

# A spare is used once an output pin has a net or an input pin is off its group's tie nets
proc spare_state {inst group} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] || [$iterm isInputSignal] && ![regexp "^spare_${group}_zero\\d+\$" [$net getName]]} {
            return used
        }
    }
    return free
}

# CELL CENTRES
# Ties count as standard cells. Fill, taps, endcaps and macros are left out, and so is
# any other class, which is counted so that it shows in the log.
set out [open $cells_file w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set cells 0
array set excluded {fill 0 taps 0 endcaps 0 macros 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set state -
        set name [$inst getName]
        if {[string match spare_* $name] && ![regexp {^spare_[rcb]\d+_tie\d+$} $name]} {
            set group ""
            regexp {^spare_([rcb]\d+)_} $name -> group
            set state [spare_state $inst $group]
        }
        puts $out [join [list $name [$master getName] $x $y [$inst getPlacementStatus] $state] \t]
        incr cells
    } elseif {[$master isBlock]} {
        incr excluded(macros)
    } elseif {$type eq "CORE_SPACER"} {
        incr excluded(fill)
    } elseif {$type eq "CORE_WELLTAP"} {
        incr excluded(taps)
    } elseif {[string match ENDCAP* $type]} {
        incr excluded(endcaps)
    } else {
        incr excluded(other)
    }
}
puts $out "end $cells"
close $out

puts "excluded $excluded(fill) fill, $excluded(taps) taps, $excluded(endcaps) endcaps,\
    $excluded(macros) macros, $excluded(other) other"
puts "dumped $cells standard cells to $cells_file"

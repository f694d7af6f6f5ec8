# ECO SCAN ELEMENT
# A metal-only ECO can put a plain flop on a chain through an AO22 in front of its D pin,
# wired as a 2:1 mux. One input pair is selected by a scan enable, the other by that net
# inverted, and the scan data enters on the other pin of the scan enable's pair. Any other
# wiring of the mux is no scan element.

# A scan enable reaches SE pins of scan flops, at most through buffers
proc is_scan_enable {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets] && [llength $nets] < 64} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                return 1
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

proc is_inverse {net of} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    return [expr {[[[$driver getInst] findITerm A] getNet] eq $of}]
}

# The scan data pin of an AO22 wired as a scan mux, else an empty string
set scan_mux_pins [dict create]
proc scan_mux_data {mux} {
    global scan_mux_pins
    if {[dict exists $scan_mux_pins $mux]} {
        return [dict get $scan_mux_pins $mux]
    }
    set nets [dict create]
    foreach pin {A1 A2 B1 B2} {
        set iterm [$mux findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            dict set scan_mux_pins $mux ""
            return ""
        }
        dict set nets $pin [$iterm getNet]
    }
    set found {}
    foreach {pair other} {A B B A} {
        foreach {select data} {1 2 2 1} {
            set enable [dict get $nets $pair$select]
            if {![is_scan_enable $enable]} {
                continue
            }
            if {[is_inverse [dict get $nets ${other}1] $enable] || [is_inverse [dict get $nets ${other}2] $enable]} {
                lappend found $pair$data
            }
        }
    }
    set pin [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
    dict set scan_mux_pins $mux $pin
    return $pin
}

# The mux pin that feeds the scan data of a flop made a scan element, else an empty string
proc scan_element_input {flop} {
    if {![string match DFF* [[$flop getMaster] getName]]} {
        return ""
    }
    set d [$flop findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        return ""
    }
    set driver [[$d getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match AO22x* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    set mux [$driver getInst]
    set pin [scan_mux_data $mux]
    if {$pin eq ""} {
        return ""
    }
    return [$mux findITerm $pin]
}

# Release 1.0's finish on the spare layout. Its timing setup check would read each spare
# flop's tied clock pin as an unclocked register and its tied data pin as an unconstrained
# endpoint, so those pins are taken out of the report and every other pin is judged as
# before.
rename check_setup check_setup_with_spares

proc check_setup {args} {
    set outer [sta::redirect_string_end]
    sta::redirect_string_begin
    check_setup_with_spares {*}$args
    set report [sta::redirect_string_end]

    set lines {}
    set heading ""
    set pins {}
    foreach line [concat [split $report \n] [list "end"]] {
        if {[regexp {^\s+(\S+)$} $line match pin]} {
            if {![regexp {^spare_[rcb]\d+_flop_\d+/(CLK|D)$} $pin]} {
                lappend pins $line
            }
            continue
        }
        if {$heading ne "" && [llength $pins] > 0} {
            regsub {There (is|are) \d+} $heading "There are [llength $pins]" heading
            lappend lines $heading {*}$pins
        }
        set heading ""
        set pins {}
        if {[regexp {^Warning: There (is|are) \d+ } $line]} {
            set heading $line
        } elseif {[string trim $line] ne "" && $line ne "end"} {
            lappend lines $line
        }
    }

    sta::redirect_string_begin
    if {[string trim $outer] ne ""} {
        lappend lines {*}[split [string trimright $outer \n] \n]
    }
    foreach line $lines {
        sta::report_line $line
    }
}

source [file join [file dirname [info script]] .. .. flow finish.tcl]

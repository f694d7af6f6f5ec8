set script_dir [file dirname [file normalize [info script]]]
set modes {func shift capture}
set insertion_limit 350.0
set skew_limit 80.0
if {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)]} {
    set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT_PS)]} {
    set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
}

# MODES
# Each mode is read in a session of its own, since an SDC cannot be taken back
if {![info exists ::env(CLOCK_BUDGET_MODE)]} {
    set failed 0
    puts [format "%-8s %-8s %-6s %6s %14s %9s %9s %8s" domain mode clock pins insertion_ps min_ps skew_ps verdict]
    foreach mode $modes {
        set status [catch {exec env CLOCK_BUDGET_MODE=$mode openroad -no_init -no_splash -exit \
            -threads $::env(NUM_THREADS) [info script] 2>@1} output]
        set lines [regexp -all -inline -line {^(?:sys_clk|rx_clk) .*$} $output]
        set parts [regexp -all -inline -line {^stage .*$} $output]
        if {$status || [llength $lines] != 2} {
            puts $output
            puts "clock budget: $mode did not run"
            exit 1
        }
        foreach line $lines {
            puts $line
            if {![string match *pass $line]} {
                set failed 1
            }
        }
        puts [join $parts \n]
    }
    if {$failed} {
        puts "clock budget: failed (insertion $insertion_limit ps, skew $skew_limit ps)"
        exit 1
    }
    puts "clock budget: passed (insertion $insertion_limit ps, skew $skew_limit ps)"
    exit 0
}

# ONE MODE AT SS
set mode $::env(CLOCK_BUDGET_MODE)
set platform_dir $::env(PLATFORM_DIR)
source $script_dir/../flow/kit.tcl
read_db $::env(CLOCK_BUDGET_ODB)
source $script_dir/../flow/clock_cells.tcl
source $script_dir/../flow/liberty.tcl
set ::clock_tree_built 1

# OpenSTA passes no rising edge through an ICG whose ENA is held at 1, as scan_mode
# holds it in func, so func is read as the flow reads it, with the scan pins free
if {$mode eq "func"} {
    set ::flow_scan_free 1
}
read_sdc $script_dir/../constraints/uba_$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_BUDGET_SPEF)]} {
    read_spef $::env(CLOCK_BUDGET_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Register clock pins behind a controller output, through buffers, inverters and gates
proc domain_pins {root_pin} {
    set start [$::block findITerm $root_pin]
    set queue [list [$start getNet]]
    set seen [dict create]
    set pins {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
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
            } elseif {[$master isSequential]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Arrival of the rising clock edge, so the insertion from the clock port
proc rise_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    sta::time_sta_ui [$path arrival]
}

# Delay of each part of the clock path to one register pin. A wire counts to its
# driver's part, and the last wire to the register is a part of its own. The root
# buffer is named <domain>_root in the tree stage and <domain>_root_buffer after
# finish, which gives the name <domain>_root to its output net.
proc path_parts {name controller} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set parts [dict create]
    set part "port and trunk"
    set previous 0.0
    set pins [$path pins]
    if {![[lindex $pins 0] is_top_level_port]} {
        set pins [lreverse $pins]
    }
    foreach pin $pins {
        set pin_vertex [lindex [$pin vertices] end]
        set arrival [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $pin_vertex rise max] arrival]]
        set instance ""
        set master ""
        if {![$pin is_top_level_port]} {
            set instance [get_full_name [$pin instance]]
            set master [get_name [[$pin instance] cell]]
        }
        if {$pin eq [lindex $pins end]} {
            set part "leaf wire"
        } elseif {[get_property $pin direction] eq "output" || $instance eq ""} {
            if {[string match $controller.* $instance]} {
                set part "controller gate and mux"
            } elseif {[string match *_root $instance] || [string match *_root_buffer $instance]} {
                set part root
            } elseif {[string match *_branch* $instance]} {
                set part branches
            } elseif {[regexp {_leaf_|_macro_|_copy|clock_gate|u_icg} $instance]
                    || [string match ICG* $master]} {
                set part "gate or leaf buffer"
            }
        }
        if {![dict exists $parts $part]} {
            dict set parts $part 0.0
        }
        dict set parts $part [expr {[dict get $parts $part] + $arrival - $previous}]
        set previous $arrival
    }
    return $parts
}

sta::find_timing
set port_clocks {func {sys_clk rx_clk} shift {tck tck} capture {sys_clk rx_clk}}
foreach domain {sys_clk rx_clk} controller {u_sys_clock u_rx_clock} clock [dict get $port_clocks $mode] {
    set arrivals {}
    set timed {}
    set unclocked 0
    foreach name [domain_pins $controller.u_mux.u_ao22/Y] {
        set arrival [rise_arrival $name]
        if {$arrival eq ""} {
            incr unclocked
        } else {
            lappend arrivals $arrival
            lappend timed [list $name $arrival]
        }
    }
    set arrivals [lsort -real $arrivals]
    set earliest [lindex [concat $arrivals 0.0] 0]
    set latest [lindex [concat 0.0 $arrivals] end]
    set skew [expr {$latest - $earliest}]
    set verdict pass
    if {$unclocked > 0 || [llength $arrivals] == 0 || $latest > $insertion_limit || $skew > $skew_limit} {
        set verdict fail
    }
    puts [format "%-8s %-8s %-6s %6d %14.1f %9.1f %9.1f %8s" $domain $mode $clock [llength $arrivals] \
        $latest $earliest $skew $verdict]
    if {[llength $arrivals] > 0} {
        set latest_pin [lindex [lsort -real -index 1 $timed] end 0]
        dict for {part delay} [path_parts $latest_pin $controller] {
            puts [format "stage %-8s %-8s %-24s %6.1f ps" $domain $mode $part $delay]
        }
    }
    if {$unclocked > 0} {
        puts "$domain: $unclocked register clock pins take no $clock edge"
    }
}

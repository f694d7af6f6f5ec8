# Each Liberty view loads its own corner's libraries alone, since with several corners
# loaded a fast view got the slow clock-to-output.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/clock_cells.tcl
source $flow_dir/corner_libs.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set view $::env(VIEW)
set_thread_count $::env(NUM_THREADS)
set out_dir $build_dir/views
file mkdir $out_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Every warning while reading an SDC is an error
proc read_mode_sdc {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set warnings [sta::redirect_string_end]
    puts -nonewline $warnings
    if {$failed || [regexp {WARNING STA-} $warnings]} {
        error "SDC $file does not apply cleanly $message"
    }
}

# Setup and hold arcs of a Liberty model, as a dict pin -> related clock pin -> setup|hold
proc model_checks {file} {
    set checks {}
    set pin ""
    set related ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(setup|hold)_} $line -> kind]} {
            dict set checks $pin $related $kind 1
        }
    }
    close $channel
    return $checks
}

# A check arc as write_timing_model counts it (side model) or as the block needs it
# (side block): data delay against the capture clock's insertion, plus the register's
# setup or hold time. Both count from the first load of their port, which leaves out
# the port drivers, because the top adds its own. The clock driver is taken out on the
# capture clock's side, early for setup and late for hold, since the top drives the
# early model's pin capacitance on early paths and the late model's on late ones.
# Every set_max_delay of the SDCs ignores clock latency. Around the model it ignores
# only the latency up to the model's clock pin, not the insertion inside the arc, so
# the block's arc of such a path has no clock term.
proc check_arc {path_end clock_load side} {
    set start [get_property [lindex [get_property $path_end points] 1] arrival]
    set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
    set margin [sta::time_sta_ui [$path_end margin]]
    set setup [expr {[$path_end min_max] eq "max"}]
    if {$side eq "block" && [$path_end is_path_delay]} {
        set clock 0.0
    } else {
        set edge [sta::vertex_worst_arrival_path_rf [lindex [$clock_load vertices] 0] rise [expr {$setup ? "min" : "max"}]]
        set clock [sta::time_sta_ui [expr {[$path_end target_clk_delay] - [$edge arrival]
            + [[$path_end target_clk] time rise]}]]
    }
    if {$setup} {
        return [expr {$data - $clock + $margin}]
    }
    return [expr {$clock - $data + $margin}]
}

# Check arcs of the worst paths, as a dict {pin clock_pin kind endpoint} -> ps
proc path_arcs {worst_ends clock_loads side} {
    set arcs {}
    dict for {key endpoints} $worst_ends {
        lassign $key port clock_pin
        set endpoints [lsort -unique $endpoints]
        set clock_load [dict get $clock_loads $clock_pin]
        foreach path_end [find_timing_paths -from $port -to $endpoints -path_delay min_max \
                -group_path_count [expr {2 * [llength $endpoints]}] -endpoint_path_count 1] {
            set kind [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
            dict set arcs [list [get_full_name $port] $clock_pin $kind [get_full_name [get_property $path_end endpoint]]] \
                [check_arc $path_end $clock_load $side]
        }
    }
    return $arcs
}

# Early and late arrival at each output for each launching clock port and edge, as a
# dict {output clock_pin edge rf} -> {early late} in ps. Both sides count from the same
# clock edge, so their difference is what the early arc lacks against the late one.
proc output_arrivals {clock_pins} {
    set arrivals {}
    foreach port [get_ports -filter "direction == output"] {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set iterator [$vertex path_iterator $rf $side]
                while {[$iterator has_next]} {
                    set path [$iterator next]
                    if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock edge]
                            || ![dict exists $clock_pins $clock]} {
                        continue
                    }
                    set key [list [get_full_name $port] [dict get $clock_pins $clock] \
                        [expr {$edge eq "^" ? "rise" : "fall"}] $rf]
                    set arrival [sta::time_sta_ui [$path arrival]]
                    lassign [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {{} {}}}] early late
                    if {$side eq "min" && ($early eq {} || $arrival < $early)} {
                        set early $arrival
                    } elseif {$side eq "max" && ($late eq {} || $arrival > $late)} {
                        set late $arrival
                    }
                    dict set arrivals $key [list $early $late]
                }
                $iterator finish
            }
        }
    }
    return $arrivals
}

# Copy of a model whose setup and hold constraints are raised by a dict
# pin -> setup|hold -> clock pin -> ps
proc write_raised_model {raw_file model_file raises note} {
    set input [open $raw_file]
    set output [open $model_file w]
    set pin ""
    set related ""
    set kind ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set kind ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
            set kind [expr {[regexp {^(setup|hold)_} $type -> kind] ? $kind : ""}]
        } elseif {$kind ne "" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
            set raise [dict get $raises $pin $kind $related]
            set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $raise}]}] ,]$tail
        } elseif {[regexp {^(\s*comment\s*:\s*)""} $line -> head]} {
            set line "$head\"$note\";"
        }
        puts $output $line
    }
    close $input
    close $output
}

# The early model: a copy of the late one with each clock-to-output delay table lowered
# by a dict {output clock_pin edge rf} -> ps, and each input pin's capacitance taken
# from a dict pin -> {early late} in fF. The late one must be the late model's own.
proc write_early_model {late_file early_file library lowering capacitances note} {
    set input [open $late_file]
    set output [open $early_file w]
    set pin ""
    set direction ""
    set related ""
    set edge ""
    set table ""
    while {[gets $input line] >= 0} {
        if {[regexp {^(\s*library\s*\()[^)]*(\).*)$} $line -> head tail]} {
            set line $head$library$tail
        } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set edge ""
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set edge ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        } elseif {$pin ne "" && $direction eq "input" && [regexp {^(\s*capacitance\s*:\s*)([-\d.]+);} $line -> head late]} {
            if {[dict exists $capacitances $pin]} {
                lassign [dict get $capacitances $pin] early net_late
                if {abs($net_late - $late) > 0.001} {
                    error "$pin has $late fF in the late model, but its net $net_late fF"
                }
                set line [format "%s%.4f;" $head $early]
            } elseif {$late > 0} {
                error "no early load for $pin"
            }
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(rising|falling)_edge} $line -> type]} {
            set edge [expr {$type eq "rising" ? "rise" : "fall"}]
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
        } elseif {$edge ne "" && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
            set key [list $pin $related $edge [string range $table 5 end]]
            if {![dict exists $lowering $key]} {
                error "no early arrival at $pin from $related $edge"
            }
            set lower [dict get $lowering $key]
            set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $lower}]}] ,]$tail
        } elseif {[regexp {^(\s*comment\s*:\s*)"[^"]*"} $line -> head]} {
            set line "$head\"$note\";"
        }
        puts $output $line
    }
    close $input
    close $output
}

# The port-only SDC of one mode and corner goes with the timing model. The model's arcs
# run from the clock port and carry the block's insertion, while the budgets count from
# the clock at a reference register. Every port delay is therefore counted from the
# ideal edge (-source_latency_included), and each clock gets the reference register's
# arrival as a negative source latency, which puts the model's clock pin that much
# ahead of the edge. A plain set_clock_latency would not do: OpenSTA then takes the
# clock as ideal and swaps the model's clock tree paths for it.
# On the netlist a budget counts from the reference register's arrival on its own
# path's side, late for setup and early for hold. The early latency (minus the late
# arrival) suits input setup and the late one input hold, but an output's hold check
# launches on the early latency too. Each output's min delay is therefore raised by the
# late less the early arrival. Output setup keeps the early arrival and reads worse.
proc write_port_sdc {flat_file port_file latencies} {
    set channel [open $flat_file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set spreads {}
    foreach {clock early late} $latencies {
        dict set spreads $clock [expr {[format %.1f $late] - [format %.1f $early]}]
    }
    set lines {}
    foreach line [split $text \n] {
        # The select pins follow from the ports, and no SRAM is left to derate
        if {[regexp {^set_case_analysis .*get_pins} $line]
                || [regexp {^set_timing_derate .*get_lib_cells \{fake} $line]} {
            continue
        }

        # The integrator reads it in the scope of the block's instance
        if {[regexp {^current_design } $line]} {
            continue
        }
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        if {[regexp {^set_(input|output)_delay } $line]} {
            regsub { -add_delay } $line { -add_delay -source_latency_included } line
        }
        if {[regexp {^set_output_delay (-?[\d.]+) (-clock \[get_clocks \{([^\}]+)\}\] -min .*)$} $line -> delay tail clock]
                && [dict exists $spreads $clock]} {
            set line [format "set_output_delay %.4f %s" [expr {$delay + [dict get $spreads $clock]}] $tail]
        }
        if {[regexp {get_pins|get_cells|get_nets} $line]} {
            error "an internal object is left in $port_file: $line"
        }
        lappend lines $line
    }

    lappend lines "###############################################################################" \
        "# Clock insertion of the block at the reference register" \
        "###############################################################################"
    foreach {clock early late} $latencies {
        # The late arrival sets the early edge at the model pin, and the other way round
        lappend lines [format "set_clock_latency -source -early %.1f \[get_clocks {%s}\]" [expr {-$late}] $clock]
        lappend lines [format "set_clock_latency -source -late %.1f \[get_clocks {%s}\]" [expr {-$early}] $clock]
    }
    set channel [open $port_file w]
    puts $channel [join $lines \n]
    close $channel
}

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    }
    pins {
        # One line a pin: name, direction, layer, and the pin's box in um
        set channel [open $out_dir/${design}_pins.tsv w]
        puts $channel "# Generated by flow/views.tcl from the final layout\npin\tdirection\tlayer\tx_min\ty_min\tx_max\ty_max"
        foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] \
                        [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
                        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                }
            }
        }
        close $channel
    }
    lib {
        set mode $::env(VIEW_MODE)
        set corner $::env(VIEW_CORNER)
        read_corner_libs $corner

        # The scan pins stay free in func as in the flow, since a clock gate held open by
        # case analysis passes no edge in OpenSTA. The port drivers are left out.
        set ::clock_tree_built 1
        if {$mode eq "func"} {
            set ::flow_scan_free 1
        }
        set ::views_no_driver 1
        read_mode_sdc constraints/${design}_$mode.sdc
        read_spef $build_dir/6_final.spef
        set raw_dir $build_dir/views_underated
        file mkdir $raw_dir
        write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
            $raw_dir/${design}_${mode}_$corner.lib

        # CHECK ARCS
        # write_timing_model sets the derates aside, so its setup and hold arcs carry no OCV
        # and the SRAMs lose their further 10%. It also counts from ports without drivers,
        # so the slower edges that the drivers give are missing too. Each arc is raised by
        # the difference, on the worst path from its pin to its clock, between the block as
        # the sign-off times it and the model's own conditions.
        set clocks {}
        set clock_loads {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                set name [get_full_name $source]
                set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
                if {[llength $loads] != 1} {
                    error "clock port $name drives [llength $loads] pins, one expected"
                }
                dict set clocks $name $clock
                dict set clock_loads $name $loads
            }
        }
        set checks [model_checks $raw_dir/${design}_${mode}_$corner.lib]
        set worst_ends {}
        foreach port [get_ports -filter "direction == input"] {
            set pin [get_full_name $port]
            if {![dict exists $checks $pin]} {
                continue
            }
            foreach clock_pin [dict keys [dict get $checks $pin]] {
                foreach path_end [find_timing_paths -from $port -to [dict get $clocks $clock_pin] \
                        -path_delay min_max -group_path_count 1] {
                    if {![$path_end is_unconstrained]} {
                        dict lappend worst_ends [list $port $clock_pin] [get_property $path_end endpoint]
                    }
                }
            }
        }

        # The same paths, first as the model was written, then as the sign-off times them
        unset_timing_derate
        set model_arcs [path_arcs $worst_ends $clock_loads model]

        # EARLY MODEL
        # Its clock-to-output arcs take the shortest path, under the same conditions as the
        # late tables (no derate, no drivers), and the port-only SDC's early 5% derates
        # them as the late 5% does the late ones. Its input pins carry the early load.
        set clock_pins {}
        dict for {name clock} $clocks {
            set clock_name [get_property $clock name]
            if {[dict exists $clock_pins $clock_name]} {
                error "clock $clock_name has more than one port"
            }
            dict set clock_pins $clock_name $name
        }
        set lowering {}
        set lowest {0 none}
        dict for {key arrival} [output_arrivals $clock_pins] {
            lassign $arrival early late
            if {$early eq {} || $late eq {}} {
                error "no [expr {$early eq {} ? "early" : "late"}] arrival at [lindex $key 0] from [lindex $key 1]"
            }
            dict set lowering $key [expr {$late - $early}]
            if {$late - $early > [lindex $lowest 0]} {
                set lowest [list [expr {$late - $early}] [lindex $key 0]]
            }
        }
        set capacitances {}
        foreach port [get_ports -filter "direction == input"] {
            set net [get_nets -quiet [get_full_name $port]]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0} {
                dict set capacitances [get_full_name $port] [lmap side {min max} {
                    expr {[$net capacitance [sta::cmd_scene] $side] * 1e15}
                }]
            }
        }

        # The block's derates and port drivers, from its flat SDC
        set channel [open $out_dir/${design}_${mode}_flat.sdc]
        foreach line [split [string map [list "\\\n" " "] [read $channel]] \n] {
            if {[regexp {^set_(timing_derate|driving_cell) } $line]} {
                eval $line
            }
        }
        close $channel
        set block_arcs [path_arcs $worst_ends $clock_loads block]

        # The largest difference over an arc's worst paths raises it. An arc whose paths the
        # SDC leaves untimed, such as scan_en to sys_clk hold in func, takes the largest raise
        # of its pin and kind, or else of the model.
        set raises {}
        set largest {setup {0 none} hold {0 none}}
        dict for {key arc} $block_arcs {
            lassign $key pin clock_pin kind
            if {![dict exists $model_arcs $key]} {
                error "no path from $pin to [lindex $key 3] without the block's derates and drivers"
            }
            set raise [expr {max(0.0, $arc - [dict get $model_arcs $key])}]
            if {![dict exists $raises $pin $kind $clock_pin] || $raise > [dict get $raises $pin $kind $clock_pin]} {
                dict set raises $pin $kind $clock_pin $raise
            }
            if {$raise > [lindex [dict get $largest $kind] 0]} {
                dict set largest $kind [list $raise $pin]
            }
        }
        set untimed 0
        dict for {pin by_clock} $checks {
            dict for {clock_pin kinds} $by_clock {
                foreach kind [dict keys $kinds] {
                    if {[dict exists $raises $pin $kind $clock_pin]} {
                        continue
                    }
                    set raise [lindex [dict get $largest $kind] 0]
                    if {[dict exists $raises $pin $kind]} {
                        set raise [tcl::mathfunc::max {*}[dict values [dict get $raises $pin $kind]]]
                    }
                    dict set raises $pin $kind $clock_pin $raise
                    incr untimed
                }
            }
        }

        # Reference arrivals, early and late, with the block's derates and drivers, at the
        # register that the port budgets count from
        set latencies {}
        foreach clock [all_clocks] {
            set name [get_property $clock name]
            set words [at_mean_arrival $name]
            if {[llength $words] < 4} {
                continue
            }
            set vertex [lindex [[lindex $words 3] vertices] 0]
            set arrivals {}
            foreach side {min max} {
                set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
                lappend arrivals [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
            }
            lappend latencies $name {*}$arrivals
        }

        # The clock-to-output arcs keep the underated delay and take their OCV from the
        # port-only SDC's 5% each way, as on the netlist. An SRAM on such a path would need
        # its further 10% as well.
        foreach port [get_ports -filter "direction == output"] {
            foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only] {
                if {[get_property [get_property $cell liberty_cell] name] in $macro_names} {
                    error "[get_full_name $cell] starts a path to [get_full_name $port], and its clock-to-output arc can't carry the SRAM's derate"
                }
            }
        }
        set model_file $out_dir/${design}_${mode}_$corner.lib
        write_raised_model $raw_dir/${design}_${mode}_$corner.lib $model_file $raises \
            "late model: setup and hold arcs include the block derates, clock-to-output arcs take theirs from the port-only SDC"
        write_early_model $model_file $out_dir/${design}_${mode}_${corner}_early.lib ${design}_${mode}_${corner}_early \
            $lowering $capacitances "early model: shortest clock-to-output paths and early input pin loads, for min paths beside [file tail $model_file]"
        write_port_sdc $out_dir/${design}_${mode}_flat.sdc $out_dir/${design}_${mode}_$corner.sdc $latencies
        puts "views: $mode model and port SDC at $corner, reference early and late arrivals (ps):"
        foreach {clock early late} $latencies {
            puts [format "views:   %-8s %7.1f %7.1f" $clock $early $late]
        }
        dict for {kind worst} $largest {
            puts [format "views: %s arcs raised by up to %.1f ps, at %s" $kind {*}$worst]
        }
        puts "views: $untimed arcs untimed on the netlist, raised by the largest of their pin or of the model"
        puts [format "views: early clock-to-output arcs of %d outputs, up to %.1f ps below the late ones, at %s" \
            [llength [lsort -unique [lmap key [dict keys $lowering] {lindex $key 0}]]] {*}$lowest]
    }
    sdc {
        set mode $::env(VIEW_MODE)
        read_corner_libs SS

        # The SPEF comes first, as in the sign-off, since the reference registers of the
        # port budgets are chosen while the SDC is read
        read_spef $build_dir/6_final.spef
        set ::clock_tree_built 1
        read_mode_sdc constraints/${design}_$mode.sdc
        write_sdc -no_timestamp -digits 4 $out_dir/${design}_${mode}_flat.sdc
    }
    default {
        error "unknown view $view"
    }
}

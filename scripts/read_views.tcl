source flow/kit.tcl
source flow/clock_cells.tcl
source flow/corner_libs.tcl
set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set step $::env(VIEWS_STEP)
set wrapper tests/cases/${design}_top.v
set lef_file [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views/$design.lef"}]
set misses 0

proc report_check {ok name detail} {
    global misses
    if {$ok} {
        puts [format "ok    %-28s %s" $name $detail]
    } else {
        puts [format "MISS  %-28s %s" $name $detail]
        incr misses
    }
}

# Runs a command and returns its messages, so that every warning or error counts as a miss
proc quiet_run {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set output [sta::redirect_string_end]
    if {$failed} {
        append output "\nERROR $message"
    }
    return $output
}

proc first_problem {output} {
    foreach line [split $output \n] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
            return [string trim $line]
        }
    }
    return ""
}

proc finish {} {
    global misses step
    puts "views $step: $misses misses"
    exit [expr {$misses > 0}]
}

# KIT LIBRARIES
proc read_kit_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Signal pin names of the block, bit by bit, from the port list of a module in Verilog
proc verilog_ports {file module} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "module $module " $text]
    if {$start < 0} {
        set start [string first "module $module\(" $text]
    }
    if {$start < 0} {
        return -code error "no module $module in $file"
    }
    set end [string first "\n wire " $text $start]
    if {$end < 0} {
        set end [string first "endmodule" $text $start]
    }
    set names {}
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)} \
            [string range $text $start $end]] {
        if {$range eq ""} {
            lappend names $name
        } else {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend names "$name\[$bit\]"
            }
        }
    }
    return [lsort $names]
}

# Worst arc of each pin and kind in a Liberty file: setup (setup_*) and clock to output
# (*_edge), as a dict kind -> pin -> ps
proc liberty_arcs {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set arcs {setup {} output {}}
    set pin ""
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} {
        } elseif {$pin ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
            set value [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ,]]
            foreach {name match} {setup setup_* output *_edge} {
                if {[string match $match $kind] && (![dict exists $arcs $name $pin] || $value > [dict get $arcs $name $pin])} {
                    dict set arcs $name $pin $value
                }
            }
        }
    }
    return $arcs
}

# Delay tables of the clock-to-output arcs in a Liberty file, as a dict
# {pin clock_pin timing_type table} -> values in ps
proc output_tables {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set tables {}
    set pin ""
    set related ""
    set type ""
    set table ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
            if {[string match *_edge $type] && $table in {cell_rise cell_fall}} {
                dict set tables [list $pin $related $type $table] [split [string map {" " ""} $values] ,]
            }
        } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> table]} {
        }
    }
    return $tables
}

# Pin and value of the largest arc in a dict pin -> ps, among pins, or none
proc worst_arc {arcs {pins *}} {
    set worst {none -1e9}
    dict for {pin value} $arcs {
        if {($pins eq "*" || $pin in $pins || [regsub {\[\d+\]$} $pin ""] in $pins) && $value > [lindex $worst 1]} {
            set worst [list $pin $value]
        }
    }
    return $worst
}

# Slack of each timed port, as a dict kind -> port -> ps. A port's slack is that of its
# worst path: for an input its setup or hold checks, for an output its late or early
# arrival against the output delay. Ports that no path times are left out.
proc port_slacks {inputs outputs} {
    set slacks {}
    foreach {kind property ports} [list "input setup" slack_max $inputs "input hold" slack_min $inputs \
            "output setup" slack_max $outputs "output hold" slack_min $outputs] {
        dict set slacks $kind {}
        foreach port $ports {
            set slack [get_property $port $property]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                dict set slacks $kind [get_full_name $port] $slack
            }
        }
    }
    return $slacks
}

# Port and slack of the lowest slack in a dict port -> ps
proc lowest_slack {slacks} {
    set lowest {}
    dict for {port slack} $slacks {
        if {$lowest eq {} || $slack < [lindex $lowest 1]} {
            set lowest [list $port $slack]
        }
    }
    return $lowest
}

# Data ports of the block that both the netlist and the model time. In func and capture
# the netlist holds scan_en low by case analysis, while the model was written with the
# scan pins free, so the scan ports are left out there. Ports held by case analysis and
# ports that connect to nothing are left out too, because the timer gives them a slack
# without any path.
proc timed_ports {direction mode} {
    set ports {}
    foreach port [get_ports -filter "direction == $direction"] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock_src $pin]
                || ($mode ne "shift" && [string match scan_* $name])
                || [sta::pin_case_logic_value $pin] in {0 1}
                || [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
            continue
        }
        lappend ports $port
    }
    return $ports
}

switch -glob $step {
    layout {
        # LEF AS A MACRO
        read_kit_lefs
        set output [quiet_run {read_lef $lef_file}]
        report_check [expr {[first_problem $output] eq ""}] "lef read" "$lef_file [first_problem $output]"
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            report_check 0 "lef macro" "no macro $design"
            finish
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        report_check [expr {[$master getType] eq "BLOCK"}] "lef class" [$master getType]
        set channel [open $work/lef_size.txt w]
        puts $channel "$width $height"
        close $channel

        # Pins of the abstract against the netlist's ports, supplies apart
        set lef_pins {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
            } else {
                lappend lef_pins [$mterm getName]
            }
        }
        set lef_pins [lsort $lef_pins]
        set netlist_pins [verilog_ports $views/$design.v $design]
        set wrapper_pins [verilog_ports $wrapper ${design}_top]
        report_check [expr {$lef_pins eq $netlist_pins}] "lef pins" \
            "[llength $lef_pins] signal pins, [llength $netlist_pins] netlist ports, supplies [lsort $supplies]"
        report_check [expr {$wrapper_pins eq $netlist_pins}] "wrapper ports" "[llength $wrapper_pins] in $wrapper"

        # Pin file rows, each a pin of the abstract on a layer of the kit
        set channel [open $views/${design}_pins.tsv]
        set rows 0
        set unparsed {}
        set tsv_pins {}
        foreach line [split [string trimright [read $channel] \n] \n] {
            if {[string match "#*" $line] || [string match "pin\tdirection*" $line]} {
                continue
            }
            set fields [split $line \t]
            if {[llength $fields] != 7 || [[ord::get_db_tech] findLayer [lindex $fields 2]] eq "NULL"} {
                lappend unparsed $line
                continue
            }
            lassign $fields name direction layer x_min y_min x_max y_max
            if {![string is double -strict $x_min] || $x_min < 0 || $y_min < 0 || $x_max > $width || $y_max > $height} {
                lappend unparsed $line
                continue
            }
            incr rows
            lappend tsv_pins $name
        }
        close $channel
        set tsv_pins [lsort -unique $tsv_pins]
        report_check [expr {[llength $unparsed] == 0}] "pin file rows" "$rows rows inside the outline, [llength $unparsed] unparsed [lindex $unparsed 0]"
        report_check [expr {$tsv_pins eq [lsort [concat $lef_pins $supplies]]}] "pin file names" "[llength $tsv_pins] pins"

        # Tiny floorplan around the wrapper with the block at a fixed spot
        read_verilog $wrapper
        link_design ${design}_top
        set margin 10.8
        initialize_floorplan -site asap7sc7p5t \
            -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
            -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
        set inst [[ord::get_db_block] findInst u_$design]
        $inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set placed_width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        set placed_height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
        set connected 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                incr connected
            }
        }
        report_check [expr {$placed_width == $width && $placed_height == $height}] "floorplan" \
            [format "u_%s placed, %.3f x %.3f um" $design $placed_width $placed_height]
        report_check [expr {$connected == [llength $lef_pins]}] "wrapper connections" "$connected of [llength $lef_pins] signal pins"
    }
    netlist {
        # NETLIST LINKED ON THE KIT
        read_corner_libs SS
        read_kit_lefs
        set output [quiet_run {read_verilog $views/$design.v; link_design $design}]
        report_check [expr {[first_problem $output] eq ""}] "netlist link" "$views/$design.v [first_problem $output]"
        set block [ord::get_db_block]
        set cells 0
        set macros 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                incr macros
            } else {
                incr cells
            }
        }
        report_check [expr {$macros == 8}] "netlist instances" "$cells cells, $macros macros"

        # Ports whose timing arcs start or end at an SRAM, whose Liberty is typical only
        set channel [open $work/sram_ports.txt w]
        set sram_ports 0
        foreach port [get_ports *] {
            if {[get_property $port direction] eq "output"} {
                set cells [get_fanin -to $port -flat -only_cells -startpoints_only]
            } else {
                set cells [get_fanout -from $port -flat -only_cells -endpoints_only]
            }
            foreach cell $cells {
                if {[lsearch -exact $macro_names [get_property [get_property $cell liberty_cell] name]] >= 0} {
                    puts $channel [get_full_name $port]
                    incr sram_ports
                    break
                }
            }
        }
        close $channel
        puts "info  netlist: $sram_ports ports whose arcs start or end at an SRAM"
    }
    sdc_* {
        # EACH MODE'S SDC ON THE NETLIST
        # The port-only SDC, or the block's own flat SDC (mode func_flat and so on)
        set mode [string range $step 4 end]
        set sdc_file $views/${design}_$mode.sdc
        read_corner_libs SS
        read_kit_lefs
        read_verilog $views/$design.v
        link_design $design
        set output [quiet_run {read_sdc $sdc_file}]
        set problem [first_problem $output]
        report_check [expr {$problem eq ""}] "sdc $mode on netlist" \
            "[regexp -all -line {WARNING|ERROR|Warning|Error} $output] messages, [llength [all_clocks]] clocks $problem"
    }
    block_* {
        # THE BLOCK'S OWN TIMING
        # Netlist and SPEF with the mode's SDC at one corner, read as in the OpenROAD run that
        # writes the model: in func the scan pins stay free, because OpenSTA passes no edge
        # through a clock gate held open by case analysis. Each port's slack is what the
        # models of the same mode and corner are held to.
        lassign [split $step _] -> corner mode
        set label "netlist $mode $corner"
        read_corner_libs $corner
        read_kit_lefs
        read_verilog $views/$design.v
        link_design $design
        set output [quiet_run {read_spef $views/$design.spef}]
        report_check [expr {[first_problem $output] eq ""}] "$label spef" "$views/$design.spef [first_problem $output]"
        set ::clock_tree_built 1
        if {$mode eq "func"} {
            set ::flow_scan_free 1
        }
        set output [quiet_run {read_sdc constraints/${design}_$mode.sdc}]
        report_check [expr {[first_problem $output] eq ""}] "$label sdc" "constraints/${design}_$mode.sdc [first_problem $output]"

        # Crossings without a common period are bounded by their max delays, so the
        # timer's notes on them are only counted
        set output [quiet_run {set slacks [port_slacks [timed_ports input $mode] [timed_ports output $mode]]}]
        if {[regexp {ERROR} $output]} {
            report_check 0 "$label port timing" [first_problem $output]
            finish
        }
        puts [format "info  %-28s %d messages, first: %s" "$label messages" \
            [regexp -all -line {WARNING|Warning} $output] [first_problem $output]]
        dict for {kind by_port} $slacks {
            if {[dict size $by_port] == 0} {
                report_check 0 "$label $kind" "no port timed"
            } else {
                puts [format "info  %-28s %d ports, worst %.1f ps at %s" "$label $kind" [dict size $by_port] \
                    {*}[lreverse [lowest_slack $by_port]]]
            }
        }
        set channel [open $work/block_${mode}_$corner.txt w]
        puts $channel $slacks
        close $channel
    }
    lib_* {
        # LIBERTY AND SDC AROUND AN INSTANCE
        # The two models of a mode and corner with their port-only SDC. SS and FF must meet
        # every budget, TT is only printed.
        lassign [split $step _] -> corner mode
        set lib_file $views/${design}_${mode}_$corner.lib
        set early_file $views/${design}_${mode}_${corner}_early.lib
        set sdc_file $views/${design}_${mode}_$corner.sdc
        set label "lib $mode $corner"
        read_corner_libs $corner
        set kit_libs [lmap lib [get_libs *] {get_name $lib}]
        foreach {name file} [list read $lib_file "early read" $early_file] {
            set output [quiet_run {read_liberty $file}]
            report_check [expr {[first_problem $output] eq ""}] "$label $name" "$file [first_problem $output]"
        }
        set cell [get_lib_cells -quiet */$design]
        if {[llength $cell] != 2} {
            report_check 0 "$label cell" "[llength $cell] cells $design, one late and one early expected"
            finish
        }
        read_kit_lefs
        read_lef $lef_file
        read_verilog $wrapper
        link_design ${design}_top

        # The late model serves max paths and the early one min paths, as the top reads them
        set output [quiet_run {define_scene ${mode}_$corner -mode default \
            -liberty_max [concat $kit_libs ${design}_${mode}_$corner] \
            -liberty_min [concat $kit_libs ${design}_${mode}_${corner}_early]}]
        report_check [expr {[first_problem $output] eq ""}] "$label scene" \
            "late ${design}_${mode}_$corner, early ${design}_${mode}_${corner}_early [first_problem $output]"

        # Every early clock-to-output table at or below its late one, and the timer's min arc
        # taken from the early model where the two lie furthest apart
        set late_tables [output_tables $lib_file]
        set early_tables [output_tables $early_file]
        set widest {-1 {}}
        set later {}
        dict for {key late} $late_tables {
            if {![dict exists $early_tables $key] || [llength [dict get $early_tables $key]] != [llength $late]} {
                lappend later "[lindex $key 0] (no early table)"
                continue
            }
            set gaps [lmap early [dict get $early_tables $key] value $late {expr {$value - $early}}]
            if {[tcl::mathfunc::min {*}$gaps] < -0.001} {
                lappend later [lindex $key 0]
            }
            if {[lindex $key 3] eq "cell_rise" && [tcl::mathfunc::min {*}$gaps] > [lindex $widest 0]} {
                set widest [list [tcl::mathfunc::min {*}$gaps] $key [tcl::mathfunc::max {*}$gaps]]
            }
        }
        report_check [expr {[dict size $late_tables] > 0 && [dict size $early_tables] == [dict size $late_tables] && [llength $later] == 0}] \
            "$label early tables" "[dict size $early_tables] early and [dict size $late_tables] late clock-to-output tables, later than the late one: [llength $later] [lrange $later 0 3]"
        lassign $widest least key most
        if {$key eq {}} {
            report_check 0 "$label early arcs used" "no clock-to-output arc"
        } else {
            lassign $key pin related
            set edge [get_timing_edges -from u_$design/$related -to u_$design/$pin]
            set used 0
            set detail "no timing edge from $related to $pin"
            if {[llength $edge] == 1} {
                set early [get_property $edge delay_min_rise]
                set late [get_property $edge delay_max_rise]
                set used [expr {$late - $early >= $least - 0.01 && $late - $early <= $most + 0.01}]
                set detail [format "%s from %s rising: timer %.1f ps early, %.1f ps late, files %.1f to %.1f ps apart" \
                    $pin $related $early $late $least $most]
            }
            report_check $used "$label early arcs used" $detail
        }
        set supplies [lmap mterm [[[ord::get_db] findMaster $design] getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [$mterm getName] : [continue]}
        }]
        set lib_pins {}
        foreach pin [get_pins u_$design/*] {
            set name [string range [get_full_name $pin] [string length "u_$design/"] end]
            if {$name ni $supplies} {
                lappend lib_pins $name
            }
        }
        set lib_pins [lsort $lib_pins]
        set netlist_pins [verilog_ports $views/$design.v $design]
        set extra [lmap pin $lib_pins {expr {$pin in $netlist_pins ? [continue] : $pin}}]
        set absent [lmap pin $netlist_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
        report_check [expr {[llength $extra] == 0 && [llength $absent] == 0}] "$label pins" \
            "[llength $lib_pins] pins, [llength $netlist_pins] netlist ports, extra [lrange $extra 0 3], absent [lrange $absent 0 3]"

        # Liberty figures: the worst setup and clock-to-output arcs, read from the file
        set estimates {}
        if {[file exists $work/sram_ports.txt]} {
            set channel [open $work/sram_ports.txt]
            set estimates [split [string trim [read $channel]] \n]
            close $channel
        }
        set arcs [liberty_arcs $lib_file]
        set channel [open $lib_file]
        set area none
        regexp {cell \("?[^")]*"?\) \{\s*area\s*:\s*([\d.]+)} [read $channel] -> area
        close $channel
        set master [[ord::get_db] findMaster $design]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts [format "info  %s area: %s um2, LEF outline %.1f um2" $label $area \
            [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]
        foreach {name kind pins} [list "setup" setup * "clock to output" output * \
                "setup at an SRAM port" setup $estimates "clock to output at an SRAM port" output $estimates] {
            lassign [worst_arc [dict get $arcs $kind] $pins] pin value
            if {$pin eq "none"} {
                puts "info  $label worst $name: none"
                continue
            }
            set note [expr {$pin in $estimates ? ", estimate (typical-only SRAM)" : ""}]
            puts [format "info  %s worst %s: %.1f ps at %s%s" $label $name $value $pin $note]
        }

        # The fast model must carry fast delays: the SS model's worst clock-to-output
        # pin, compared in both
        if {$corner eq "FF"} {
            set slow_file $views/${design}_${mode}_SS.lib
            if {![file exists $slow_file]} {
                report_check 0 "$label faster than SS" "no $slow_file"
            } else {
                lassign [worst_arc [dict get [liberty_arcs $slow_file] output]] pin slow
                set fast [expr {[dict exists $arcs output $pin] ? [dict get $arcs output $pin] : "none"}]
                report_check [expr {$fast ne "none" && $fast < $slow}] "$label faster than SS" \
                    [format "clock to output at %s: %s ps at FF, %.1f ps at SS" $pin \
                        [expr {$fast eq "none" ? $fast : [format %.1f $fast]}] $slow]
            }
        }

        # The SDC must stand alone, so it may source or read no other file
        set channel [open $sdc_file]
        set commands 0
        set unparsed {}
        set command ""
        foreach line [split [read $channel] \n] {
            append command $line "\n"
            if {[string index $line end] eq "\\" || ![info complete $command]} {
                continue
            }
            set word ""
            regexp {^\s*(\S+)} $command -> word
            set command ""
            if {$word eq "" || [string match "#*" $word]} {
                continue
            }
            incr commands
            if {![regexp {^(set_|create_|current_design$|group_path$)} $word]} {
                lappend unparsed $word
            }
        }
        close $channel
        report_check [expr {[llength $unparsed] == 0}] "sdc $mode $corner commands" \
            "$commands commands, [llength $unparsed] outside plain SDC [lrange [lsort -unique $unparsed] 0 4]"

        set channel [open $sdc_file]
        set leaf_pins [regexp -all {get_pins \{[^\}]*/} [read $channel]]
        close $channel
        set output [quiet_run {read_sdc $sdc_file}]
        set problem [first_problem $output]
        set messages [regexp -all -line {WARNING|ERROR|Warning|Error} $output]
        set stop ""
        regexp -line {^ERROR (.*)$} $output -> stop
        report_check [expr {$problem eq ""}] "sdc $mode $corner on model" \
            "$messages messages, $leaf_pins leaf-pin references, first: $problem, stopped: $stop"
        if {$problem ne ""} {
            finish
        }

        # Worst setup and hold around the model. Timing messages count as misses too,
        # since a clock pair without a common period is not timed as meant.
        set_propagated_clock [all_clocks]
        foreach {delay check} {max setup min hold} {
            set output [quiet_run {set path_ends [find_timing_paths -path_delay $delay -group_path_count 1]}]
            set problem [first_problem $output]
            set worst ""
            foreach path_end $path_ends {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                        [get_full_name [get_property $path_end endpoint]]]
                }
            }
            if {$worst eq ""} {
                set detail "no path"
                set met 0
            } else {
                lassign $worst slack start end
                set port [lindex [lmap name [list $start $end] {expr {[string first / $name] < 0 ? $name : [continue]}}] 0]
                set note [expr {$port in $estimates || [regsub {\[\d+\]$} $port ""] in $estimates ? ", estimate (typical-only SRAM)" : ""}]
                set detail [format "%.1f ps, %s to %s%s" $slack $start $end $note]
                set met [expr {$slack >= 0}]
            }
            if {$problem ne ""} {
                append detail ", $problem"
                set met 0
            }
            if {$corner eq "TT"} {
                puts "info  [format %-28s "$label $check slack"] $detail"
            } else {
                report_check $met "$label $check slack" $detail
            }
        }

        # Every port against the netlist with its SPEF. The model may read worse, never
        # better by more than 1 ps.
        set block_file $work/block_${mode}_$corner.txt
        if {![file exists $block_file]} {
            report_check 0 "$label against netlist" "no $block_file"
            finish
        }
        set channel [open $block_file]
        set netlist [read $channel]
        close $channel
        set output [quiet_run {set model [port_slacks [timed_ports input $mode] [timed_ports output $mode]]}]
        if {[first_problem $output] ne ""} {
            report_check 0 "$label port timing" [first_problem $output]
            finish
        }
        set compared 0
        set better 0
        foreach kind {"input setup" "input hold" "output setup" "output hold"} {
            if {![dict exists $netlist $kind] || [dict size [dict get $netlist $kind]] == 0} {
                report_check 0 "$label $kind" "no port timed on the netlist"
                continue
            }
            set block_slacks [dict get $netlist $kind]
            set model_slacks [dict get $model $kind]
            set worse {0 none}
            set ahead {0 none}
            dict for {port block_slack} $block_slacks {
                incr compared
                if {![dict exists $model_slacks $port]} {
                    report_check 0 "$label $kind" [format "%s netlist %.1f ps, untimed around the model" $port $block_slack]
                    incr better
                    continue
                }
                set model_slack [dict get $model_slacks $port]
                set gap [expr {$model_slack - $block_slack}]
                if {$gap > 1.0} {
                    report_check 0 "$label $kind" [format "%s netlist %.1f ps, model %.1f ps, %.1f ps better" \
                        $port $block_slack $model_slack $gap]
                    incr better
                } elseif {-$gap > [lindex $worse 0]} {
                    set worse [list [expr {-$gap}] $port]
                } elseif {$gap > [lindex $ahead 0]} {
                    set ahead [list $gap $port]
                }
            }
            lassign [lowest_slack $block_slacks] block_port block_slack
            set model_worst [expr {[dict size $model_slacks] ? [format "%.1f ps at %s" {*}[lreverse [lowest_slack $model_slacks]]] : "none"}]
            puts [format "info  %-28s %d ports, worst netlist %.1f ps at %s, model %s, model worse by up to %.1f ps at %s, better by up to %.1f ps at %s" \
                "$label $kind" [dict size $block_slacks] $block_slack $block_port $model_worst {*}$worse {*}$ahead]
        }
        report_check [expr {$better == 0}] "$label per port" "$better of $compared port checks read better around the model"
    }
    default {
        error "unknown step $step"
    }
}
finish

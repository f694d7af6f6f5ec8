# Worst slack of the SRAM paths in one mode and corner, at the SDC's derates and at the
# 0.90 and 1.10 that sign-off read on the macros up to Release 1.3, and with the macros'
# timing checks derated too. One corner a session.
source flow/kit.tcl
source flow/clock_cells.tcl
source flow/corner_libs.tcl
set build_dir $::env(BUILD_DIR)
set mode $::env(SRAM_MODE)
set corner $::env(SRAM_CORNER)

read_db $build_dir/6_final.odb
read_corner_libs $corner
set ::clock_tree_built 1

# As in the flow, scan_mode and scan_en stay free in func, since OpenSTA passes no rising
# edge through an ICG whose enable is held at 1
if {$mode eq "func"} {
    set ::flow_scan_free 1
}
read_sdc constraints/uba_$mode.sdc
read_spef $build_dir/6_final.spef

# SRAM PINS
set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] != 8} {
    error "sram slack: [llength $macros] macros, 8 expected"
}
set inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![regexp {clk$} [get_property $pin lib_pin_name]]} {
        lappend inputs $pin
    }
}

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        error "sram slack: no $kind path [lindex $args 0] [llength [lindex $args 1]] pins"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc report_paths {label} {
    global macros inputs mode corner
    foreach {name kind selection} [list \
        "from SRAM, setup" max [list -from $macros] \
        "from SRAM, hold" min [list -from $macros] \
        "to SRAM, setup" max [list -to $inputs] \
        "to SRAM, hold" min [list -to $inputs]] {
        lassign [worst $kind {*}$selection] slack start end
        puts [format "sram slack: %-8s %-3s %-10s %-17s %8.1f ps  %s to %s" $mode $corner $label $name $slack $start $end]
    }
}

proc derate_macros {early late types} {
    global macros
    foreach cell $macros {
        foreach type $types {
            set_timing_derate $type -early $early [get_lib_cells -of_objects $cell]
            set_timing_derate $type -late $late [get_lib_cells -of_objects $cell]
        }
    }
}

report_paths "0.85/1.15"

derate_macros 0.90 1.10 -cell_delay
report_paths "0.90/1.10"

# The same with the macros' setup and hold checks at 0.85 and 1.15 as well
derate_macros 0.85 1.15 {-cell_delay -cell_check}
report_paths "checks too"

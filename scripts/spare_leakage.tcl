# Leakage of the spare and tie cells of a final layout at one corner, for the spare
# ECO's record, which compares it with the rise of sign-off's leakage over Release 1.1.
# No activity is read, so each cell's leakage is Liberty's at OpenSTA's default state.
#   env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 LAYOUT=build/eco2/6_final.odb CORNER=SS \
#       openroad -no_init -no_splash -exit scripts/spare_leakage.tcl
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/kit.tcl
source $flow_dir/clock_cells.tcl
source $flow_dir/corner_libs.tcl
set corner $::env(CORNER)
read_db $::env(LAYOUT)
read_corner_libs $corner
set cells [get_cells spare_*]
if {[llength $cells] == 0} {
    error "no spare or tie cell in $::env(LAYOUT)"
}
# Sum the leakage column per kind, named spare_GROUP_KIND_N and spare_GROUP_tieN
sta::redirect_string_begin
report_power -instances $cells -digits 6
set report [sta::redirect_string_end]
set total 0.0
set counted 0
foreach line [split $report "\n"] {
    if {[llength $line] != 5 || ![string match spare_* [lindex $line 4]]} {
        continue
    }
    set name [lindex $line 4]
    if {![regexp {^spare_[a-z][0-9]+_(tie|[a-z]+[0-9]*)} $name -> kind]} {
        error "unparsed spare name $name"
    }
    regsub {^tie[0-9]+$} $kind tie kind
    set leak [lindex $line 2]
    set total [expr {$total + $leak}]
    if {![info exists sum($kind)]} {
        set sum($kind) 0.0
        set count($kind) 0
    }
    set sum($kind) [expr {$sum($kind) + $leak}]
    incr count($kind)
    incr counted
}
if {$counted != [llength $cells]} {
    error "read $counted of [llength $cells] spare and tie cells from report_power"
}
foreach kind [lsort [array names sum]] {
    puts [format "spare-leakage: %-5s %4d cells %9.4f uW" $kind $count($kind) [expr {$sum($kind) * 1e6}]]
}
puts [format "spare-leakage: %d cells at %s, %.4f uW" $counted $corner [expr {$total * 1e6}]]

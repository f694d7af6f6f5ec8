source flow/kit.tcl
source flow/clock_cells.tcl
source flow/corner_libs.tcl
set corner $::env(SDF_CORNER)
set netlist $::env(SDF_NETLIST)
set spef $::env(SDF_SPEF)
read_corner_libs $corner

# NETLIST AND PARASITICS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $netlist
link_design $::env(DESIGN)
read_spef $spef

# Drivers without parasitics are allowed only where nothing is loaded, such as the
# unread grant bits and spare macro outputs
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
        found listing partial]} {
    puts -nonewline $annotation
    error "parasitic annotation report not understood"
}
if {$partial > 0} {
    puts -nonewline $annotation
    error "$partial drivers only partly covered by the parasitics"
}
set unannotated 0
set loaded {}
foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend loaded $name
        continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
if {$found != $unannotated} {
    puts -nonewline $annotation
    error "parasitic annotation report not understood"
}
puts "sdf: $corner, $unannotated drivers without parasitics, [llength $loaded] of them loaded"
if {[llength $loaded] > 0} {
    error "loaded drivers without parasitics: [lrange $loaded 0 9]"
}

# PORT DRIVERS AND DERATES
# The clocks' SDC gives the port drivers and loads. Its 5% derate stays, so the late
# values at SS and the early ones at FF are the extremes that sign-off times.
source constraints/$::env(DESIGN)_clocks.sdc

write_sdf -divider . -digits 3 -no_timestamp $::env(SDF_OUT)
puts "sdf: written $::env(SDF_OUT)"

# CONTROLLER CONES
# Every cell that drives the two clock roots, back through flops and buffers to the
# ports. Icarus annotates the whole block's SDF at some 6 kB a second, so only these
# cells and the wires into them take delays, and the rest of the block, which cannot
# reach the roots, runs without.
set cone [dict create]
set pending {}
foreach root {sys_clk_root rx_clk_root} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet $root] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "clock root $root has [llength $drivers] drivers"
    }
    lappend pending [get_cells -of_objects $drivers]
}
while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    set name [get_full_name $cell]
    if {[dict exists $cone $name]} {
        continue
    }
    dict set cone $name 1
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend pending [get_cells -of_objects $driver]
        }
    }
}
# Tie cells have no arcs and so no SDF entry
set channel [open $::env(SDF_CONE) w]
foreach name [lsort [dict keys $cone]] {
    if {[llength [[get_property [get_cells $name] liberty_cell] timing_arc_sets]] > 0} {
        puts $channel $name
    }
}
close $channel
puts "sdf: [dict size $cone] cells drive the clock roots"

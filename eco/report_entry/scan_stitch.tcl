# The place stage's repair can leave an input port driving only the buffers of its own tree,
# which buffer_ports passes by, while the scan stage's check wants one buffer at every switching
# port. Such a port gets its buffer here, right after buffer_ports, and the stage runs as it is.
rename buffer_ports flow_buffer_ports

proc buffer_ports {args} {
    flow_buffer_ports {*}$args
    set buffer_cell [lindex $args [expr {[lsearch -exact $args -buffer_cell] + 1}]]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} {
            continue
        }
        set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[llength $masters] < 2 || [lsearch -not -glob $masters BUF*] >= 0} {
            continue
        }
        set name [$bterm getName]
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name ${name}_port_buffer \
            -net_name ${name}_buffered
        puts "port $name: buffer ahead of [llength $masters] buffers"
    }
}

source [file join [file dirname [file normalize [info script]]] .. .. flow scan_stitch.tcl]

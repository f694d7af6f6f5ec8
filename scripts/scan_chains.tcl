set scan_dir $::env(SCAN_DIR)
source [file join [file dirname [info script]] scan_element.tcl]
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# NETLIST
# Taps, fill and decap have no model in the kit, so they get empty ones
write_verilog $scan_dir/uba_scan.v
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
    }
}
set stubs [open $scan_dir/physical_cells.v w]
foreach name [lsort -unique $physical] {
    puts $stubs "module $name;\nendmodule"
}
close $stubs

# TRACE
# Each chain is followed back from its scan_out port through buffers, inverters, the
# lockup latch and the SI pins until it reaches its scan_in port. A plain flop behind an
# ECO's scan mux counts as a scan flop, and the trace goes on from the mux's scan data pin.
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master] && [scan_element_input $inst] ne ""} {
        incr scan_flops
    }
}

proc trace_chain {index} {
    global block eco_chains
    set bterm [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL"} {
        return -code error "no port scan_out\[$index\]"
    }
    set net [$bterm getNet]
    set flops {}
    set inversions 0
    set latches 0
    while {1} {
        set source ""
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set source [$port getName]
            }
        }
        if {$source ne ""} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return -code error "chain $index: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input ""
        if {[regexp {^(BUF|HB)} $master]} {
            set pin A
        } elseif {[string match INV* $master]} {
            set pin A
            incr inversions
        } elseif {[string match SDFH* $master]} {
            set pin SI
            incr inversions
            lappend flops [$inst getName]
        } elseif {[string match DLL* $master]} {
            set pin D
            incr latches
        } elseif {[string match DFF* $master]} {
            set input [scan_element_input $inst]
            if {$input eq ""} {
                return -code error "chain $index: [$inst getName] ($master) on the path, its D pin fed by no scan mux"
            }
            if {[[$driver getMTerm] getName] eq "QN"} {
                incr inversions
            }
            lappend flops [$inst getName]
            dict lappend eco_chains $index [$inst getName]
        } else {
            return -code error "chain $index: [$inst getName] ($master) on the path"
        }
        if {$input eq ""} {
            set input [$inst findITerm $pin]
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return -code error "chain $index: [[$input getInst] getName]/[[$input getMTerm] getName] is open"
        }
        if {[llength $flops] > 100000} {
            return -code error "chain $index: loop"
        }
    }
    if {$source ne "scan_in\[$index\]"} {
        return -code error "chain $index starts at $source"
    }
    set flops [lreverse $flops]
    return [list [llength $flops] [expr {$inversions % 2}] $latches [lindex $flops 0] [lindex $flops end]]
}

set chains {}
set eco_chains [dict create]
set traced_flops 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set chain [trace_chain $index]
    lappend chains $chain
    incr traced_flops [lindex $chain 0]
}

# STITCH REPORT
# The report gives the expected lengths and end flops, and every flop inverts
set stitched [dict create]
set report_path ""
if {[info exists ::env(SCAN_REPORT)] && [file exists $::env(SCAN_REPORT)]} {
    set report_path $::env(SCAN_REPORT)
    set report [open $report_path]
    foreach line [split [read $report] \n] {
        if {[regexp {^(\d+)\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)} $line -> index length first last]} {
            dict set stitched $index [list $length $first $last]
        }
    }
    close $report
}

set failures 0
if {$traced_flops != $scan_flops} {
    puts "scan flops: $scan_flops in the design, $traced_flops on chains"
    incr failures
}
if {$report_path ne "" && [dict size $stitched] != [llength $chains]} {
    puts "chains: [llength $chains] in the netlist, [dict size $stitched] in $report_path"
    incr failures
}

set table [open $scan_dir/chains.txt w]
puts [format "%-5s %8s %6s %9s %7s  %s" chain reported traced inversion latches status]
set index 0
foreach chain $chains {
    lassign $chain length inversion latches first last
    set expected $length
    set problems {}
    if {[dict exists $stitched $index]} {
        lassign [dict get $stitched $index] expected reported_first reported_last
        if {$expected != $length} {
            lappend problems "length differs"
        }
        if {$reported_first ne $first || $reported_last ne $last} {
            lappend problems "ends are $first and $last"
        }
    } elseif {$report_path ne ""} {
        lappend problems "not in the report"
    }
    if {$inversion != $expected % 2} {
        lappend problems "inversion differs"
    }
    set status ok
    if {[llength $problems] > 0} {
        set status [join $problems ", "]
        incr failures
    }
    puts [format "%-5d %8s %6d %9d %7d  %s" $index $expected $length $inversion $latches $status]
    puts $table "$index $expected [expr {$expected % 2}]"
    incr index
}
close $table

if {$report_path eq ""} {
    puts "trace: no stitch report, so the traced lengths are expected"
}
dict for {index names} $eco_chains {
    puts "trace: chain $index, behind a scan mux: [join $names {, }]"
}
puts "trace: $traced_flops of $scan_flops scan flops on [llength $chains] chains"
if {$failures > 0} {
    puts "trace: FAIL"
    exit 1
}

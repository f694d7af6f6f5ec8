read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# USED SPARE FLOP
# The spare flop whose clock is off its tie net, and the AO22 in front of its D pin
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[rcb]\d+_flop_\d+$} [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && ![string match spare_*_zero* [$clock getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] != 1} {
    error "scan_mux_off_enable: [llength $flops] used spare flops, one expected"
}
set mux [[[[[lindex $flops 0] findITerm D] getNet] getFirstOutput] getInst]
if {![string match AO22x* [[$mux getMaster] getName]]} {
    error "scan_mux_off_enable: [$mux getName] is no AO22"
}

# SELECT
# The mux pin on a net with SE pins moves to sys_reset
set select ""
foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
    }
    foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SE"} {
            set select $iterm
        }
    }
}
if {$select eq ""} {
    error "scan_mux_off_enable: no pin of [$mux getName] is on a scan enable"
}
set reset [$block findNet sys_reset]
if {$reset eq "NULL"} {
    error "scan_mux_off_enable: no net sys_reset"
}
puts "scan_mux_off_enable: [$mux getName]/[[$select getMTerm] getName] from [[$select getNet] getName] to sys_reset"
$mux setDoNotTouch 0
[$select getNet] setDoNotTouch 0
$select disconnect
$reset setDoNotTouch 0
$select connect $reset
file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)

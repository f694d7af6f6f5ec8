# Release 1.4's late round: Release 1.0's ECO round (flow/eco.tcl) on the spare layout.
# Its timing setup check would read each spare flop's tied clock pin as an unclocked
# register and its tied data pin as an unconstrained endpoint, so Release 1.2's finish
# (eco/spare_cells/finish.tcl) takes those pins out of the report, as it does for the
# finish. Its part ahead of the closing source line runs here, and flow/eco.tcl after it.
set here [file dirname [file normalize [info script]]]
set spare_finish [file join $here .. spare_cells finish.tcl]
set channel [open $spare_finish]
set finish_text [read $channel]
close $channel
set closing {source [file join [file dirname [info script]] .. .. flow finish.tcl]}
set cut [string first $closing $finish_text]
if {$cut < 0} {
    error "eco4 late round: no closing source line in $spare_finish"
}
eval [string range $finish_text 0 [expr {$cut - 1}]]
source [file join $here .. .. flow eco.tcl]

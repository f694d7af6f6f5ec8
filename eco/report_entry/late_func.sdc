# Release 1.4's late round: the functional constraints, tightened for the repair alone.
# Sign-off reads constraints/uba_func.sdc. The round repairs on sign-off's parasitics, but
# the nets that it adds or changes are estimated without the cut layers' resistance until
# they are routed and extracted again, so the tightening is the margin that they need.
source [file join [file dirname [info script]] .. .. constraints uba_func.sdc]

# grant_tready's output budget 40 ps tighter. The hand-off models' port-only SDCs time an
# output from the early reference arrival, so views-check reads grant_tready about 35 ps
# below the flat timing at SS (b26: -0.6 ps flat on the flow's extraction, -35.6 ps around
# the model), and holds the models to 0 ps.
set outside [at_mean_arrival sys_clk]
set_output_delay {*}$outside -max 520 [get_ports grant_tready]

# The read of the report queue's oldest entry into the head register, with 50 ps more
# setup uncertainty than sys_clk's 29 ps. The flow's func round repaired it to within its
# 10 ps margin on estimates, and after routing the flow read it at -46.8 ps.
set_clock_uncertainty -setup 79 [get_pins u_report_queue.head_word*_reg/CLK]

# Slew held to 300 ps in place of Liberty's 320, so that the round's 10% margin leaves
# room for the cut resistance of the nets that it routes
set_max_transition 300 [current_design]

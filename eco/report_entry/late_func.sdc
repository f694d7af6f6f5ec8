# Release 1.4's late round: the functional constraints, with grant_tready's output budget
# 40 ps tighter, for the repair alone. The hand-off models' port-only SDCs time an output
# from the early reference arrival, so views-check reads grant_tready about 35 ps below
# the flat timing at SS (b26: -0.6 ps flat on the flow's extraction, -35.6 ps around the
# model), and holds the models to 0 ps. Sign-off reads constraints/uba_func.sdc.
source [file join [file dirname [info script]] .. .. constraints uba_func.sdc]

set outside [at_mean_arrival sys_clk]
set_output_delay {*}$outside -max 520 [get_ports grant_tready]

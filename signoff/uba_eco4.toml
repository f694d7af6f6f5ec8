include = "signoff/uba_eco4.limits.toml"
design = "build/eco4/src/design.json"

# The layout that sign-off reads. make's late round takes the parasitics of the spare
# layout from "signoff run ... -D layout=6_spares --only parasitics".
[vars]
layout = "6_final"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uba_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/uba_capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains after placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup2"]
reason = "the lockup latch between the pclk and sys_clk parts of chain 2 holds the last pclk bit for half a tck period, so the sys_clk tree may be late by that much in shift; release 1.4's netlist gives the rx domain two chains, so the pclk and sys group's first chain is chain 2"

[[allow]]
what = "unread_input"
names = ["grant_tdata[32]", "grant_tdata[33]", "grant_tdata[34]", "grant_tdata[35]", "grant_tdata[36]", "grant_tdata[37]", "grant_tdata[38]", "grant_tdata[39]", "grant_tdata[52]", "grant_tdata[53]"]
reason = "bits 39:32 and 53:52 of a grant entry are reserved, and the interface says that they are ignored"

# MORE BENCH RUNS
# The design's bench holds twelve runs with queue_level, event_status and entry, and these
# add scan capture, grants left stale by a stop of rx_clk, an apb_rst_n shorter than a
# request round trip, drift updates of one ONU in consecutive cycles, the APB reset run of
# release 1.0 and a drain of grants into a report queue held full
[[extra_bench]]
top = "uba_tb"
files = ["build/eco4/src/tb/uba_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=capture", "+test=stale", "+test=apb_pulse", "+test=adjacent", "+test=reset_apb", "+test=entry_full"]

# POWER
[power]
workload = "test=workload"

# PORT DRIVERS, LOADS AND TEST BUDGETS
[[timing.port]]
name = ["sys_clk", "rx_clk", "pclk", "tck"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# A ready signal takes the budget of its own interface
[[timing.port]]
name = "grant_tready"
modes = ["func", "capture"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["report_tready", "payload_tready"]
modes = ["func", "capture"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = ["rx_data*", "rx_phase*", "grant_*", "report_*", "payload_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS
# Synthesis names a flop after the net it drives, so the FIFO's write pointer and write
# state go by their synchronizer's input, and the FIFO's read_reset is merged into the
# equal sys_in_reset of the APB side.

# Stitched chains end on functional flops, which reach scan_out, timed against tck
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "the tester strobes scan_out only in shift, when every chain runs on tck, so the chain ends are not observed in functional use or capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_fifo.u_write_gray_sync.data_in*", "u_crossing_fifo.read_gray[*]_reg", "u_crossing_fifo.u_write_state_sync.data_in*", "u_crossing_fifo.state_seen*", "u_crossing_fifo.restart_reg"]
reason = "FIFO pointers cross in Gray code, one bit per step, and the session states are taken only when two samples agree, each through a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.sys_request_reg", "u_apb_regs.rx_request_reg", "u_apb_regs.sys_acknowledge_reg", "u_apb_regs.rx_acknowledge_reg", "u_apb_regs.sys_in_reset_reg", "u_apb_regs.rx_in_reset_reg"]
reason = "APB request and acknowledge toggles and the domains' reset states are levels, each through a two-flop sync_cell, and the sys reset state also tells the FIFO's receive side of a sys reset"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_fifo.entries*"]
reason = "FIFO words are written before the Gray write pointer that covers them is synchronized, and are read only behind it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.sys_held_*", "u_apb_regs.rx_held_*", "u_apb_regs.sys_read_data*", "u_apb_regs.rx_read_data*", "u_apb_regs.sys_failed_reg", "u_apb_regs.rx_failed_reg"]
reason = "held APB address and data are stable from the request until the synchronized acknowledge, and read data and the failed flag are written with the acknowledge and taken only once it is synchronized"

# The wildcard holds whether or not synthesis keeps both controllers' retiming flops
[[crossing]]
scheme = "synchroniser"
from = ["u_*_clock.se_2*"]
reason = "scan_en retimed on tck enters a sync_cell of each fast clock to start the capture pulses, and in functional use tck may stop with scan_en held low"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "rx_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters only its reset_sync, whose output is a synchronous reset"

[[crossing]]
scheme = "other"
from = ["sys_rst_n", "rx_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds the resets released in test modes, and the first stage of each reset_sync is also a scan flop on its chain"

# FAULTS
# The earlier ECOs' faults patch their own copies, which this bench does not read
[[fault]]
patch = "tests/cases/report_entry_fault.patch"
fails = "bench"

[files]
synth = "build/eco4/flow/1_synth.v"
odb = "build/eco4/$layout.odb"
gds = "build/eco4/6_final.gds"

# FROZEN
# The repair adds about 3,780 flops to the synthesized netlist and replaces the report queue's
# entry logic, which a flat netlist can't place among release 1.3's cells, so the block is
# placed, scanned, clocked and routed again.
# What chip integration has built around stays as releases 1.0 to 1.3 have it.
[frozen]
start = "build/uba/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.0's flow lays the patched RTL out again inside the frozen floorplan, so cells, clock tree and wires are new, while ports, pin shapes, pin order and the die and core outline are those of release 1.0, which releases 1.1 to 1.3 kept unchanged"

# ECO TARGETS
# The fix must fit release 1.3's core, and costs the buffer's 65 entries of 55 bits, their
# pointers and the head register, about 3,780 flops on release 1.3's 6,599. At 61.29% on
# the floorplan, the tree, the repairs and the spares bring the core to about 72%, so the
# bound is 75%. Routing without markers and timing are held by their own checks.
[[goal]]
figure = "utilisation_pct"
max = 75

[[goal]]
figure = "registers"
max = 10500

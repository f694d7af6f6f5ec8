# Wurtzite-UBA

Wurtzite-UBA is the upstream burst time-stamping and ranging aligner of a
50G-PON OLT MAC, one copy per PON port. It finds the burst delimiter at any bit
offset of the 64-bit SerDes word on rx_clk (777.6 MHz), carries every word into
sys_clk (1036.8 MHz), time-stamps each burst in 1/64 UI against its grant, runs
a proportional-integral drift loop for each of 256 ONUs, flags absent and late
bursts, and hands word-aligned payload to the FEC decoder. It is one flat block
in ASAP7 with eight SRAM macros, four clocks and three modes (func, shift,
capture), with full scan and clock gating.

![Routed block, run b16](runs/b16_final.png)

The picture is run b16, the release run (`make signoff` from an empty build
folder at commit 93f9161). The correlator fills the west end, the macros sit
in facing pairs along the north edge, and the pins are on the south and west
edges. Its clock tree is in runs/b16_final_clock.png.

## Status

The block is signed off. The release run b16, `make signoff` from an empty
build folder at commit 93f9161, ended with SIGNOFF PASS, and every own script
that `make signoff` runs after the sign-off passed on the final layout.
On b16's build folder, `signoff run signoff/uba.toml --release` then passed
with the release bars (29 checks passed, none open), and a run of its own with
`--record` wrote runs/signoff.csv. signoff/pending is empty.

The RTL is frozen as it stands at commit 1ca344a, the last change to any RTL
file, and with it the outline: die 203.904 x 108.000 um, core 199.584 x
103.680 um, 53.98% utilization at the floorplan. The floorplan check fails on
any other die. The bench and the reference model have gained runs since.

## Targets and results

Figures from the release run b16 (`make signoff` from an empty build folder
at commit 93f9161) unless a run is named.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, back-to-back bursts | 49.77 Gb/s (at least 49.7) | 49.77 Gb/s | bench test=workload, b16 |
| delimiter to time stamp | at most 16 sys_clk cycles | 13 cycles | bench test=workload, b16 |
| state read to write-back | at most 8 sys_clk cycles | 4 cycles, bound held by an RTL assertion | bench, 1ca344a |
| sys_clk setup at SS, placed | WNS within 5% of 964.5 ps | +15.4 ps, TNS 0 | b16 place stage |
| rx_clk setup at SS, placed | WNS within 5% of 1286 ps | +20.2 ps, TNS 0 | b16 place stage |
| utilization at the floorplan | 54% | 53.98% | r08, 1ca344a |
| core aspect ratio | about 2:1 | 199.6 x 103.7 um (1.92) | r08, 1ca344a |
| cells, synthesized netlist | about 50,000 planned | 52,567 logic cells without buffers and ties (55,871 in all), crossing FIFO depth 8 | b16 |
| cells, final layout | | 60,781 placed standard cells, 8,490.8 um2, 60.0% of the core with the macros | b16 |
| SLVT share | at most 28% of cells | 1.03% (627 of 60,781 cells, the clock cells) | b16, make slvt-share |
| clock insertion per fast domain, SS | 350 ps | func 279.8 and 288.5 ps, shift 301.6 and 298.4 ps (sys_clk, rx_clk) | b16, make clock-budget |
| clock skew per fast domain, SS | 80 ps | sys_clk 44.7 ps, rx_clk 39.4 ps | b16, make clock-budget |
| clock pin slew at TT | 60 ps | 31.7 ps | b16 |
| setup in every mode at SS | 0 ps | +36.3 ps (func, capture), +399.9 ps (shift) | b16 |
| hold in every mode at FF and SS | 0 ps | +7.7 ps (worst: shift, SS) | b16 |
| slew and capacitance at SS | 320 ps, Liberty capacitance | 0 pins over; worst slew 284.4 ps, worst capacitance 17.3 fF | b16 |
| static IR drop per rail | 2% | 1.25% (7.9 mV) | b16 |
| power on the workload | | 72.0 mW, of which 58.5 mW in the SRAMs (estimate) | b16 |
| router markers, DRC, LVS | none | 0, 0, pass | b16 |
| signal routing layers | M1 to M7 | M1 to M7 | b16, make layout-check |
| scan chains on the final netlist | 8 chains shift through | 8 of 8 intact, 6,584 flops | b16, make scan-shift |
| clock controllers on the final netlist, SDF at SS and FF | two pulses per trigger, none in shift | 200 captures at SS and at FF, 400 fast pulses per domain, 0 in shift, 0 bad | b16, make controller-sim-final |
| hand-off views read back | | LEF and netlist in OpenROAD, nine Liberty and SDC pairs in OpenSTA, GDS in KLayout: views-check PASS | b16, make views-check |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (own bench alone 86.7% and 90.0%) | signoff mutants, b16 |
| coverage | 90% lines and branches | 99.74% lines, 99.31% branches | signoff coverage, b16 |

## Closed and open

Closed, with the run that shows it:

- The clock tree of each fast domain is built by script (flow/clock_build.tcl):
  controllers at the mean position of their registers, port and tck trunks
  of BUFx16f repeaters, leaf clusters of 16 registers within 25 um, one ICGx5
  copy of each functional gate per cluster of its registers, BUFx24 branches
  and SLVT clock cells. Every clock net is routed at its layer's own width
  with double spacing. Insertion is 279.8 and 288.5 ps in func and 301.6 and
  298.4 ps in shift against 350 ps, with skew of 44.7 and 39.4 ps (b16). The
  budget per part is in the specification, section Clocking and modes.
- Setup, hold, slew and capacitance close before detailed routing, on global
  routes with 20% more wire capacitance and with margins set from a
  comparison of estimates with extraction on b08c. On b16 the route stage
  ended at +19.0 ps, the ECO's three rounds touched 265, 12 and 20 nets and
  routed only those, and sign-off found no slack or electrical miss.
- The ECO is incremental. The full route is out of the Makefile. DRT-1231
  came once on b10 on an unchanged pin whose net kept its wires, and the
  record names what was and wasn't its cause.
- The spacing marker beside a tck trunk of b12 and b13: the trunks had double
  width, which the LEF's width table does not list and beside which its
  spacing table asks 72 nm, and the router's wires came to 60 nm of them.
  Trunks at double width with 72 nm of rule spacing from the tree stage on
  left eight such markers (b15). At their layer's own width, the trunks leave
  none (b14, b16), and detailed routing ends in five iterations instead of
  some twenty.
- The six mutants that survived the design's bench are caught by the extra
  runs capture, stale, adjacent and apb_pulse (below).
- The hand-off views are built by `make views` and read back by `make
  views-check` on b16. The test-mode simulations run on the routed netlist:
  controller-sim-final with SDF at SS and FF, scan-shift and four-state.
- The documents: the integration notes, the specification with the
  floorplan and clocking as built, and the review table with what has run.

Open:

- Placed setup is +15.4 ps (sys_clk) and +20.2 ps (rx_clk) against the
  aim of +30 ps. The tree and route still ended at +36.3 ps at sign-off.
- The rx_clk tck trunk takes 110.1 ps in shift against its part of 110 ps
  in the budget per part; the shift total, 298.4 ps, stays within 350.

## Known weaknesses

Seen in runs and in review of the bench:

- The extra runs catch every mutant that the design's own bench leaves
  (signoff mutants: 30 of 30 and 20 of 20 with the apb_pulse check below).
  They do not count at a release. The capture run enters scan mode
  and counts the pulses of both clock controllers, which catches the stuck
  select flop and the stuck trigger synchronizer. The stale run stops rx_clk
  over two grants, so that the second expires in the word whose hit matches
  the next grant late, and its count request queues behind the late one. That
  catches the request-queue mutant. These two runs took the score from 26 of
  30 and 18 of 20 to 28 of 30 and 19 of 20.
- Two mutants sit in the drift tracker's lower-sum adder, which only a drift
  update that follows a reporting update in the very next cycle uses, and the
  adjacent run catches both. Under the rule of the interface note (section
  Grants) that consecutive grants satisfy S2 - S1 > 2 x WINDOW + L1 + 1,
  matched bursts are two or more words apart and count requests cannot pile up
  ahead of a drift update. The formal check in tb, run there with `sby -f
  --prefix ../build/drift_issue drift_issue.sby`, finds no two drift updates
  issued in consecutive cycles within 40 cycles when no grant is left behind
  by a stop of rx_clk (task steady), or when no state command arrives (task
  no_command). With both allowed it finds a trace (task stops, expected to
  fail): a grant expires by time in the last cycle before the words return,
  the first word after the restart and the word two later match the next two
  grants with LATE not below WINDOW, and a state command arrives in the cycle
  of the absent count. The adjacent run plays that trace 13 times with WINDOW
  and LATE at 0. Its epoch entry goes in at a fixed place in the four sys_clk
  cycles that hold three rx_clk cycles, so the expiry and the three words fall
  in the same cycles every time, and a state read starts six words before each
  restart. The restarts are 405 words apart, so each falls 0.83 ns later
  against pclk than the one before, and one of the 13 reads reaches the drift
  tracker with the absent count (here the third, for ONU 14). The run checks
  that two drift reports of one ONU leave a cycle apart and compares every
  state word with the model. With it signoff mutants reads 30 of 30 and 19 of
  20, up from 28 of 30 and 19 of 20 (CI's sign-off step at commit 39927d1).
  The design's own bench alone, which binds at a release, catches 86.7% and
  90.0%.
- The APB mutant stops the request toggle from being cleared during an
  apb_rst_n while the sys domain is in reset. At the ports it only changes
  DOMAIN_STATUS bit 2, which reads 1 for the two pclk cycles of the toggle's
  round trip when the first access after a short pulse reads it and an odd
  number of sys requests came before. The interface note gives the value of
  bits 2 and 3 at the first access after apb_rst_n (section DOMAIN_STATUS
  after apb_rst_n). The apb_pulse run reads DOMAIN_STATUS first after each
  pulse and compares both bits with that rule, for each reset state of the two
  domains, at edges 4, 5 and 6 and after even and odd request counts. This
  catches the mutant (`signoff run signoff/uba.toml --only
  lock,design,bench,coverage,mutants` at commit ddbdc93: 30 of 30 and 20 of
  20, up from 19 of 20).
- At most one grant expires per word, so after an epoch entry that leaves
  several queued grants behind the time base a hit can be reported unsolicited
  while they drain (stated in the interface).
- The payload buffer holds at most eight bursts (stated in the interface).
- Cell counts move by a few thousand between netlists that differ in one
  module, because of ABC's mapping.
- The flow's own clock skew and insertion figures come from OpenSTA with the
  scan pins free in func, since a clock gate held open by case analysis passes
  no edge there. Sign-off times that mode with the pins held.
- The router's own check does not hold its wires to the LEF's wide-metal
  spacing beside clock wires of double width, in detailed routing (b15) or in
  the ECO (b12, b13), while sign-off finds the markers. Every clock net is
  therefore routed at its layer's own width.
- The ECO's router can stop on DRT-1231 at an unchanged pin whose net kept
  its wires (once on b10, at a scan input). The ECO then removes that net's
  wires and routes again, at most three times.
- The port-only SDCs of the hand-off count port budgets from the clock edge
  at the port, so around the timing model they read negative slack (b16:
  -153.9 ps setup and -144.6 ps hold in func at SS). The integration notes
  say how the top takes the budgets. The -5.25 ns setup that the shift SDC
  reads around the model at SS was not analysed.

## Release

Release 1.0 is commit 93f9161. Its release run is b16 (above), and the
figures of this README are that run's. The two commits after it add the
runs' records and documents, and change scripts/clock_budget.tcl only so that
its breakdown names the root buffer as a part of its own; the breakdown per
part in the specification was printed by that script on b16's database, and
its totals, skew and verdicts equal those of the release run. Chip integration takes the
views that `make views` writes to build/uba/views, as the integration notes
list them. The records are runs/backend_sixth_pass.rst and
runs/release_checks.rst.

## Use

The project needs these tools, as installed on the build machine: `signoff`
(the project's sign-off command), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/uba.toml --only lock,design,bench,coverage,mutants`, the
project's four-state and clock-controller simulations, the flow through global
placement, `signoff run --early` on the globally placed database, and the
floorplan and scan check (scripts/check_floorplan.tcl), which also fails on any
die other than the frozen outline.

Flow stages, each with its checkpoint under build/uba:

    make synth floorplan pdn global-place place    # through detailed placement
    make scan cts test-hold route eco finish       # scan chains to GDS
    make views                                     # hand-off views in build/uba/views
    make clock-budget                              # skew and insertion per mode, and the parts of the latest clock path
    make views-check                               # hand-off views read back as integration would
    make controller-sim-final                      # clock controllers on the routed netlist with SDF at SS and FF
    make layout-check                              # outline, pins, chains and routing layers of the final layout
    make signoff                                   # every stage and view, then the whole sign-off

`NUM_THREADS` (default 8) pins the thread count, so runs repeat exactly. A stage
runs again only when the content of one of its inputs changes, or the thread
count does. The hand-off views are listed in the integration notes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl | the RTL, one module per file; top module `uba` |
| views | simulation models of the three SRAM macros, on their LEF pins |
| tb | the self-checking testbench (ten runs, and four more that count for coverage and mutants), and the formal check of consecutive drift updates |
| model | the reference model and the generator of the bench's cases |
| tests | the project's own simulations; tests/cases holds generated inputs |
| constraints | an SDC for each mode and the clocks shared by all three |
| flow | Yosys and OpenROAD scripts, one per stage |
| scripts | the floorplan and scan check, the clock skew and insertion script |
| signoff | sign-off configuration, the locked limits and the open items |
| doc | specification, interface, design review, integration notes |
| runs | the runs table, run records and layout pictures |

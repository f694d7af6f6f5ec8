# Wurtzite-UBA

Wurtzite-UBA is the upstream burst time-stamping and ranging aligner of a
50G-PON OLT MAC, one copy per PON port. It finds the burst delimiter at any bit
offset of the 64-bit SerDes word on rx_clk (777.6 MHz), carries every word into
sys_clk (1036.8 MHz), time-stamps each burst in 1/64 UI against its grant, runs
a proportional-integral drift loop for each of 256 ONUs, flags absent and late
bursts, and hands word-aligned payload to the FEC decoder. It is one flat block
in ASAP7 with eight SRAM macros, four clocks and three modes (func, shift,
capture), with full scan and clock gating.

![Release 1.4 layout of run b28, with the spare cells marked](runs/b28_final_spares.png)

The picture is Release 1.4's final layout from run b28 (section Status; it
passes sign-off, with no `--release` run yet), with its 60 groups of spare cells drawn large: APB
groups in magenta, queue-counter and grant-tracker groups in orange, base
groups in green. The report queue's buffer and the correlator's registers
fill the dense band below the macros, the macros sit in facing pairs along
the north edge, and the pins are on the south and west edges. Release 1.2's
spare map is runs/b22_final_spares.png, Release 1.1's layout with the
QUEUE_LEVEL ECO's cells is runs/b17_final_eco.png, and Release 1.0's layout
and clock tree are runs/b16_final.png and runs/b16_final_clock.png.

## Status

| release | commit | what it is | state |
|---|---|---|---|
| 1.0 | 93f9161 | the block as frozen at RTL freeze | released (run b16) |
| 1.1 | 8a9b541 | QUEUE_LEVEL at 0x244, a metal ECO on 1.0's routed database | released (b17, repeated at one commit by b21) |
| 1.2 | f85335f | 1.1 with 714 spare cells in 58 groups and 81 tie cells | released (b22); chip integration holds its views |
| 1.3 | | EVENT_STATUS at index 18, made in metal from 26 of 1.2's spares | SIGNOFF PASS uba_eco3 in b26 at 09d9646; no `--release` run; not released |
| 1.4 | | the report-entry repair, laid out again in the frozen floorplan | SIGNOFF PASS uba_eco4 in b28 at dceda01, on b27's build folder; no clean `make signoff` and no `--release` run; not released |

Release 1.0's RTL is frozen in the lock as it stands at commit 93f9161, and
with it the outline: die 203.904 x 108.000 um, core 199.584 x 103.680 um,
53.98% utilization at the floorplan. The floorplan check fails on any other
die. Releases 1.1 to 1.4 keep its ports, pins, pin order and outline.

Release 1.4 mends the report queue's entry. In Releases 1.0 to 1.3 a source
whose holding register was still full dropped its next report while the queue
had room, and two drops in one cycle counted once. In 1.4 every report but the
time stamps waits in arrival order in a buffer of 65 entries of 55 bits in
five banks, every report counts against the queue's 64 from the cycle in which
it arrives, and each dropped report advances REPORT_DROP_COUNT by one. The
patches are in eco/report_entry, on 1.3's patched sources. The bench runs
test=entry and test=entry_full fail on 1.3's RTL and pass on 1.4's, and the
planted fault in the buffer fails the bench. The repair adds about 3,780 flops,
too many for the spare cells or for a splice into 1.3's placement, so Release
1.0's flow lays the whole block out again in the same floorplan (`make
eco4-flow`), a hold stage times the input ports at FF as sign-off does,
Release 1.2's spare groups and top-up groups of its own are added, and a late
func round repairs slew, capacitance, setup and hold on the parasitics that
sign-off extracts from the spare layout, which give the cut layers their
resistance. A second late round then takes that round's layout with
sign-off's parasitics of it and makes three edits whose effect rests on no
estimate: grant_tready's gate beside the port's output buffer with a
repeater chain from each input's source, a buffer halfway to loads over the
slew limit, and hold repaired with a 10 ps margin.

Run b28 continued b27's build folder at dceda01: b27's first-round layout,
then the second late round, the finish and the views. Sign-off gave
SIGNOFF PASS uba_eco4 with `--record` (30 passed), and again without it
(31 passed, the record check on the rows just written): setup +11.4 ps at func SS between
registers, grant_tready +81.0 ps, hold +7.9 ps at FF, worst slew 288.2 ps
against 320. Every own script passes, views-check included (+43.2 ps at
grant_tready around the SS models). The run wrote uba_eco4's rows of
runs/signoff.csv. A clean `make signoff`, which builds both layouts from an
empty folder in about five hours, has not run on dceda01. The record is
runs/report_entry.rst, section Run b28, and runs/b28_signoff_excerpt.txt.

Run b27 built Release 1.0 and Release 1.4 with make from an empty build
folder: the flows at efe731f, whose flow stages 0e624a6 keeps, and Release
1.4's late round with its files as 0e624a6 holds them. Release 1.0 gave SIGNOFF PASS uba
(29 passed). On Release 1.4 the flow's own finish read -46.8 ps at the read
of the oldest entry, and the late round mended that path: sign-off's setup
between registers passed in every mode. Sign-off gave SIGNOFF FAIL
uba_eco4 (28 passed) on two checks, which b28 mends:

- slack: output setup -1.2 ps at grant_tready (func and capture SS), and
  hold -1.0 ps at FF in every mode at a state bank's write data.
- electrical: 5 pins over the 320 ps slew limit at SS, worst 335.8 ps.

views-check failed at grant_tready (-39.0 ps around the func and capture SS
models); the other own scripts passed. The record is runs/report_entry.rst,
section Run b27, and runs/b27_signoff_excerpt.txt.

The SRAMs' cell delays are read at 0.85 and 1.15 in the sign-off SDC
(constraints/uba_clocks.sdc), the 5% and the further 10% that the
specification states (section Memories). Their setup and hold checks keep the
global 5% (Known weaknesses).

make signoff and CI build Release 1.0 and Release 1.4. The metal ECOs of
Releases 1.1 to 1.3 stay in the tree outside the build and CI (section Use).

## Targets and results

Figures of Release 1.4 from run b28 at dceda01 (section Status): `signoff run
signoff/uba_eco4.toml` and the own scripts on build/eco4, unless a run is
named. The layout passes sign-off. Release 1.2's
figures, from b22, are in runs/release_1_2.rst, Release 1.1's, from b17, in
runs/release_1_1.rst, and Release 1.0's, from b16, in runs/release_1_0.rst.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, back-to-back bursts | 49.77 Gb/s (at least 49.7) | 49.77 Gb/s | bench test=workload, b28 |
| delimiter to time stamp | at most 16 sys_clk cycles | 13 cycles | bench test=workload, b28 |
| state read to write-back | at most 8 sys_clk cycles | 4 cycles, bound held by an RTL assertion | bench, 1ca344a |
| reports at the report queue's entry | dropped only when the queue holds 64, each drop counted once (interface note, section Reports) | test=entry and test=entry_full pass (1.3's RTL: 41 lost with the queue empty); the planted fault in the buffer fails the bench | signoff bench and faults, b28 |
| QUEUE_LEVEL and EVENT_STATUS | as the interface states | bench runs test=queue_level and test=event_status pass | signoff bench, b28 |
| SRAM cell delays at sign-off | 5% and a further 10% each way (specification, section Memories) | 0.85 and 1.15 in the SDC; signoff sdc passes | b28 |
| frozen floorplan | ports, pins, pin order and outline of Release 1.0 | 0 changes each | signoff frozen, b28 |
| own targets of Release 1.4 | utilization at most 75%, registers at most 10,500 | 72.59%, 10,380 | signoff goals, b28 |
| equivalence with the synthesized netlist | every register proved | 10,381 of 10,381 registers, 175 of 175 outputs, 880 of 880 macro inputs | signoff equiv, b28 |
| utilization at the floorplan | 54% at RTL freeze | 53.98% (Release 1.0, r08); Release 1.4's netlist 61.29% in the same core | r08, b27 |
| cells, final layout |  | 63,122 synthesized cells (sign-off's count); 72,342 placed standard cells, 11,100.4 um2, 72.59% of the core with the macros | b28 |
| SLVT share | at most 28% of cells | 2.64% (1,912 of 72,342 cells) | make slvt-share, b28 |
| clock insertion per fast domain, SS | 350 ps | func 325.7 and 284.7 ps, shift 325.0 and 291.1 ps (sys_clk, rx_clk) | make clock-budget, b28 |
| clock skew per fast domain, SS | 80 ps | sys_clk 49.2 ps, rx_clk 38.5 ps | make clock-budget, b28 |
| setup in every mode at SS | 0 ps | +11.4 ps (func, capture; match_valid to report_level[2]), +81.0 ps at grant_tready, +371.4 ps (shift) | b28 |
| hold in every mode at FF and SS | 0 ps | +7.9 ps (func, capture and shift at FF) | b28 |
| slew and capacitance at SS | 320 ps, Liberty capacitance | 0 pins over; worst slew 288.2 ps (_106375_/A), worst capacitance 16.7 fF | b28 |
| static IR drop per rail | 2% | 1.25% (7.9 mV) | b28 |
| power on the workload |  | 77.7 mW, of which 58.5 mW in the SRAMs (estimate) | b28 |
| router markers, DRC, LVS | none | 0, 0, pass (sign-off); the first late round's route ended with 183 router markers, the second with 0 | b28 |
| signal routing layers | M1 to M7 | M1 to M7 | make layout-check, b28 |
| scan chains on the final netlist | 8 chains shift through | 8 of 8 intact, 10,366 flops; the spare flops on no chain | make scan-shift and layout-check, b28 |
| clock controllers on the final netlist, SDF at SS and FF | two pulses per trigger, none in shift | 0 bad captures at SS and at FF | make controller-sim-final, b28 |
| hand-off models with their port-only SDCs, SS and FF | every budget at 0 ps or more | +43.2 ps at grant_tready (func and capture, SS; netlist +81.0 ps) | make views-check, b28 |
| spare cells | the specification's mix and count (section Spare cells) | missed: 626 spares in 60 groups and 73 tie cells, against the specification's 714 spares in 11, 12 and 35 groups | make spare-check, b28 |
| distance to the nearest spare of each kind | gates 20 um, flops 30 um | gates worst 19.93 um, flops 26.76 um | make spare-check, b28 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 with the extra runs; the design's own bench alone 86.7% and 90.0% (Known weaknesses) | signoff mutants, b28 and f11b948 |
| coverage | 90% lines and branches | 99.76% lines, 99.34% branches | signoff coverage, b28 |

## Closed and open

Closed in Release 1.4, with the run that shows it:

- Reports at the report queue's entry (interface note, section Reports). Every
  report counts against the queue's 64 from the cycle in which it arrives,
  every report but the time stamps waits in a buffer of 65 entries of 55 bits
  in five banks, and each dropped report advances REPORT_DROP_COUNT by one.
  The bench runs test=entry (a drain behind 2, 3 and 63 grants, two rx_clk
  restarts and two epoch trains) and test=entry_full (the same drain into a
  queue held full) fail on 1.3's RTL and pass on 1.4's. The change was
  reviewed like the plan (design review, section Report-entry change). The
  record is runs/report_entry.rst.
- The SRAMs' cell delays at 0.85 and 1.15 in the sign-off SDC (specification,
  section Memories), signed off on Releases 1.0 to 1.3 by b24 and b25.

Closed in Release 1.2, with the run that shows it:

- Spare cells (specification, section Spare cells; integration notes,
  section Spare cells). eco/spare_cells/eco.tcl starts from 1.1's final
  database, removes the fill, places 714 spare cells in 58 groups with 81
  TIELOx1 tie cells at sites that eco/spare_cells/groups.py derives from the
  start layout's cell map, with every start cell locked, routes only the tie
  nets, and runs 1.1's finish, which places the fill again. The groups are
  denser among the APB registers (11 groups) and the queue counters,
  pointers and grant tracker (12) than in the rest of the block (35 base
  groups). `make spare-check` measures the distance from every placed cell to
  the nearest spare of each kind, and was seen to fail on 1.1's layout,
  which has none. On b22 it passed (worst 18.55 um for the gate kinds, 25.70
  um for the flops), and uba_eco2's sign-off and its --release run passed.
  The record is runs/eco_spare_cells.rst (b22, with the trials s1 to s3).
- Hand-off models that never read better than the block. Each model's setup
  and hold arcs carry what the block's derates and port drivers add to the
  worst path of their pin, and the port-only SDCs' reference arrivals take
  the same derates and drivers. views-check also times the netlist with its
  SPEF in every mode and corner and fails wherever a model reads a port kind
  better by more than 1 ps. It was seen to fail on 18 lines with the models
  written before, and passed on all three layouts of b22. The margin advice
  is gone from the integration notes. The record is runs/handoff_views.rst,
  section Derates in the models.
- CI's steps run side by side (959 s on a clean clone, against 1240 s one
  after another).
- Release 1.1's release run at one commit, b21 (runs/release_1_1.rst): the
  same verdicts and figures as b17.

Closed in Release 1.1, with the run that shows it:

- QUEUE_LEVEL (interface note, section Queue levels). The RTL, bench, model
  and case changes are patches in eco/queue_level, which make applies to a
  copy in build/eco1/src. The ECO, eco/queue_level/eco.tcl, adds 34 cells to
  1.0's final database beside their loads and drivers, moves no cell, and
  routes only the changed nets. Release 1.0's repair rounds and finish then
  run on it as on 1.0. The record is runs/eco_queue_level.rst (b17, with
  the trials e1 to e5).
- The hand-off models and their port-only SDCs. Each mode has a timing model
  per corner, and its port-only SDC carries the block's insertion as a
  negative source latency, so every budget reads as the specification's from
  the clock port. views-check fails below 0 ps at SS or FF. On 1.0 the func
  SDC read -153.9 ps around the single func model, and the shift SDC -5.25 ns,
  because that model timed scan_en against sys_clk registers that run on tck
  in shift. The record is runs/handoff_views.rst.
- DOMAIN_STATUS bits 2 and 3 at the first access after apb_rst_n are stated
  in the interface note (section DOMAIN_STATUS after apb_rst_n) and checked in
  the apb_pulse run, which now catches the last surviving mutant.

Closed in Release 1.0:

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

Open for Release 1.4:

- A `make signoff` from a clean checkout of the commits after dceda01, and
  then `--release`. b28 passed sign-off on b27's build folder with the
  second late round added, and wrote uba_eco4's rows of runs/signoff.csv
  from that layout.
- The specification's spare group table, which gives Release 1.2's 714
  spares; Release 1.4's layout carries 626 in 60 groups with 73 ties.
- The integration notes, which still speak of Release 1.2 apart from the
  timing models and the derate (Release 1.4's scan chains are 1,327, 1,328,
  1,285 five times and 1,286 flops long, and its LEF's obstructions differ).

Open:

- Placed setup is +15.4 ps (sys_clk) and +20.2 ps (rx_clk) against the
  aim of +30 ps. The tree and route still ended at +36.3 ps at sign-off.
- The rx_clk tck trunk takes 110.1 ps in shift against its part of 110 ps
  in the budget per part; the shift total, 298.4 ps, stays within 350.

## Known weaknesses

Seen in runs and in review of the bench:

- The SRAMs' further 10% reaches their clock-to-output arcs only.
  `-cell_delay` does not touch a macro's setup and hold checks, which keep
  the global 5%. With `-cell_check` at 0.85 and 1.15 as well, the block's
  worst setup path, into a state bank's write mask, would fall from +36.1 to
  +28.6 ps at func SS on 1.3's layout, and the early factor would shorten the
  SRAMs' hold requirement, so hold would read 7.5 ps better
  (runs/b24_sram_slack.txt). Which checks the typical-only views should
  derate, and in which direction for hold, is not settled.
- test=entry and test=entry_full make every word a hit with a run of
  delimiter words, since the model can't tell from which word a TOLERANCE
  write acts. Which words are read before an epoch entry depends on the clock
  phase, so the bench accepts an unsolicited report's word time on either side
  of the offset's change. The issue's third case (the head grant expires in
  the word in which the next one matches) lost no report on 1.3's RTL at any
  of three phases, so the run holds it as coverage only. The model does not
  count offset reports against the queue's 64, and entry_full counts them by
  hand.
- The design's bench may hold twelve runs, so test=reset_apb moved to
  uba_eco4.toml's extra runs to make room for test=entry. Extra runs do not
  count at a release.
- test=entry's epoch trains run at one rx_clk phase, since the bench starts
  rx_clk and sys_clk together. The three rounds of each train put the hits at
  each word position of the four-cycle pattern instead. The trains need the
  aligned epoch, which keeps T - n equal at every word read, and the nominal
  clock ratio, and the case script, not the model, holds the payload buffer to
  eight bursts.
- From Release 1.4 EVENT_STATUS and REPORT_DROP_COUNT follow a drop one
  sys_clk cycle later, as the interface note states (section Event status).
  No bench run places a drop in the cycle before a clearing write, so that
  case is stated but not checked (design review, finding E5).
- Release 1.4's clock margins are narrower than 1.0's: sys_clk insertion
  325.7 ps against 350 ps and skew 49.2 ps against 80 ps in func (1.0: 279.8
  and 44.7 ps), since the buffer's flops and their clock gates join the
  sys_clk tree (make clock-budget, b27).
- Release 1.4's hold stage times func at FF alone; capture has the same port
  budgets, and shift is not repaired by it.
- Release 1.4's first late round repairs on estimates: the nets that it
  changes are timed on wire-load models (EST-0027) until routed. On b27 it
  ended at +1.6 ps under its tightened SDC, and sign-off then read -1.2 ps
  at grant_tready, so the 40 ps of tightening there did not reach the
  routed layout. repair_timing could not rebuffer the nets of read_slot[53]
  and init_busy (RSZ-0075). The second round is there for that.
- The second late round's edits follow fixed rules, not timing: a repeater
  for each 60 um, a slew buffer halfway to the loads over the limit, the
  gate beside grant_tready's buffer. It does not time its edits before it
  routes them, and it stops with an error if grant_tready is not driven by
  a buffer whose input a gate drives. It ran on one layout only (b27's
  first round, in b28); on a layout of another machine it acts on whatever
  pins are over the slew limit, which no run has shown.
- Release 1.4's late rounds route their changed nets over the routed block,
  and on b27 the router's own report ended with 183 markers after the first
  round's 64 iterations, where sign-off's routing check and DRC then found
  none (the second round's route in b28 ended with 0). flow/eco.tcl stops
  only on nets left without wires, not on markers.
- Release 1.4's margins are thin: +11.4 ps of setup at func SS between
  registers and +7.9 ps of hold at FF (b28).
- Release 1.4's layout is not the same on every build machine: from the same
  flow, b26 and b27 read -47.6 and -46.8 ps at the read of the oldest entry
  before any late round, and a clean `make signoff` of efe731f on two other
  machines read -13.8 ps and 21 slew misses at sign-off. The cause was not
  traced, so the record check's 2% may not hold between machines.
- Release 1.4's layout check holds the core to Release 1.0's floorplan
  checkpoint, since the 54% target belongs to the floorplan that sized the
  frozen outline. Release 1.4's own floorplan is 61.29% utilized, which
  uba_eco4's own target (at most 75% of the core placed) bounds.
- eco/report_entry/scan_stitch.tcl wraps buffer_ports for Release 1.4's scan
  stage, so that Release 1.0's scan script runs unchanged.
- With the RTL of 1.4 the mutant draw changed: the design's own bench catches
  86.7% and 90.0%, and the extra runs catch the rest (30 of 30, 20 of 20).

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
- The ECO's level gates sit at the counters and their read gates at the read
  data flops, so fourteen nets cross the block (about 130 to 150 um). Before
  the repair rounds the new read paths missed setup by 230.5 ps in capture
  (e5). The capture round then swapped 11 of the new NOR2 gates to LVT and
  the func round added 17 buffers for slew, after which they close with the
  block's own worst path (+36.2 ps). A buffer at each counter driving a read
  side gate would have needed no repair, and was not tried.
- The ECO's detailed router could not clear markers on V5 and M6 when the new
  nets' global routes crossed the block on M6 (e1, e2), so their incremental
  global route is held to M2 to M5.
- The spares are legalized at their group sites, not placed on sites chosen
  by a query of the routed layout. Two trials that chose each spare's site
  from the routed wires (s2, s3) met DRT-1231 on old pins in every route and
  did not converge (runs/eco_spare_cells.rst, section Trials). With
  legalized sites the router moves some old wires aside beside the new tie
  pins: of the 161 nets that the spare ECO routed in b22, as in the trial
  s1, 81 are the tie nets and 80 old nets, and in s1 each of those old nets
  changed within 1.3 um of a spare. The spare ECO's own goal on nets routed
  again is therefore 200, which counts those old nets, where the tie nets
  alone are 81.
- Spare flops are not scanned. A register made from one is not on any chain
  and is not covered by the scan tests.
- A spare flop's clock pin is tied. A change that uses one must connect it to
  a leaf net of its domain and measure skew again.
- Release 1.2's timing models hold each output's longest clock-to-output
  path, and the top's early check reads the same table, so grant_tready's
  hold read up to 44.4 ps better around the model than on the netlist. From
  commit 208d7fc each mode and corner also has an early model
  (uba_MODE_CORNER_early.lib) with each output's shortest path, and
  views-check compares every port. The early tables are lowered by one
  figure per output, exact at the 4 fF load of the SDC, and keep the late
  model's transition tables. The late clock-to-output arcs lack 4.9 to
  5.3 ps at SS (2.1 to 2.3 ps at FF) against the netlist for a reason not
  traced. The port-only SDCs count output setup from the early reference
  arrival, which covers that, so no output reads better around the model
  (integration notes, section Port-only SDCs).
- runs/signoff.csv held the ECO's figures from the trial e5 on b16's
  database when b17's record check read it, since that check needs a row for
  every figure. A run with `--record` on b17's build folder afterwards wrote
  the same rows.

## Release

Release 1.4 is not released: its layout passes sign-off in b28 (dceda01) on
b27's build folder, but no clean `make signoff` or `--release` run has been
made (section Status). Release 1.3 is not
released either: b26 gave SIGNOFF PASS uba_eco3, but no `--release` run was
made.

Release 1.2 is commit f85335f. Its release run is b22 (above), and the
figures of this README are that run's. The commits after it add the run's
records and change no input of the build. Chip integration takes the views
that `make signoff` writes to build/eco2/views (`make eco2-views` builds
them and the stages that they need), as the integration notes list them. The spare ECO changed the netlist, GDS, SPEF, timing models and
SDCs. The LEF and the pin file of b22's build/eco2/views are byte for byte
those of build/uba/views and build/eco1/views, so they and the outline are
those of Release 1.0. The record is runs/eco_spare_cells.rst.

Release 1.1 is commit 8a9b541, with its release run b17 and the repeat at one
commit b21. Its figures are in runs/release_1_1.rst and its record is
runs/eco_queue_level.rst.

Release 1.0 is commit 93f9161, with its release run b16. Its figures are in
runs/release_1_0.rst and its records are runs/backend_sixth_pass.rst and
runs/release_checks.rst.

## Use

The project needs these tools, as installed on the build machine: `signoff`
(the project's sign-off command), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/uba.toml --only lock,design,bench,coverage,mutants`, the
same with faults on Release 1.4's patched sources (signoff/uba_eco4.toml), the
project's four-state and clock-controller simulations, the flow through global
placement, `signoff run --early` on the globally placed database and on Release
1.4's synthesized netlist, and the floorplan and scan check
(scripts/check_floorplan.tcl), which also fails on any die other than the
frozen outline.

ci-signoff, ci-tests, ci-early-eco4 and the flow start together, ci-eco4 starts
when ci-signoff has ended, and the early run and the floorplan check start
together when the flow has ended, since both read build/uba/4_1_global.odb.
Each step has its own thread count, set in flow/ci.mk, and no more than 13
threads are asked for at once on the 15-core build machine. A `NUM_THREADS`
given to `make ci` has no effect. The flow keeps the default of 8 threads, so
its checkpoints are those of a release build.

| step | starts | threads | seconds |
|---|---|---|---|
| ci-signoff | at once | 2 | 258 |
| ci-eco4 | after ci-signoff | 2 | 524 |
| ci-tests | at once | 1 | 10 |
| ci-flow | at once | 8 | 618 |
| ci-early | after ci-flow | 8 | 62 |
| ci-early-eco4 | at once | 2 | 205 |
| ci-floorplan | after ci-flow | 1 | 1 |

The seconds are from one run of `.ci/run` on a clean clone at 5d818bf with an
empty HOME and an empty build folder, alone on the build machine, which took
782 s in all. ci-signoff and ci-eco4 after it make up the total.

The patched sources of Releases 1.1 and 1.3 are not checked in CI, since
Release 1.4's sources carry both patches.

Every step runs even when another fails. Its log is build/uba/ci_logs/STEP.log,
and `make ci` prints a PASS or FAIL line with the step's seconds, the last 30
lines of the log of a step that failed, the total time and the count of steps
passed and failed. It exits non-zero if any step failed.

Flow stages, each with its checkpoint under build/uba:

    make synth floorplan pdn global-place place    # through detailed placement
    make scan cts test-hold route eco finish       # scan chains to GDS
    make views                                     # hand-off views in build/uba/views
    make clock-budget                              # skew and insertion per mode, and the parts of the latest clock path
    make views-check                               # hand-off views read back as integration would
    make controller-sim-final                      # clock controllers on the routed netlist with SDF at SS and FF
    make layout-check                              # outline, pins, chains and routing layers of the final layout
    make spare-check                               # spares of each kind near every placed cell of a layout with spares (from 1.2)
    make signoff                                   # Release 1.0 and Release 1.4, each with its sign-off and own scripts

The report-entry repair's steps, under build/eco4:

    make eco4-source eco4-cases                    # 1.3's patched sources with eco/report_entry, and its case files
    make eco4-flow                                 # the patched RTL through Release 1.0's flow in build/eco4/flow, same floorplan
    make eco4-layout                               # eco4-flow, hold at FF as sign-off times it, spares, two late rounds, finish, views, pictures
    make signoff-eco4                              # sign-off and own scripts, after Release 1.0's layout

Its sign-off configuration is signoff/uba_eco4.toml, whose frozen table holds
ports, pins, pin order and outline to Release 1.0's final database, which
Releases 1.1 to 1.3 kept unchanged, and its
planted fault is tests/cases/report_entry_fault.patch. The requirements ask
for an ECO as a script on the frozen database; this repair adds too many
cells for that, which is why it is laid out again. Its scan stage runs through
eco/report_entry/scan_stitch.tcl, which buffers an input port that the place
stage's repair left driving buffers alone (scan_en in this netlist) and then
runs Release 1.0's scan script.
Its spare step (eco/report_entry/spares.tcl) runs Release 1.2's
eco/spare_cells/eco.tcl and adds top-up groups from
eco/report_entry/spare_topup.py wherever a cell is left beyond the rule.
Its late round (eco/report_entry/late_eco.tcl) takes the spare layout's
parasitics from `signoff run signoff/uba_eco4.toml -D layout=6_spares --only
parasitics` and runs Release 1.0's func ECO round (flow/eco.tcl) on them, with
eco/report_entry/late_func.sdc, the func SDC tightened for the repair alone:
grant_tready's budget 40 ps tighter, 79 ps of setup uncertainty at the report
queue's head register in place of 29, and slew held to 300 ps. Sign-off reads
the func SDC. Its second late round (eco/report_entry/late2_eco.tcl) takes
the first round's layout, build/eco4/6_late.odb, with sign-off's parasitics of
it from `signoff run signoff/uba_eco4.toml -D layout=6_late --only
parasitics`, and runs the same ECO round with three edits in place of its
generic repairs: grant_tready's gate goes beside the port's output buffer, and
each of its inputs gets a repeater chain of its own from its source (a BUFx8,
then a BUFx12 for each further 60 um or part of it); each net with load pins
over late_func.sdc's slew limit gets a buffer halfway between its driver and
those loads; and hold is repaired with the round's 10 ps margin. Its SDC is
late_func.sdc, and the finish reads its output, build/eco4/6_eco.odb.

Releases 1.1 to 1.3 were metal changes on the routed databases before them.
Release 1.4 is laid out from sources that carry their patches, so their layout
steps, sign-off configurations and own-script settings stay in the tree but are
outside make signoff and CI. make signoff last built and signed them off at
09d9646 (run b26). Their steps below, and `make signoff-eco1` to
`make signoff-eco3`, still run them by hand.

The QUEUE_LEVEL ECO's steps (Release 1.1), each under build/eco1:

    make eco1-source                               # 1.0's sources with the patches of eco/queue_level in build/eco1/src
    make eco1-synth                                # the patched RTL through 1.0's synthesis script
    make eco1 eco1-finish eco1-views               # splice, 1.0's repair rounds, finish and views
    make -f flow/layout.mk BUILD_DIR=build/eco1 views-check   # an own check on the ECO's layout

The spare ECO's steps (Release 1.2), each under build/eco2, on the QUEUE_LEVEL ECO's final database:

    make eco2 eco2-finish eco2-views eco2-picture  # spares and tie cells, tie nets routed, finish, views, spare map
    make -f flow/layout.mk BUILD_DIR=build/eco2 spare-check   # spare distances on the spare ECO's layout
    env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 LAYOUT=build/eco2/6_final.odb CORNER=SS \
        openroad -no_init -no_splash -exit scripts/spare_leakage.tcl   # leakage of the spare and tie cells alone

The EVENT_STATUS ECO's function steps (Release 1.3), each under build/eco3:

    make eco3-source                               # 1.1's patched sources and the documents with the patches of eco/event_status in build/eco3/src
    make eco3-cases                                # eco/event_status/cases.patch remade from the patched model, against 1.1's case files
    make eco3-synth                                # the patched RTL through 1.0's synthesis script

Its layout steps, on the spare ECO's final database:

    make eco3 eco3-finish eco3-views eco3-picture  # the change on the spares, finish without fill, views, picture of the spares used
    make -f flow/layout.mk BUILD_DIR=build/eco3 SCAN_REPORT=build/eco3/scan_chains.rpt scan-shift   # chain 7 one flop longer

Its sign-off configuration is signoff/uba_eco3.toml, and its planted fault is
tests/cases/event_status_fault.patch.

`NUM_THREADS` (default 8) pins the thread count, so runs repeat exactly. A stage
runs again only when the content of one of its inputs changes, or the thread
count does. The hand-off views are listed in the integration notes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl | the RTL, one module per file; top module `uba` |
| views | simulation models of the three SRAM macros, on their LEF pins |
| tb | the self-checking testbench (ten runs, and four more that count for coverage and mutants), and the formal check of consecutive drift updates |
| eco | the QUEUE_LEVEL ECO (its patches on 1.0's sources and its script on 1.0's routed database), the spare ECO on 1.1's routed database, the EVENT_STATUS ECO's patches on 1.1's patched sources, and the report-entry repair's patches on 1.3's patched sources |
| model | the reference model and the generator of the bench's cases |
| tests | the project's own simulations; tests/cases holds generated inputs and the planted fault of the ECO |
| constraints | an SDC for each mode and the clocks shared by all three |
| flow | Yosys and OpenROAD scripts, one per stage |
| scripts | the floorplan and scan check, the clock skew and insertion script, the spare check, and the spare cells' leakage for the spare ECO's record |
| signoff | sign-off configuration, the locked limits and the open items |
| doc | specification, interface, design review, integration notes |
| runs | the runs table, run records and layout pictures |

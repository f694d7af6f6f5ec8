Release 1.1 figures
===================

Release 1.1 is commit 8a9b541. These are the targets and results of its
release run b17 (``make signoff`` from an empty build folder), as the README
gave them at that release. b17's checkout was moved twice while it ran (run
record ECO QUEUE_LEVEL on the routed Release 1.0, section Release run). The
release run at one commit, b21, is recorded below the table, and its figures
equal these.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run, commit
   * - throughput, back-to-back bursts
     - 49.77 Gb/s (at least 49.7)
     - 49.77 Gb/s
     - bench test=workload, b17
   * - delimiter to time stamp
     - at most 16 sys_clk cycles
     - 13 cycles
     - bench test=workload, b17
   * - state read to write-back
     - at most 8 sys_clk cycles
     - 4 cycles, bound held by an RTL assertion
     - bench, 1ca344a
   * - QUEUE_LEVEL
     - both levels as the interface states
     - bench run test=queue_level passes; the planted fault in its new logic fails it
     - signoff bench and faults, b17
   * - ECO: cells added, moved, removed
     - own targets: at most 200, 0, 0
     - 52 (34 of the change, 18 buffers of the repair rounds), 0, 0
     - signoff frozen, b17
   * - ECO: nets routed again
     - own target: at most 500
     - 105
     - signoff frozen, b17
   * - ECO: ports, pins, pin order, outline, clock tree, placement
     - unchanged from 1.0's final database
     - 0 changes each
     - signoff frozen, b17
   * - equivalence with the patched RTL
     - every register proved
     - 6,599 of 6,599 registers, 175 of 175 outputs
     - signoff equiv and rtl, b17
   * - utilization at the floorplan
     - 54%
     - 53.98%
     - r08, 1ca344a
   * - cells, final layout
     - 
     - 60,833 placed standard cells, 8,496.2 um2, 60.0% of the core with the macros
     - b17
   * - SLVT share
     - at most 28% of cells
     - 1.03% (627 of 60,833 cells, the clock cells)
     - b17, make slvt-share
   * - clock insertion per fast domain, SS
     - 350 ps
     - func 280.4 and 288.5 ps, shift 302.5 and 298.4 ps (sys_clk, rx_clk)
     - b17, make clock-budget
   * - clock skew per fast domain, SS
     - 80 ps
     - sys_clk 44.7 ps, rx_clk 39.4 ps
     - b17, make clock-budget
   * - setup in every mode at SS
     - 0 ps
     - +36.2 ps (func, capture), +400.3 ps (shift)
     - b17
   * - hold in every mode at FF and SS
     - 0 ps
     - +8.2 ps (worst: shift, SS and FF)
     - b17
   * - slew and capacitance at SS
     - 320 ps, Liberty capacitance
     - 0 pins over; worst slew 284.7 ps, worst capacitance 17.3 fF
     - b17
   * - static IR drop per rail
     - 2%
     - 1.25% (7.9 mV)
     - b17
   * - power on the workload
     - 
     - 72.0 mW, of which 58.5 mW in the SRAMs (estimate)
     - b17
   * - router markers, DRC, LVS
     - none
     - 0, 0, pass
     - b17
   * - signal routing layers
     - M1 to M7
     - M1 to M7
     - b17, make layout-check
   * - scan chains on the final netlist
     - 8 chains shift through
     - 8 of 8 intact, 6,584 flops
     - b17, make scan-shift
   * - clock controllers on the final netlist, SDF at SS and FF
     - two pulses per trigger, none in shift
     - 0 bad captures at SS and at FF
     - b17, make controller-sim-final
   * - hand-off models with their port-only SDCs, SS and FF
     - every budget at 0 ps or more
     - worst setup +52.6 ps, worst hold +5.1 ps (shift, FF)
     - b17, make views-check
   * - mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20 (own bench alone 86.7% and 90.0%)
     - signoff mutants, b17
   * - coverage
     - 90% lines and branches
     - 99.74% lines, 99.31% branches
     - signoff coverage, b17

Release run at one commit: b21
------------------------------

b21 is ``make signoff`` from an empty build folder at commit b996685, with no
move of its checkout. That commit is 1.1's last commit, 1c89a85, with only the
copy of the locked limits signoff/uba_eco2.limits.toml added: at 1c89a85 the
lock check fails, since the lock now holds that file ("1 of 28 locked files
missing"). It started at 11:39 UTC and ended at 14:08 UTC, beside the first
part of b20. Its log's verdicts and figures are in runs/b21_signoff_excerpt.txt.

- signoff/uba.toml: SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels
  and faults not applicable), setup +36.3 ps, hold +7.7 ps, 8,490.8 um2 of
  cells, 71.956 mW, record 17 of 17.
- signoff/uba_eco1.toml: SIGNOFF PASS, 31 passed (antenna, rebuilt and levels
  not applicable), record 17 of 17.
- Own scripts on both final layouts passed: clock budget, floorplan check,
  scan-shift, slvt-share, four-state, controller-sim (RTL, uba only) and
  controller-sim-final at SS and FF, views-check.

Every figure of the table above that was compared came out the same in
b21: 49.77 Gb/s and 13 cycles; 52 cells added, 0 moved, removed or resized,
105 nets routed again; 60,833 placed cells of 8,496.2 um2 at 60.01%; setup
+36.229 ps (func and capture, SS) and +400.266 ps (shift, SS); hold
+8.171 ps (shift, FF) and +8.230 ps (shift, SS); clock insertion 280.4 and
288.5 ps with skew 44.7 and 39.4 ps (func, SS); IR drop 1.25% (7.897 mV);
71.958 mW with 58.5 mW in the SRAMs; 0 router markers and DRC markers;
99.74% lines and 99.31% branches; views-check worst setup +52.6 ps and worst
hold +5.1 ps (shift, FF, at apb_rdata[23]); SLVT 627 of 60,833 cells; 8 of 8
chains with 6,584 flops; mutants 100% and 100%; worst slew 284.7 ps (shift,
SS). The worst capacitance was not read. The README's 1.1 figures from b17
therefore stand. Only the run times differ, such as the bench's RTL
simulation time.

An earlier run of the same kind, b19 at the same commit, gave the same
verdicts and figures. Its build folder was lost with its machine before it
was recorded here, so b21 is the one that these figures cite.

Release 1.2 figures
===================

Release 1.2 is commit f85335f. These are the targets and results of its
release run b22 (``make signoff`` from an empty build folder, no move of its
checkout, alone on the machine), sign-off uba_eco2 and the own scripts on
build/eco2 unless a run is named, as the README gave them at that release.
The spare ECO's record is the run record Spare cells on the routed Release
1.1.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run, commit
   * - throughput, back-to-back bursts
     - 49.77 Gb/s (at least 49.7)
     - 49.77 Gb/s
     - bench test=workload, b22
   * - delimiter to time stamp
     - at most 16 sys_clk cycles
     - 13 cycles
     - bench test=workload, b22
   * - state read to write-back
     - at most 8 sys_clk cycles
     - 4 cycles, bound held by an RTL assertion
     - bench, 1ca344a
   * - QUEUE_LEVEL
     - both levels as the interface states
     - bench run test=queue_level passes; the planted fault in its new logic fails it
     - signoff bench and faults, b22
   * - spare cells
     - the specification's mix and count (section Spare cells)
     - 714 spares in 58 groups (inverter 126, NAND2 92, NOR2 150, AOI 69, OAI 58, XOR 58, 2:1 mux 58, buffer 58, D flop 45) and 81 tie cells
     - make spare-check, b22
   * - distance to the nearest spare of each kind
     - gates 20 um, flops 30 um
     - gates worst 18.55 um (buffer), 95th percentile at most 15.34 um; flops worst 25.70 um, 95th percentile 18.39 um
     - make spare-check, b22
   * - spare ECO: cells added, moved, removed, resized
     - own targets: at most 795, 0, 0, 0
     - 795, 0, 0, 0
     - signoff frozen, b22
   * - spare ECO: nets routed again
     - own target: at most 200
     - 161 (81 tie nets, 80 old nets moved aside)
     - signoff frozen, b22
   * - spare ECO: ports, pins, pin order, outline, clock tree, placement, logic
     - unchanged from 1.1's final database, spares and ties excepted
     - 0 changes each
     - signoff frozen, b22
   * - spare ECO: worst setup and hold per mode and corner
     - a change above 1 ps explained
     - largest change -0.99 ps (shift setup, TT) and -0.98 ps (shift hold, TT)
     - signoff uba_eco1 and uba_eco2, b22
   * - spare ECO: leakage
     - a rise above the spares' own explained
     - +1.307 uW at SS, against 1.339 uW of the spare and tie cells' own
     - signoff power, scripts/spare_leakage.tcl, b22
   * - QUEUE_LEVEL ECO: cells added, moved, removed; nets routed again
     - own targets: at most 200, 0, 0; at most 500
     - 52, 0, 0; 105
     - signoff frozen of uba_eco1, b22
   * - equivalence with 1.1's patched netlist and RTL
     - every register proved
     - 6,599 of 6,599 registers and 175 of 175 outputs (netlist); 6,637 of 6,637 registers (RTL)
     - signoff equiv and rtl, b22
   * - utilization at the floorplan
     - 54%
     - 53.98%
     - r08, 1ca344a
   * - cells, final layout
     -
     - 61,628 placed standard cells, 8,601.0 um2, 60.5% of the core with the macros
     - b22
   * - SLVT share
     - at most 28% of cells
     - 1.02% (627 of 61,628 cells, the clock cells)
     - b22, make slvt-share
   * - clock insertion per fast domain, SS
     - 350 ps
     - func 280.4 and 288.5 ps, shift 302.5 and 298.4 ps (sys_clk, rx_clk)
     - b22, make clock-budget
   * - clock skew per fast domain, SS
     - 80 ps
     - sys_clk 44.7 ps, rx_clk 39.4 ps
     - b22, make clock-budget
   * - setup in every mode at SS
     - 0 ps
     - +36.2 ps (func, capture), +400.3 ps (shift)
     - b22
   * - hold in every mode at FF and SS
     - 0 ps
     - +8.2 ps (worst: shift, SS and FF)
     - b22
   * - slew and capacitance at SS
     - 320 ps, Liberty capacitance
     - 0 pins over; worst slew 284.7 ps, worst capacitance 17.3 fF
     - b22
   * - static IR drop per rail
     - 2%
     - 1.25% (7.9 mV)
     - b22
   * - power on the workload
     -
     - 72.0 mW, of which 58.5 mW in the SRAMs (estimate)
     - b22
   * - router markers, DRC, LVS
     - none
     - 0, 0, pass
     - b22
   * - signal routing layers
     - M1 to M7
     - M1 to M7
     - b22, make layout-check
   * - scan chains on the final netlist
     - 8 chains shift through
     - 8 of 8 intact, 6,584 flops; the 45 spare flops on no chain
     - b22, make scan-shift and layout-check
   * - clock controllers on the final netlist, SDF at SS and FF
     - two pulses per trigger, none in shift
     - 0 bad captures at SS and at FF
     - b22, make controller-sim-final
   * - hand-off models with their port-only SDCs, SS and FF
     - every budget at 0 ps or more
     - worst setup +44.6 ps (func and capture, SS), worst hold +0.4 ps (shift, FF, apb_rdata[23])
     - b22, make views-check
   * - hand-off models against the netlist with its SPEF
     - no port kind reads better around the model by more than 1 ps, in any mode and corner
     - none
     - b22, make views-check
   * - mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20 with the extra runs; the design's own bench alone 86.7% and 90.0% (Known weaknesses)
     - signoff mutants, b22
   * - coverage
     - 90% lines and branches
     - 99.74% lines, 99.31% branches
     - signoff coverage, b22

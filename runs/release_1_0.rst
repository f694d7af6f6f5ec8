Release 1.0 figures
===================

Release 1.0 is commit 93f9161. These are the targets and results of its
release run b16 (``make signoff`` from an empty build folder at that commit),
as the README gave them at that release. The records of that run are
backend_sixth_pass.rst and release_checks.rst. The release run of 1.1, b17,
rebuilt the same database and read the same figures for it.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run, commit
   * - throughput, back-to-back bursts
     - 49.77 Gb/s (at least 49.7)
     - 49.77 Gb/s
     - bench test=workload, b16
   * - delimiter to time stamp
     - at most 16 sys_clk cycles
     - 13 cycles
     - bench test=workload, b16
   * - state read to write-back
     - at most 8 sys_clk cycles
     - 4 cycles, bound held by an RTL assertion
     - bench, 1ca344a
   * - sys_clk setup at SS, placed
     - WNS within 5% of 964.5 ps
     - +15.4 ps, TNS 0
     - b16 place stage
   * - rx_clk setup at SS, placed
     - WNS within 5% of 1286 ps
     - +20.2 ps, TNS 0
     - b16 place stage
   * - utilization at the floorplan
     - 54%
     - 53.98%
     - r08, 1ca344a
   * - core aspect ratio
     - about 2:1
     - 199.6 x 103.7 um (1.92)
     - r08, 1ca344a
   * - cells, synthesized netlist
     - about 50,000 planned
     - 52,567 logic cells without buffers and ties (55,871 in all), crossing FIFO depth 8
     - b16
   * - cells, final layout
     - 
     - 60,781 placed standard cells, 8,490.8 um2, 60.0% of the core with the macros
     - b16
   * - SLVT share
     - at most 28% of cells
     - 1.03% (627 of 60,781 cells, the clock cells)
     - b16, make slvt-share
   * - clock insertion per fast domain, SS
     - 350 ps
     - func 279.8 and 288.5 ps, shift 301.6 and 298.4 ps (sys_clk, rx_clk)
     - b16, make clock-budget
   * - clock skew per fast domain, SS
     - 80 ps
     - sys_clk 44.7 ps, rx_clk 39.4 ps
     - b16, make clock-budget
   * - clock pin slew at TT
     - 60 ps
     - 31.7 ps
     - b16
   * - setup in every mode at SS
     - 0 ps
     - +36.3 ps (func, capture), +399.9 ps (shift)
     - b16
   * - hold in every mode at FF and SS
     - 0 ps
     - +7.7 ps (worst: shift, SS)
     - b16
   * - slew and capacitance at SS
     - 320 ps, Liberty capacitance
     - 0 pins over; worst slew 284.4 ps, worst capacitance 17.3 fF
     - b16
   * - static IR drop per rail
     - 2%
     - 1.25% (7.9 mV)
     - b16
   * - power on the workload
     - 
     - 72.0 mW, of which 58.5 mW in the SRAMs (estimate)
     - b16
   * - router markers, DRC, LVS
     - none
     - 0, 0, pass
     - b16
   * - signal routing layers
     - M1 to M7
     - M1 to M7
     - b16, make layout-check
   * - scan chains on the final netlist
     - 8 chains shift through
     - 8 of 8 intact, 6,584 flops
     - b16, make scan-shift
   * - clock controllers on the final netlist, SDF at SS and FF
     - two pulses per trigger, none in shift
     - 200 captures at SS and at FF, 400 fast pulses per domain, 0 in shift, 0 bad
     - b16, make controller-sim-final
   * - hand-off views read back
     - 
     - LEF and netlist in OpenROAD, nine Liberty and SDC pairs in OpenSTA, GDS in KLayout: views-check PASS
     - b16, make views-check
   * - mutants
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20 (own bench alone 86.7% and 90.0%)
     - signoff mutants, b16
   * - coverage
     - 90% lines and branches
     - 99.74% lines, 99.31% branches
     - signoff coverage, b16

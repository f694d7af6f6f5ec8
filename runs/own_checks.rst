Own checks against bad inputs
=============================

Every check that the project writes was run once on an input made to fail it.
Each bad input was a scratch copy, never committed, except the two DEF files
of the routing-layer check, which lie in tests/cases.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scripts/check_floorplan.tcl
     - floorplan with one macro turned R180
     - exit 1: orientation, north gap 34.56 um, pair not facing, 5.69 um channel
   * - scripts/check_floorplan.tcl
     - floorplan with every fifth core cell deleted
     - exit 1: floorplan utilization 46.95%, core differs
   * - scripts/check_floorplan.tcl
     - one extra signal port
     - exit 1: 385 signal ports, 384 in the pin lists
   * - scripts/check_floorplan.tcl
     - one SI pin disconnected in a stitched placement
     - exit 1: 7 complete scan chains, 8 planned
   * - flow/check_macros.tcl
     - a macro moved by 10 um, a macro at R180, two macros on one spot
     - exit 1 each: off grid, wrong orientation, overlap
   * - flow/check_supply.tcl
     - one macro's VDD pin disconnected
     - exit 1
   * - SDC reading in flow/constraints.tcl
     - set_false_path from a register that does not exist
     - placement stops on STA-0349 and STA-0471
   * - check_setup in flow/constraints.tcl
     - SDC without the report and payload output delays
     - placement stops on 139 unconstrained endpoints
   * - make controller-sim
     - mux select on raw scan_en; gate test enable on scan_en; select flop without the AND
     - exit 1 each: 15 bad captures; 360 bad captures; no fast edge passed in func
   * - make four-state
     - report_tvalid without reset
     - exit 1: 127 unknown control outputs
   * - make clock-budget
     - insertion limit of 1 ps
     - exit 1 on every row
   * - flow/scan_stitch.tcl
     - a database that is already stitched
     - stops: no scan_tie_low net
   * - scripts/check_floorplan.tcl
     - a placement of another synthesis, die 172.8 x 90.72 um
     - exit 1: die differs from the frozen outline
   * - make slvt-share
     - the placed database with every third RVT cell swapped to its SLVT twin
     - exit 1: 31.16% SLVT
   * - make scan-shift
     - the stitched database with the SI pins of two correlator flops swapped
     - exit 1: 7 of 8 chains intact
   * - scripts/check_floorplan.tcl with ROUTED_DEF (make layout-check)
     - b08's final database with tests/cases/routed_m8.def, one net with a
       wire on M8 and a via from M7 to M8
     - exit 1: 1 signal wire or via on V7, 1 on M8
   * - scripts/check_floorplan.tcl with ROUTED_DEF (make layout-check)
     - b08's final database with tests/cases/routed_no_nets.def, a DEF
       without a NETS section
     - exit 1: no NETS section
   * - make controller-sim-final
     - b08c's final netlist with the select AND of u_sys_clock turned into an
       OR2x2_ASAP7_75t_L, final SPEF, SS only
     - exit 1: no sys_clk edge passed in func with the select flop at 1,
       sys_clk gave no capture pulse in 200 captures, 1,845 errors
   * - make controller-sim-final
     - b08c's final netlist with that AND fed from the scan_en buffer instead
       of the select flop, final SPEF
     - exit 1 before simulation: the scan_en buffer's net only partly covered
       by the parasitics
   * - make views-check
     - b08c's views with tests/cases/uba_size_differs.lef, whose SIZE is
       203.904 BY 110.16
     - exit 1: GDS outline 203.904 x 108.000 um against the LEF's 203.904 x
       110.160 um, besides the nine SDC misses of the views as they are
   * - make four-state with FOUR_STATE_NETLIST
     - a netlist file that does not exist
     - exit 1: no netlist
   * - make scan-shift with SCAN_NETLIST
     - b08c's final database with a netlist file that does not exist
     - exit 1 after the trace: no netlist
   * - make views-check
     - b08c's views with SDCs that name leaf pins and begin with
       current_design, as flow/views.tcl wrote them before 57bf097
     - exit 1: none of the nine pairs of Liberty and SDC reads around the
       model (STA-0347, then STA-0130 on the first leaf pin). With the
       port-only SDCs of 57bf097 on x10's views, every step passes.
   * - scripts/clock_budget.tcl, func only
     - b10's globally placed database (4_1_global.odb), which has no clock
       tree, with the stage breakdown of bac6638
     - verdict fail on both domains: insertion 11,073.4 ps on sys_clk and
       5,422.7 ps on rx_clk, skew 8,723.1 and 3,526.1 ps
   * - tests/views_check.sh, as make views-check runs it
     - views of b16 with uba_func_SS.sdc stripped of its set_clock_latency lines
     - exit 1: lib func SS setup slack -153.9 ps at grant_tready and hold
       slack -144.6 ps at rx_data[59], as the port-only SDCs of Release 1.0 read
   * - lib step of scripts/read_views.tcl, FF against SS
     - views of b16 with uba_func_SS.lib copied over uba_func_FF.lib
     - exit 1: clock to output at scan_out[7] 969.5 ps at FF and at SS, with
       setup -4.5 ps and hold -6.8 ps against the FF SDC
   * - tests/views_check.sh, models against the netlist per port kind
     - views of b17's Release 1.1 layout as flow/views.tcl wrote them before
       bc71b71, whose setup and hold arcs carry no derate, in a scratch folder
     - exit 1 on 18 lines, every input kind in every mode and corner, for
       example func SS input setup at grant_tdata[63], 45.2 ps on the netlist
       and 84.7 ps on the model, and shift FF input hold at rx_data[6], 8.2 ps
       and 17.8 ps. Every output line passed.

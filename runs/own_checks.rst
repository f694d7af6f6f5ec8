Own checks against bad inputs
=============================

Every check that the project writes was run once on an input made to fail it.
Each bad input was a scratch copy, never committed, except the two DEF files
of the routing-layer check and the script that writes the EVENT_STATUS copy
(scan_mux_off_enable.tcl), which lie in tests/cases.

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
   * - make spare-check
     - Release 1.1's final layout, which has no spare cells
     - exit 1: no spare of any of the nine kinds
   * - make spare-check with SPARE_ODB
     - a database file that does not exist
     - exit 1: cannot read the database
   * - make spare-check with SPARE_ODB
     - the lattice copy below with the nor2 spares of four neighbouring
       groups deleted
     - exit 1: 431 cells farther than 20 um from a nor2 spare, worst
       29.14 um
   * - make spare-check with SPARE_ODB
     - the lattice copy with one more spare, on SDFHx1_ASAP7_75t_R
     - exit 1: a spare of no kind
   * - make spare-check with SPARE_ODB
     - the first 20 MB of the lattice copy's database
     - exit 1: OpenROAD stops with a segmentation fault while reading, so
       no cell list is written
   * - tests/views_check.sh, models against the netlist per port kind
     - views of b17's Release 1.1 layout as flow/views.tcl wrote them before
       bc71b71, whose setup and hold arcs carry no derate, in a scratch folder
     - exit 1 on 18 lines, every input kind in every mode and corner, for
       example func SS input setup at grant_tdata[63], 45.2 ps on the netlist
       and 84.7 ps on the model, and shift FF input hold at rx_data[6], 8.2 ps
       and 17.8 ps. Every output line passed.
   * - make scan-shift with SCAN_REPORT
     - the trial layout of EVENT_STATUS (1.3) against Release 1.0's stitch
       report, whose chain 7 holds 786 flops
     - exit 1: chain 7 traced at 787 flops, and 75 of 164 bits wrong in the
       shift simulation
   * - make scan-shift
     - a copy of that layout whose scan mux select is moved from the scan
       enable to sys_reset
     - exit 1 before simulation: spare_r45_flop_0 on chain 7, its D pin fed
       by no scan mux
   * - make layout-check
     - the same copy
     - exit 1: spare_r45_flop_0 counted as an unscanned flop, 7 complete
       scan chains
   * - tests/views_check.sh, models against the netlist per port
     - views of b22's Release 1.2 layout as make signoff wrote them at f85335f,
       with the check of 3bd30af
     - exit 1 on 40 lines: grant_tready's output hold in every mode and
       corner (44.4 ps better around the model at func SS), the setup of
       apb_rst_n, rx_rst_n and sys_rst_n (128 to 244 ps better) and scan_en's
       hold in shift (1.1 to 2.4 ps better); views_check_per_port_1_2.txt
   * - tests/views_check.sh, early models
     - the same views in a scratch folder with early models added: at func SS
       the late model under the early library name, at func TT 208d7fc's
       early model with grant_tready's rising table 200 ps above the late
       one, at func FF 208d7fc's early model under the library name
       uba_func_FF_min, none in shift and capture
     - exit 1: six early files missing, each with its early read and cell
       lines; func SS grant_tready output hold 44.4 ps better; func TT early
       tables, 1 later than the late one (grant_tready); func FF scene,
       STA-1555 liberty uba_func_FF_early not found
   * - lib step of scripts/read_views.tcl, early arcs used
     - views of b22's Release 1.2 layout written at 208d7fc, with the load
       axis of grant_tready's rising table in uba_func_SS_early.lib halved
     - exit 1: timer 475.5 ps early and 567.1 ps late, 92.3 ps apart in the
       files; grant_tready output hold 3.1 ps better around the model

Spare-cell check
----------------

On Release 1.1's final layout the check counts 60,833 placed standard cells,
finds no spare and fails on every kind:

::

   database build/eco1/6_final.odb
   excluded 274545 fill, 2831 taps, 0 endcaps, 8 macros, 0 other
   cells 60833 placed standard cells
   spares inv 0, nand2 0, nor2 0, aoi 0, oai 0, xor 0, mux 0, buf 0, flop 0
   groups r 0 spares in 0 groups, c 0 spares in 0 groups, b 0 spares in 0 groups
   ties 0
   kind   spares limit_um worst_um  p95_um   over  worst cell
   inv         0     20.0        -       -  60833  no spare
   ...
   flop        0     30.0        -       -  60833  no spare
   error no spare of kind inv
   ...
   error no spare of kind flop
   log: build/eco1/spare_check.log
   spare-check: FAIL

With a database that does not exist it stops before OpenROAD reads anything:

::

   database build/eco1/7_spare.odb
   error cannot read build/eco1/7_spare.odb
   log: build/eco1/spare_check.log
   spare-check: FAIL

For a passing case, a scratch copy of the same layout was given spares by odb,
with legality ignored. A lattice of 13 by 7 base groups (15.35 by 14.81 um
pitch over the core) holds one spare of each gate kind per group at 0.54 um
steps, and a lattice of 9 by 5 register groups (22.18 by 20.74 um) one
DFFHQNx1 each. Every base and register group has a tie cell, and two control
groups hold one gate each. The check passes:

::

   cells 61744 placed standard cells
   spares inv 92, nand2 92, nor2 91, aoi 91, oai 91, xor 91, mux 91, buf 91, flop 45
   groups r 45 spares in 45 groups, c 2 spares in 2 groups, b 728 spares in 91 groups
   ties 136
   kind   spares limit_um worst_um  p95_um   over  worst cell
   inv        92     20.0    15.08   12.64      0  input7943 (BUFx2_ASAP7_75t_R at 48.30 2.29)
   nand2      92     20.0    15.54   12.68      0  hold8276 (HB2xp67_ASAP7_75t_R at 2.40 2.29)
   ...
   buf        91     20.0    18.75   13.03      0  hold8276 (HB2xp67_ASAP7_75t_R at 2.40 2.29)
   flop       45     30.0    22.29   18.14      0  hold8276 (HB2xp67_ASAP7_75t_R at 2.40 2.29)
   spare-check: PASS

Deleting the nor2 spares of groups b45, b46, b58 and b59, around (111, 62) um,
leaves a hole in that kind alone:

::

   spares inv 92, nand2 92, nor2 87, aoi 91, oai 91, xor 91, mux 91, buf 91, flop 45
   nor2       87     20.0    29.14   13.40    431  _076156_ (AO21x1_ASAP7_75t_R at 111.24 61.16)
   error 431 cell and kind pairs over the limit
   spare-check: FAIL

A whole run takes 4 to 8 s, of which reading the database is about 3 s and the
distance search about 2.4 s. One deleted nor2 spare (b45 alone) still passed,
with the nor2 worst unchanged at 16.08 um, because the neighbouring groups lie
within 15.35 um. The check has not run on a layout with the spares of the
Release 1.2 ECO, which does not exist yet.

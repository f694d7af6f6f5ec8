Release 1.0 checks on b08c
==========================

These checks ran on the final layout of b08c (commit 2712ef2), read from its
build folder with ``BUILD_DIR=/var/cache/uba-build/uba`` on the make command
line. No flow stage ran there, and the only files written into that folder
are the logs of controller-sim-final and views-check. Scratch output went to
a folder of its own through ``TEST_WORK_DIR``.

Clock controllers on the routed netlist
---------------------------------------

``make controller-sim-final`` writes an SDF with OpenSTA for each corner, one
session a corner with that corner's cell libraries, the final netlist and
the final SPEF. Each SDF is written with the port drivers and the 5% derates
of the clocks' constraints, and the simulation takes the late values at SS
and the early ones at FF. The kit's cell models have specify blocks and take
the delays through ``$sdf_annotate`` in Icarus, so neither run is zero-delay.
The same bench as ``make controller-sim`` then drives the whole routed block
at its ports. It runs 200 captures with the scan_en edges swept across the
tck period and checks each clock root for exactly two whole fast pulses per
trigger and no fast pulse in shift. Both corners ran side by side in about
8 minutes.

Icarus limits what the SDF can carry, and the run works around each limit:

- Icarus annotated the whole block's SDF at about 6 kB a second, so the SDF
  keeps only the 84 cells that drive the two clock roots, back to the ports,
  and the 113 wires into them. The rest of the block runs without delays and
  cannot reach the roots.
- Icarus stops on a COND with a parenthesized condition, so the 34
  state-dependent arcs of these cells are left out and each arc takes its
  unconditional delay. It runs no timing check, so the 16 timing-check blocks
  go too, and it finds no net for the five wires from the ports, a few ps
  each.
- Icarus reads SDF values in the time unit of the annotated module and
  ignores the file's TIMESCALE, so the run uses copies of the kit models in
  1ps/1ps.
- Icarus reads no backslash escape in an SDF path, so the flattened names are
  made plain in a copy of the netlist and in the SDF alike.

::

   SS: sys: 200 captures, 400 fast pulses, 0 fast pulses in shift, 1310 of 1310 tck pulses
   SS: sys: tck pulses 164 to 164 ps late, 5013 to 5013 ps high; fast pulses 110 to 110 ps late, 488 to 488 ps high
   SS: rx: tck pulses 199 to 199 ps late, 5012 to 5012 ps high; fast pulses 149 to 149 ps late, 648 to 648 ps high
   SS: select: 8 samples taken across a scan_en edge within 400 ps of the falling tck edge
   SS: controller-sim: 200 captures, 0 bad, 0 errors
   FF: controller-sim: 200 captures, 0 bad, 0 errors
   controller-sim-final: PASS (SS FF)

The select samples are the falling tck edges at which a select flop took
scan_en on the other side of an edge than the ports show. Each had a scan_en
edge within 400 ps of the falling tck edge, which the bench allows. Further
away, a flop that took scan_en otherwise than at the ports would fail the run.

Scan shift and four-state on the final netlist
----------------------------------------------

``make scan-shift SCAN_NETLIST=/var/cache/uba-build/uba/6_final.v`` traced the
chains in 6_final.odb and simulated 6_final.v in place of the netlist written
from the database. ``make four-state
FOUR_STATE_NETLIST=/var/cache/uba-build/uba/6_final.v`` ran the four-state
bench on the same netlist in place of the RTL, with 10 ps on the flop outputs
as in the scan simulation. Both benches check what they checked before.

::

   trace: 6584 of 6584 scan flops on 8 chains
   scan-shift: 8 of 8 chains intact, 6584 flops, 953 tck cycles
   four-state: 996 sys_clk and 96 pclk cycles checked, 0 unknown control outputs

Hand-off views read back
------------------------

``make views-check`` read the views of b08c as the top would. The LEF is a
macro of a small floorplan around a wrapper (tests/cases/uba_top.v), the
netlist links on the kit, the pin file agrees with the LEF, and the GDS has
one top cell whose box is the LEF's SIZE. Each mode's SDC reads cleanly on
the netlist with its four clocks and sources no other file.

Around an instance of the Liberty model, none of the nine pairs of Liberty
and SDC reads. Each SDC begins with ``current_design uba``, which OpenSTA does
not take for a cell below the top, and names 752 to 754 leaf pins: the
reference pins of every port budget and the controllers' select pins in
shift and capture. The model has no such pins, and OpenSTA stops at the first
one:

::

   MISS  sdc func on lib SS           5 messages, 752 leaf-pin references, first: [WARNING STA-0347] current_design for other than top cell not supported., stopped: Error: uba_func.sdc, 24 STA-0130
   views-check: FAIL

The SDCs as written go with the netlist and its SPEF, and cannot go with the
Liberty views at the top. Either the views or the integration notes, section
Hand-off views, must change before release.

.. list-table:: Figures from the views
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - worst setup arc, at scan_en (ps)
     - 2,175.1
     - 1,492.2
     - 1,122.9
   * - worst clock-to-output arc, at scan_out[7] (ps)
     - 1,068.4
     - 740.2
     - 557.1
   * - worst setup arc at a port that reaches an SRAM, at scan_mode (ps),
       an estimate on the typical-only SRAM models
     - 273.0
     - 196.0
     - 148.0
   * - Liberty area (um2)
     - 12,192.4
     - 12,192.4
     - 12,192.4

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - value
   * - LEF outline, GDS box
     - 203.904 x 108.000 um, both
   * - signal pins (LEF, netlist, Liberty)
     - 384 each, with VDD and VSS in the LEF
   * - pin file
     - 421 boxes on 386 pins
   * - netlist
     - 61,182 cells and 8 macros
   * - ports whose arcs start or end at an SRAM
     - 4 (report_tready, scan_mode, sys_clk, tck)
   * - controller pulse latency at SS, sys_clk and rx_clk
     - tck 164 and 199 ps, fast clock 110 and 149 ps
   * - controller pulse latency at FF, sys_clk and rx_clk
     - tck 98 and 116 ps, fast clock 60 and 88 ps

Failed or not checked
---------------------

- views-check fails on the nine pairs of Liberty and SDC, as above. With no
  SDC read around the model, no slack was taken at the top.
- The Liberty area is the cells' area, 12,192.4 um2, while the LEF outline is
  22,021.6 um2. The script prints this and does not count it as a miss.
- The controller simulation left out the state-dependent arcs, the port wires
  and the timing checks, and timed only the cones of the clock roots. Setup
  and hold at the select flops rest on the sign-off's timing, not on this run.
- controller-sim-final ran at SS and FF only, not at TT.
- make ci was not run again as a whole. make controller-sim and make
  four-state, which CI runs, pass on the synthesized controller and on the
  RTL with the changed scripts.

The same checks on b13
----------------------

``make signoff`` on b13 (see the fifth backend pass) ran every check above on
its final layout, as part of the own scripts, with the port-only SDCs of
57bf097 and the instance names of 68fd765.

::

   SS: sys: 200 captures, 400 fast pulses, 0 fast pulses in shift, 1310 of 1310 tck pulses
   SS: sys: tck pulses 115 to 115 ps late, 5015 to 5015 ps high; fast pulses 92 to 92 ps late, 492 to 492 ps high
   SS: rx: tck pulses 127 to 127 ps late, 5016 to 5016 ps high; fast pulses 112 to 112 ps late, 656 to 656 ps high
   FF: sys: tck pulses 80 to 80 ps late, 5008 to 5008 ps high; fast pulses 60 to 60 ps late, 486 to 486 ps high
   FF: rx: tck pulses 91 to 91 ps late, 5009 to 5009 ps high; fast pulses 73 to 73 ps late, 647 to 647 ps high
   controller-sim-final: PASS (SS FF)
   scan-shift: 8 of 8 chains intact, 6584 flops, 953 tck cycles
   four-state: 996 sys_clk and 96 pclk cycles checked, 0 unknown control outputs

The controllers' pulses come 18 to 72 ps earlier than on b08c at SS, since
the port nets are now repeater chains of SLVT cells. Every Liberty and SDC
pair reads around the model, and the slack it reads there is negative by
about the block's insertion, as the integration notes explain.

The same checks on the release run b16
--------------------------------------

``make signoff`` from an empty build folder at 93f9161 (b16, see the sixth
backend pass) ran every check above on its final layout, as part of the own
scripts:

::

   SS: sys: 200 captures, 400 fast pulses, 0 fast pulses in shift, 1310 of 1310 tck pulses
   SS: sys: tck pulses 115 to 115 ps late, 5014 to 5014 ps high; fast pulses 92 to 92 ps late, 493 to 493 ps high
   SS: rx: tck pulses 120 to 120 ps late, 5017 to 5017 ps high; fast pulses 111 to 111 ps late, 655 to 655 ps high
   FF: sys: tck pulses 79 to 79 ps late, 5007 to 5007 ps high; fast pulses 61 to 61 ps late, 485 to 485 ps high
   FF: rx: tck pulses 84 to 84 ps late, 5009 to 5009 ps high; fast pulses 73 to 73 ps late, 647 to 647 ps high
   controller-sim-final: PASS (SS FF)
   scan-shift: 8 of 8 chains intact, 6584 flops, 953 tck cycles
   four-state: 996 sys_clk and 96 pclk cycles checked, 0 unknown control outputs
   views-check: PASS

From views-check on b16:

::

   info  lib SS area: 12250.289 um2, LEF outline 22021.6 um2
   info  lib SS worst setup: 2204.9 ps at scan_en
   info  lib SS worst clock to output: 969.5 ps at scan_out[7]
   info  lib SS worst setup at an SRAM port: 190.2 ps at scan_mode, estimate (typical-only SRAM)
   info  lib SS sdc func worst setup slack: -153.9 ps, estimate where an SRAM port is on the path
   info  lib SS sdc func worst hold slack: -144.6 ps, estimate where an SRAM port is on the path
   info  lib SS sdc shift worst setup slack: -5250.2 ps, estimate where an SRAM port is on the path

The negative slack around the model is that of the port-only SDCs, whose
budgets count from the clock edge at the port (integration notes, section
Hand-off views). The shift figure was not analysed. At-speed capture on the
routed block is the sign-off's capture mode: setup +36.3 ps at SS and hold
+10.0 ps at FF on b16, with the crossing and pclk exceptions listed in the
integration notes.

Release 1.1 checks on b17
-------------------------

b17's ``make signoff`` ran the own scripts on both final layouts, Release
1.0's in build/uba and the ECO's in build/eco1. On the ECO's layout:

::

   clock budget: passed (insertion 350.0 ps, skew 80.0 ps)
   floorplan check: passed
   scan-shift: 8 of 8 chains intact, 6584 flops, 953 tck cycles
   slvt-share: 627 of 60833 standard cells SLVT, 1.03% (limit 28%)
   four-state: 996 sys_clk and 96 pclk cycles checked, 0 unknown control outputs
   SS: sys: 200 captures, 400 fast pulses, 0 fast pulses in shift, 1310 of 1310 tck pulses
   SS: rx: 200 captures, 400 fast pulses, 0 fast pulses in shift, 1310 of 1310 tck pulses
   FF: sys: 200 captures, 400 fast pulses, 0 fast pulses in shift, 1310 of 1310 tck pulses
   FF: rx: 200 captures, 400 fast pulses, 0 fast pulses in shift, 1310 of 1310 tck pulses
   controller-sim-final: PASS (SS FF)
   views-check: PASS

views-check now reads each mode's own model with that mode's port-only SDC,
at SS and FF as a bar and at TT for information. On the ECO's layout the
worst setup slack is +52.6 ps (func and capture, SS, at grant_tready) and the
worst hold slack +5.1 ps (shift, FF, at apb_rdata[23]).

Then, on b17's build folder, ``signoff run signoff/uba_eco1.toml --release``
passed with nothing open (SIGNOFF PASS, 31 passed, with lock, equiv, rtl,
frozen, goals, faults and record among them), and a run of its own with
``--record`` wrote rows for uba_eco1 in runs/signoff.csv equal to those of e5.

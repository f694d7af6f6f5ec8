Fourth pass: ECO to the end, a clean checkout, two clock trials (b08e, b08c)
============================================================================

This pass took b08's routed block through the ECO stage to GDS, the hand-off
views and a whole sign-off run (b08e), built everything again with
``make signoff`` from a clean checkout (b08c), and tried two more clock
trees. All runs used 8 threads unless a run says
otherwise.

ECO routed to the end: b08e
---------------------------

b08e is b08's routed block (flow of b9c5869) through the ECO stage of
368a3f5, on 8 threads. The rounds ran from the working copy before that
commit, whose full route took the same steps in an earlier form of the code. The func round no longer routes only the nets that the
rounds left without wires: that stopped twice on b08 with DRT-1231 (a pin
without access point), each time on a net that had kept its wires. It removes
every wire and routes the whole block again from a fresh global route. The
margins of the rounds went up from 10 to 20 ps for setup and from 5 to 10 ps
for hold. The rounds, in the flow's timing on the parasitics of their input:

.. list-table::
   :header-rows: 1

   * - round
     - setup before (ps)
     - hold before (ps)
     - slew or capacitance misses
     - repaired
   * - shift
     - -283.6 (tck)
     - -12.5
     -
     - scan_en buffer for the controllers, 185 hold buffers
   * - capture
     - -58.3
     - -15.7
     -
     - 83 cells resized, 22 hold buffers
   * - func
     - +20.7
     - +10.0
     - 337
     - 117 buffers on 89 nets, then the whole block routed again

The new route took 44.9 minutes: no global-route overflow, and 0 markers
after the router's passes. Its own extraction then gave -30.5 ps of setup
on rx_clk (TNS -119.1 ps, the correlator's match and partial-count
registers), -4.8 ps of hold (scan-in pins in the correlator) and 152 pins
over the slew limit, worst 459.6 ps. The repairs before the route had been
judged with the nets that they touched still unwired, so counted at their pins
only, and the new route also moved every other net.

An incremental pass on the rerouted block
-----------------------------------------

Three more rounds ran on the rerouted block by hand, with the commands of
the Makefile and the incremental route of flow/eco.tcl (ECO_ROUTE=incremental):
shift added 119 hold buffers, capture resized 46 cells and added 17 hold
buffers, and func added 58 buffers on 45 nets over the slew limit and one
hold buffer. Before routing, the nets of every cell within 1.5 um of a
changed cell lost their wires too (3,987 nets), 4,592 nets in all. The router
stopped once on DRT-1231 in its third pass, at
u_apb_regs.rx_held_wdata[28]_reg/D, whose net had kept its wires. With that
net unwired as well, it started again and its passes left 17,259, 1,498,
1,192, 1,030, 1,015, 1,014, 1,014 and 1,013 markers. It was stopped there,
and the Makefile does not run these rounds. What holds the last thousand
markers was not read, since the router writes its report only at its end.

Sign-off on b08e
----------------

``make finish views`` on b08e, then ``signoff run signoff/uba.toml --record``
(runs/signoff.csv held b08e's figures until b08c's replaced them):

::

   SIGNOFF OPEN uba (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.030481 ns, tolerance[0]_reg/QN to
        u_rx_correlator.match[40]_reg/D; 8 of 13960 endpoints miss
   fail hold/func/FF: -0.004751 ns, u_rx_correlator.partial[0][624]_reg/QN to
        u_rx_correlator.window[27]_reg/SI; 5 of 13914 endpoints miss
   fail slew/func/SS: 152 pins over; worst _066949_/B 0.4596 ns (at most 0.32)

The same setup miss stands in capture, the same hold miss in shift and
capture, and 6 pins are over the slew limit at TT and FF. The 152 pins at SS
lie on 36 nets; 96 of them are on 20 nets that a BUFx2 from synthesis drives to
ten loads.

.. list-table::
   :header-rows: 1

   * - check
     - b08 (ECO passed through)
     - b08e
   * - router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - setup at SS, func
     - -60.0 ps, 18 endpoints
     - -30.5 ps, 8 endpoints
   * - setup at SS, shift
     - -256.9 ps
     - +249.6 ps
   * - hold, worst mode and corner
     - -12.5 ps (shift, FF), 22 endpoints
     - -4.8 ps (every mode, FF), 5 endpoints
   * - pins over the slew limit at SS
     - 434
     - 152
   * - IR drop, VDD
     - 1.25%
     - 1.25% (7.9 mV)
   * - clock pin slew at TT
     - 33.4 ps
     - 37.0 ps
   * - power on the workload
     - 70.9 mW
     - 70.9 mW
   * - cell area
     - 8,408.0 um2
     - 8,432.9 um2

The own scripts on b08e's final layout: make layout-check passes (frozen die,
floorplan utilization 53.98%, aspect ratio 1.925, every signal wire and via on
M1 to M7), make scan-shift passes (8 of 8 chains, 6,584 flops), SLVT share is
0%, four-state and controller simulations pass, and make clock-budget fails
on insertion:

.. list-table::
   :header-rows: 1

   * - domain
     - mode
     - insertion (ps)
     - skew (ps)
   * - sys_clk
     - func, capture
     - 402.5
     - 43.2
   * - rx_clk
     - func, capture
     - 425.7
     - 39.4
   * - sys_clk
     - shift
     - 458.9
     - 43.2
   * - rx_clk
     - shift
     - 493.7
     - 39.4

Reproduction from a clean checkout: b08c
----------------------------------------

b08c is ``make signoff`` from a clean clone with an empty build folder, on 8
threads. The clone was made at 3dc9336 and brought forward as the commits
landed: ``make test-hold`` there, ``make eco`` at 368a3f5 and ``make signoff``
at 8f4748a. None of the stages' inputs changed between those commits, so make
ran each stage once, as one ``make signoff`` would. By the checkpoints' times,
synthesis to the test-mode hold repair took 26 minutes, routing 47, the ECO
48 (45.3 of them in the new route), finish 4, the views 3, and the sign-off
run with the own scripts 17.

Its netlist (1_synth.v) is identical to b08's, byte for byte, as are its
checkpoints up to global placement (4_1_global.odb). From detailed placement
on, the .odb files differ in their bytes: 5_hold.odb written out as DEF from
either build gives the same file, and the stage reports give the same slack,
cell count and area up to routing. The router's first passes then differed
slightly (8,755 and 1,109 markers against b08's 8,743 and 1,090), the ECO's
rounds saw slack within 1.1 ps of b08's, and the ECO's new route came out
far from b08e's:

.. list-table::
   :header-rows: 1

   * - figure, at sign-off
     - b08e
     - b08c
   * - setup at SS, worst mode
     - -30.5 ps, 8 endpoints
     - +0.35 ps
   * - hold at FF, worst mode
     - -4.8 ps, 5 endpoints
     - -2.0 ps, 1 endpoint (payload buffer to an SRAM's write data)
   * - pins over the slew limit at SS
     - 152, worst 460 ps
     - 146, worst 398 ps
   * - pins over the capacitance limit at SS
     - 0
     - 1 (23.36 fF, limit 23.04)
   * - cell area
     - 8,432.9 um2
     - 8,432.9 um2

The whole route of the ECO moves setup by 30 ps or so between two runs that
start from layouts the same in DEF. The sign-off run of ``make signoff``
failed its record check against b08e's figures (setup slack +0.000354 ns,
recorded as -0.030481), and was otherwise SIGNOFF OPEN on slack and
electrical; its own scripts gave the same verdicts as on b08e (the clock
budget fails: insertion 403.6 to 483.8 ps, skew 43.9 and 38.9 ps). b08c is
the layout that ``make signoff`` rebuilds, so a second sign-off run on it with
``--record`` wrote runs/signoff.csv, and its figures stand in the README:

::

   SIGNOFF OPEN uba (not signed off): 25 passed; open: slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail hold/func/FF: -0.002047 ns, u_payload_buffer.hold_data[13]_reg/QN to
        u_payload_buffer.g_bank[1].u_bank.u_ram/wd_in[13]; 1 of 13914 endpoints
   fail slew/func/SS: 146 pins over; worst u_rx_correlator.partial[1][361]_reg/D
        0.3979 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _089227_/Y 23.36 fF (at most 23.04)

The clone has no lock folder beside it, so lock had nothing to compare there;
it passes in the project's checkout. IR drop is 1.25% (7.9 mV), clock pin
slew at TT 37.1 ps and power on the workload 70.9 mW, as on b08e. The own
scripts: layout-check, scan-shift (8 of 8 chains, 6,584 flops), slvt-share
(0%), four-state and controller-sim pass, and clock-budget fails on insertion
(403.6 and 432.0 ps in func, 458.9 and 483.8 ps in shift; skew 43.9 and 38.9
ps).

Clock tree trials c9 and c10
----------------------------

Two more trials of the tree stage ran on b08c's scan-stitched placement
(the same as b08's in DEF, see above), in a scratch copy of the flow, 4 threads, and
were judged by scripts/clock_budget.tcl on the tree stage's estimate at SS.
Neither is in the flow.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - sys_clk insertion, func / shift (ps)
     - rx_clk insertion, func / shift (ps)
     - skew sys / rx (ps)
   * - c8 (b08)
     - as in the third pass
     - 419.4 / 473.2
     - 417.1 / 480.0
     - 46.8 / 30.9
   * - c9
     - c8, SLVT for the tree's buffers, the tck trunks and ten of the
       controllers' cells, the muxes among them (the clock port buffers and
       the gates stayed as they were)
     - 410.7 / 418.6
     - 411.1 / 426.3
     - 33.1 / 29.4
   * - c10
     - c9, no latency balancing by the tree builder
       (``clock_tree_synthesis -no_insertion_delay``)
     - 424.3 / 432.8
     - 421.7 / 436.6
     - 149.9 / 148.3

SLVT takes 55 ps off shift, through the tck trunk, but under 10 ps off func.
The latest sys_clk register in c9, at SS:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - clock port and its buffer
     - 32
   * - two tree buffers ahead of the controller's gate (the tree builder
       treats the gate as a macro and builds a tree on the port net)
     - 52
   * - controller gate and mux
     - 66
   * - four delay buffers on the register tree's root
     - 70
   * - five tree levels to the register
     - 150
   * - total
     - 397

The tree builder counts the 44 functional clock gates on sys_clk as macros,
builds them a tree of their own, and delays the register tree by 70 ps to
match the gated registers behind them. Without that balancing (c10) the free
registers arrive 150 ps before the gated ones, and the latest arrival does
not fall. The budget of 350 ps then needs the gated branch itself shorter:
fewer registers per gate (c2 and c3 took 30 to 40 ps off rx_clk), gates
placed next to the tree's root, and no tree on the port net. That is a tree
built by hand, which this pass did not attempt.

Layout check
------------

``make layout-check`` runs scripts/check_floorplan.tcl on the final database
(frozen die, floorplan utilization, aspect ratio, macros, pin sides, layers
and south-edge order, scan chains) and reads the final DEF: every wire and via
of the signal nets must lie on M1 to M7 (V1 to V6). The block's own signal
range may be narrower than M1 to M7; the check had failed on b08's routed
database, whose range is M2 to M7, and now accepts it. It is one of the
scripts of ``make signoff``. Its bad inputs are in runs/own_checks.rst.

Next
----

- Slew and setup after the last route: repair slew on global routes with a
  margin, and judge the ECO's repairs on routed parasitics, so that the last
  route has something left to lose.
- The incremental route: read which markers stay, and whether the router can
  take the nets that keep their wires as fixed.
- The clock insertion budget needs a tree built by hand (see the trials above).

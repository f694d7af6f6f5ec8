Sixth pass: clock nets at their layer's width, and the release run
==================================================================

The fifth pass ended on b13 with every sign-off check passing except routing,
one M4 spacing marker beside a tck trunk. This pass fixed that marker at the
tree stage and ran the whole flow from empty build folders.

The marker and its cause
------------------------

The marker of b12 and b13 lay between a wire of the ECO's func round
(net11100) and the tck trunk of the rx_clk controller, 60 nm apart on M4.
The trunk rule of the tree stage gave the trunks double width (48 nm on M4
and M5, 64 nm on M6 and M7) and double spacing (48 and 64 nm). The LEF of the
kit holds two rules that bear on such a wire:

- its spacing table on M4 and M5 asks 72 nm beside metal wider than 25 nm
  (on M6 and M7, beside metal wider than 32 nm);
- its width table (LEF58_WIDTHTABLE) lists the widths that a wire may have:
  24, 120, 216, 312 and 408 nm on M4, 32, 160, 288, 416 and 544 nm on M6.
  Double width is not among them.

Sign-off's routing check says of its own reading that nets with a
non-default rule are held to the LEF's spacing, not to that rule's. The
router's check reported no marker there after the ECO, with the rule's
spacing raised to 72 nm in the ECO session (b13) or not (b12). Why the
router does not hold a new wire to the table's spacing beside a kept wire of
double width was not read further.

Two ways out were run side by side, each as ``make signoff`` from a clean
checkout with an empty build folder:

- b14, commit 301ad54 (8 threads): every clock net, trunks too, at its
  layer's own width with double spacing. The table's wide-metal row then
  never applies, and the width is one that the width table lists.
- b15, commit df56755 on a side branch that did not land (7 threads): trunks
  at double width with the table's spacing at that width (72 nm on M4 to M7)
  from the tree stage on, root and branch nets as in b14.

Both runs are identical to b12 up to the tree stage (58,216 cells, setup
+0.1 ps and hold +4.5 ps on placement estimates, 3.4 minutes), since the
rules first act in global routing.

Routing
-------

.. list-table:: Route stage and detailed routing
   :header-rows: 1

   * - run
     - trunk rule
     - router markers per iteration
     - route stage setup, hold
     - minutes
   * - b12
     - double width, double spacing
     - 12,717, 1,432, 750, 16, 13, 9, ... 3 (16 iterations at 3), 0
     - +19.0, +9.9 ps
     - 51.4
   * - b14
     - own width, double spacing
     - 12,600, 1,384, 642, 5, 0
     - +19.0, +9.9 ps
     - 36.4
   * - b15
     - double width, 72 nm spacing
     - 12,719, 1,357, 746, 32, 15, 15, 3 (13 iterations at 3), 0
     - +13.6, +10.0 ps
     - 43.5

The wide trunks cost b12 and b15 some twenty iterations on the last three
markers. At single width the router ended in five.

ECO rounds of b14, each routing only the nets that it touched:

.. list-table::
   :header-rows: 1

   * - round
     - before (setup, hold)
     - repairs
     - after (setup, hold)
     - router markers
     - minutes
   * - shift
     - +397.8, -2.1 ps
     - hold, 265 nets touched, 268 routed
     - +397.8, +9.2 ps
     - 61, 1, 0
     - 14.2
   * - capture
     - +36.3, +7.3 ps
     - hold, 12 nets touched, 14 routed
     - +36.3, +10.0 ps
     - 0
     - 9.1
   * - func
     - +36.3, +10.0 ps, 1 slew miss
     - slew, 20 nets touched and routed
     - +36.3, +10.0 ps
     - 0
     - 13.7

b14 at sign-off
---------------

``make signoff`` ran the whole sign-off and then the own scripts. Sign-off
failed on one item only, the pending row that b14 no longer needs:

::

   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row uba:routing: remove the row
   SIGNOFF FAIL uba (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, DRC and LVS passed. Commit 93f9161 then emptied signoff/pending.
With that empty file in b14's clone, ``signoff run signoff/uba.toml
--release -j 4`` on b14's build folder (its own --out) passed:

::

   PASS  routing      5 of 5 items passed, 623 s
   PASS  mutants      2 of 2 items passed, 1568 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This was a trial of the release bars on b14, not the release run, which
must start from an empty build folder at the release commit (b16 below).

.. list-table:: b13 against b14, at sign-off
   :header-rows: 1

   * - figure
     - b13
     - b14
   * - setup at SS, worst mode
     - +36.1 ps
     - +36.3 ps
   * - hold, worst mode and corner
     - +7.0 ps (shift, FF)
     - +7.7 ps (shift, SS)
   * - clock insertion, func (sys_clk, rx_clk)
     - 279.0, 301.4 ps
     - 279.8, 288.5 ps
   * - clock insertion, shift (sys_clk, rx_clk)
     - 302.7, 316.7 ps
     - 301.6, 298.4 ps
   * - clock skew, sys_clk and rx_clk
     - 44.7, 50.4 ps
     - 44.7, 39.4 ps
   * - routing markers at sign-off
     - 1
     - 0
   * - placed cells, cell area
     - 60,844, 8,495.4 um2
     - 60,781, 8,490.8 um2
   * - power on the workload
     - 72.0 mW
     - 72.0 mW
   * - IR drop
     - 1.25%
     - 1.25%

The single-width trunks did not lengthen the clock. The parts of the latest
path, by make clock-budget with the script of the commit after 93f9161 (see
below), on b14's final layout:

.. list-table:: Clock parts on b14, SS, ps
   :header-rows: 1

   * - part
     - sys_clk func
     - rx_clk func
     - sys_clk shift
     - rx_clk shift
   * - port or tck pin, trunk
     - 65.3
     - 85.2
     - 103.1
     - 110.1
   * - controller gate and mux
     - 38.9
     - 38.0
     - 23.0
     - 23.0
   * - root buffer
     - 54.0
     - 42.8
     - 54.0
     - 42.8
   * - branch levels
     - 87.2
     - 89.0
     - 87.2
     - 89.0
   * - functional gate or leaf buffer
     - 31.9
     - 31.3
     - 31.9
     - 31.3
   * - leaf wire
     - 2.4
     - 2.1
     - 2.4
     - 2.1
   * - total, against 350
     - 279.8
     - 288.5
     - 301.6
     - 298.4

The trunk wires' resistance doubled and their capacitance fell with their
width; rx_clk's port trunk reads 85.2 ps against 86.0 on b13. Which of the
two carried the difference was not separated.

The breakdown that make clock-budget printed on b12, b13 and in b14's own
``make signoff`` counted the root buffer to the controller's gate and mux
(92.9 ps for sys_clk in func on b14, against 38.9 and 54.0 above). The
finish stage renames the root buffers to <domain>_root_buffer, and the script
knew them only as <domain>_root. It now knows both names. Totals, skew and
verdicts do not change.

b15: double width with the table's spacing
------------------------------------------

b15 ran the same flow with the trunks at double width and 72 nm of rule
spacing from the tree stage on. The router's detailed route and each ECO
round ended with no marker of its own (shift 457 nets touched, capture 16,
func 19). Sign-off found eight spacing markers, all beside the rx_clk
controller's tck trunk and the rx_clk port trunk:

::

   Metal Spacing/M4: _015636_ and tck_trunk_u_rx_clock_1_net8191 at 81.351 33.714 um
   Metal Spacing/M4: _015636_ and tck_trunk_u_rx_clock_1_net8191 at 81.355 33.714 um
   Metal Spacing/M4: _015636_ and tck_trunk_u_rx_clock_1_net8191 at 90.261 33.714 um
   Metal Spacing/M4: net11120 and tck_trunk_u_rx_clock_1_net8191 at 108.659 33.714 um
   Metal Spacing/M4: net11120 and tck_trunk_u_rx_clock_1_net8191 at 112.869 33.714 um
   Metal Spacing/M4: net11120 and tck_trunk_u_rx_clock_1_net8191 at 93.236 33.714 um
   Metal Spacing/M4: net11120 and tck_trunk_u_rx_clock_1_net8191 at 97.265 33.714 um
   Metal Spacing/M5: net11119 and rx_clk_trunk_1_net8194 at 129.990 26.284 um
   SIGNOFF OPEN uba (not signed off): 28 passed; open: routing

(OPEN, since the side branch still held the routing row in signoff/pending.)
net11119 and net11120 are nets that the ECO added; _015636_ is a net of
synthesis, and which stage routed its wire there was not traced. So a rule
spacing of 72 nm did not keep the router's wires at 72 nm from a double-width
trunk, in detailed routing or in the ECO, while its own check found nothing.
Every other sign-off check passed on b15, with setup at +47.4 ps at SS
and hold at +6.0 ps (shift, FF); its worst setup path was not compared with
b14's. Its own scripts were stopped
before they ended, once b14 had decided the question, and the side branch
was not merged.

.. list-table:: The three trunk rules at sign-off
   :header-rows: 1

   * - run
     - trunk rule
     - spacing markers beside trunks
   * - b12, b13
     - double width, double spacing (48 nm on M4); raised to 72 nm in the ECO on b13
     - 1
   * - b15
     - double width, 72 nm spacing from the tree stage
     - 8
   * - b14
     - own width, double spacing
     - 0

b16: the release run
--------------------

b16 is ``make signoff`` from a clean checkout of 93f9161 with an empty
build folder and 8 threads: b14's flow with signoff/pending empty and the
specification's new text. Every figure of its sign-off report equals b14's
(120 figures compared, only the RTL simulation's run time differs), and its
route took the same iterations (12,600, 1,384, 642, 5, 0 markers).

::

   SIGNOFF PASS uba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock budget: passed (insertion 350.0 ps, skew 80.0 ps)
   scan-shift: PASS
   slvt-share: PASS
   four-state: PASS
   controller-sim: PASS
   controller-sim-final: PASS (SS FF)
   views-check: PASS

Then, on its build folder, each in a run of its own (signoff does not take
``--release`` and ``--record`` together):

::

   signoff run signoff/uba.toml --release      SIGNOFF PASS uba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/uba.toml --record       SIGNOFF PASS uba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The --record run wrote runs/signoff.csv. make clock-budget with the script of
a266867, whose breakdown names the root buffer, printed the parts in the
specification's table on b16's database (totals and verdicts as in the
release run).

.. list-table:: b16 at sign-off
   :header-rows: 1

   * - figure
     - b16
   * - setup at SS (func, capture; shift)
     - +36.3 ps; +399.9 ps
   * - hold (worst: shift at SS; func and capture at FF)
     - +7.7 ps; +10.0 ps
   * - slew and capacitance at SS
     - 0 pins over; worst 284.4 ps, 17.3 fF
   * - clock insertion, func and shift
     - 279.8 and 288.5 ps; 301.6 and 298.4 ps
   * - skew, sys_clk and rx_clk
     - 44.7 and 39.4 ps
   * - clock pin slew at TT
     - 31.7 ps
   * - router markers, DRC, LVS
     - 0, 0, pass
   * - IR drop
     - 1.25% (7.9 mV)
   * - power on the workload, SS
     - 72.0 mW (58.5 mW in the SRAMs, estimate)
   * - placed cells, cell area, utilization
     - 60,781, 8,490.8 um2, 60.0%

Still open from the closure issue: placed setup is +15.4 ps (sys_clk) and
+20.2 ps (rx_clk) against the aim of +30 ps; the rx_clk tck trunk takes
110.1 ps in shift against its 110 ps part of the budget.

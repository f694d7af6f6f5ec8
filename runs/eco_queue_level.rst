ECO QUEUE_LEVEL on the routed Release 1.0
=========================================

Release 1.1 adds the read-only register QUEUE_LEVEL at 0x244 as an ECO on
Release 1.0's final database (build/uba/6_final.odb, as b16 built it at
commit 93f9161 and b17 rebuilt it).
Release 1.0's RTL and flow scripts are unchanged, so make rebuilds that
database first. The RTL, bench, model and case changes are the patches in
eco/queue_level, which make applies to a copy in build/eco1/src. Release 1.0's
synthesis script turns the patched RTL into build/eco1/1_synth.v, which
equivalence compares the ECO's layout with.

The patch
---------

- grant_queue and report_queue give their counts (total_count and queue_count)
  as a level output, and uba wires them to apb_regs.
- apb_regs reads {9'd0, report_level, 9'd0, grant_level} at index 17, and its
  sys decode takes index 17 as a sys register, so 0x244 no longer ends with
  apb_slverr.
- The bench gains the queue_level run, the model the expected values, and the
  cases queue_level.hex. The apb run of 1.1 reads 0x248 as its unmapped
  address, since 0x244 is now mapped.

The gate-level change
---------------------

eco/queue_level/eco.tcl edits the database by hand and finds every object by
query. It adds 34 cells.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - placed
   * - address decode (pclk): bit 2 of the address reads 0 at the four decode gates whenever bits 7:3 are 01000, so sys_hit covers 0x244 exactly as the patched RTL's "<= 17"
     - INVx1, OR5x1, AND2x2
     - beside the decode gates, at the west edge (x 3.4 to 3.7 um, y 48.6 to 49.4 um)
   * - index 17 decode (sys), from the inverted outputs of the seven sys_index flops
     - NOR2x1, AND5x1, NAND2x2
     - beside the sys_index flops (x 6.2 to 6.6 um, y 84.2 to 85.1 um)
   * - level gate per bit, index 17 AND the counter bit
     - 14 NOR2x2
     - at the counter flops of the two queues (x 135 to 164 um, y 52 to 58 um)
   * - read value per bit, ORed into the read data flop's D
     - 14 OR2x2
     - at the sys_read_data flops (x 7.7 to 20.7 um, y 37 to 56.5 um)

The held index flops keep the true address bit 2, so the sys side serves index
17. The read data flops are already clock-gated to the access step, and every
other index reads 0 in bits 6:0 and 22:16, so an OR ahead of the D pin is the
whole change there. Fill is removed first, since the new cells take fill
sites, and Release 1.0's finish places it again. Every start cell is locked
while the new cells are legalized, each with a free site on either side.

Routing trials
--------------

Each trial ran the splice on b16's final database. The first two left
markers that no router iteration cleared.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - router
     - result
   * - e1
     - level gates at the read data flops, so the counters' own nets cross the block
     - 620, 16, stop on DRT-1231 at a scan pin; again: 630, 26, 19, then 10 through iteration 64
     - 3 M2 shorts at the counter flops' pins and 7 V5 cut spacing markers on the counters' nets
   * - e2
     - level gates at the counter flops, NOR2x2 and NAND2x2 for the long nets, 20 iterations a route and the marker nets routed again
     - 674, 44, DRT-1231; then 29 after each of three routes
     - 14 V5 cut spacing markers on the new long nets, EOL and spacing markers on M6 and at two new cells on M2
   * - e3
     - as e2, global and detailed routing on M2 to M5
     - stops at once (DRT-0155): the old nets' guides use M6
     - no route
   * - e4
     - as e2, each new cell padded by a site
     - 678, 37, DRT-1231, 701, stopped
     - not finished
   * - e5
     - as e4, with the incremental global route on M2 to M5 and the detailed route on M2 to M7
     - 756, 12, 2, 0
     - 0 markers, 0 nets without wires, 1101 s on 4 threads

The markers of e1 and e2 sat on V5 and M6, where the global route had taken
the new long nets across the block. With their guides on M2 to M5, e5 routed
clean in four iterations. The detailed router keeps the whole layer range, so
that the guides of the old nets stay legal. The DRT-1231 stop of e1, e2 and e4
came from a pin whose net the router ripped up as a neighbour without having
computed its access points. The script then removes that net's wires and
routes again, as Release 1.0's ECO stage does.

e5 then went on through Release 1.0's repair rounds, the finish, the views and
the ECO's sign-off on b16's build folder. Every check passed but the record
check, which had no rows for the ECO yet, and every own script passed. b17
gave the same figures.

Repair rounds
-------------

Release 1.0's rounds then ran on the spliced database as they run on 1.0,
each repairing what lies within its 10 ps margin and routing only the nets
that it changed. On b17 they read:

::

   eco shift: setup 396.56944553466997 ps, hold 9.217765476660814 ps, 0 slew and capacitance misses, 0 nets without wires
   eco shift: 2 nets touched, 0 wires removed
   eco capture: setup -230.45765388189915 ps, hold 10.011810864833382 ps, 0 slew and capacitance misses, 0 nets without wires
   eco capture: 23 nets touched, 0 wires removed
   eco func: setup 33.70503889466889 ps, hold 10.011810864833382 ps, 27 slew and capacitance misses, 0 nets without wires
   eco func: 31 nets touched, 14 wires removed

The capture round met the new read paths, which missed setup by 230.5 ps,
by swapping 11 of the new NOR2 gates to LVT in place and swapping the pins of
4 cells. The func round added 17 buffers on the 14
long level nets for slew, and the shift round one hold buffer. The new nets
run from the counters at x 135 to 164 um to the read data flops at x 8 to
21 um, and the index net runs the other way, so a read path crosses the block
twice. The finish then placed fill again and wrote the database, GDS and
netlist, and make eco1-views the views.

The frozen table
----------------

signoff/uba_eco1.toml compares the ECO's final database with 1.0's
(build/uba/6_final.odb, fill included). Sign-off does not count fill.

.. list-table::
   :header-rows: 1

   * - kept
     - changes
   * - ports, pins, pin order, outline
     - 0
   * - clock tree (cells, places and sinks)
     - 0
   * - placement (no start cell moved or removed)
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - b17
     - own target
   * - cells added
     - 52
     - at most 200
   * - cells moved
     - 0
     - 0
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     -
   * - nets routed again
     - 105
     - at most 500

The 52 cells are the 34 of the change, 17 slew buffers and one hold buffer.
runs/b17_final_eco.png marks them.

Timing before and after
-----------------------

Worst slack at sign-off, Release 1.0 (b16, and b17's rebuild of it) against
Release 1.1 (b17), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func
     - SS
     - +36.3
     - +36.2
     - +42.5
     - +42.5
   * - func
     - TT
     - +181.3
     - +177.7
     - +22.7
     - +22.7
   * - func
     - FF
     - +242.3
     - +243.3
     - +10.0
     - +10.0
   * - shift
     - SS
     - +399.9
     - +400.3
     - +7.7
     - +8.2
   * - shift
     - TT
     - +450.7
     - +452.0
     - +10.2
     - +11.6
   * - shift
     - FF
     - +483.8
     - +484.1
     - +7.8
     - +8.2
   * - capture
     - SS
     - +36.3
     - +36.2
     - +42.5
     - +42.5
   * - capture
     - TT
     - +181.3
     - +177.7
     - +22.7
     - +22.7
   * - capture
     - FF
     - +242.3
     - +243.3
     - +10.0
     - +10.0

Slew and capacitance: 0 pins over in either release. IR drop 1.25% (7.9 mV),
power 72.0 mW on the workload, as on 1.0.

Release run
-----------

b17 is ``make signoff`` from an empty build folder. It rebuilt Release 1.0
(SIGNOFF PASS, 29 passed, with b16's figures), ran the ECO in build/eco1 and
signed it off with signoff/uba_eco1.toml (SIGNOFF PASS, 31 passed). Every own
script passed on both final layouts: clock budget, layout check, scan shift,
SLVT share, four-state, controller-sim-final and views-check.

::

   SIGNOFF PASS uba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 201 s
   PASS  equiv        6 of 6 items passed
   PASS  faults       1 of 1 items passed, 90 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uba_eco1: 31 passed; not applicable: antenna, rebuilt, levels

b17 started at commit 6e64b6c, while the splice of e5 was still on trial. Its
checkout was moved to 26be7a9 before its ECO stage began, which changes only
eco/queue_level/eco.tcl, and to 8a9b541 before the ECO's sign-off, which adds
the ECO picture rule and the ECO's rows of runs/signoff.csv. None of these
commits changes an input of Release 1.0's stages, whose hashes are those of
b16, or of the patched synthesis. Every file that b17 read after its start
equals the one at 8a9b541, except the picture rule of the first ECO picture,
which the sign-off step drew again with the new rule. b18, ``make signoff``
from an empty build folder at 8a9b541 with no move, was started to repeat it
without that caveat.

The record check of b17 compared its figures with those of e5, written to
runs/signoff.csv before b17's ECO sign-off, since the check needs a row for
every figure. b17's figures equal e5's.

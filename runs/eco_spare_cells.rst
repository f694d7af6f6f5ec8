Spare cells on the routed Release 1.1
=====================================

Release 1.2 adds 714 spare cells in 58 groups and 81 tie cells to Release 1.1's
final database (build/eco1/6_final.odb), so that a later change of a few dozen
gates can be made in metal alone. The specification, section Spare cells,
gives the mix, the counts and the rule that every placed standard cell lies
within 20 um of a spare of each gate kind and within 30 um of a spare flop.

eco/spare_cells/eco.tcl removes the fill, writes the start layout's cell map,
and runs eco/spare_cells/groups.py on it for the group sites, types and
contents. It creates the spares and their tie cells at their group's site,
locks every start cell, and legalizes with one free site on each side of each
new cell. Only the tie nets are routed, incrementally, and the finish places
the fill again. The finish is release 1.0's, run through
eco/spare_cells/finish.tcl, which takes the spare flops' tied clock and data
pins out of its timing setup check.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - placement and ties
     - result
   * - s1
     - legalized at the group sites, one or two tie cells a group
     - 0 markers after five router iterations (214, 110, 127, 11, 0
       violations), 16 minutes; 161 nets routed, 81 of them new and 80 old
       nets that the router moved aside
   * - s2
     - each cell on a free run chosen from the start layout's routed wires
       (no M1 or via landing under it, a flop's M2 obstruction clear of M2
       wires where possible), group tie cells
     - 129, 58, 53 violations, then DRT-1231 on an old scan pin; stopped in
       the second route
   * - s3
     - as s2, with a tie cell beside each spare (1,448 cells, 724 tie nets)
       and flops allowed 9.8 um to reach a clear run
     - DRT-1231 on an old pin in each of three routes, with 129, 239 and 347
       violations at their first iteration; stopped

Of the 80 old nets that s1 routed again, every one changed within 1.3 um of
a spare, and 24 lay nearest a flop, whose cell has an M2 obstruction under
the tracks that the old wires held. The others lie beside the pins that the
tie nets reach. s2 and s3 kept the spares off the routed M1 and via landings
and most flops off M2 wires, but they spread each group over more rows and
gave the router pins among old wires on every side. The router then stopped
on pins of old nets that it had moved (DRT-1231), which the script answers
by removing that net's wires and routing again from the start. We went back
to s1's placement and set the goal on routed nets to 200, which counts the
old nets moved aside.

Release run b22
---------------

b22 is ``make signoff`` from an empty build folder at commit f85335f, with no
move of its checkout, alone on the machine. It started at 18:17 UTC and
ended at 21:01 UTC. It rebuilt Release 1.0 and signed it off (SIGNOFF PASS
uba, 29 passed), ran the QUEUE_LEVEL ECO and signed it off (SIGNOFF PASS
uba_eco1, 31 passed), then ran the spare ECO on the QUEUE_LEVEL ECO's final
database and signed it off (SIGNOFF PASS uba_eco2, 31 passed; not applicable:
antenna, rebuilt, levels). The own scripts passed on all three final layouts,
and spare-check on the spare ECO's. On b22's build folder, ``signoff run
signoff/uba_eco2.toml --release`` then passed (below). The log's verdicts
and figures are in runs/b22_signoff_excerpt.txt.

The spare ECO's script printed:

.. code-block:: text

   eco spare_cells: 63672 cells without fill
   eco spare_cells: 795 cells, 81 tie nets
   eco spare_cells: 0 markers, 0 new or ripped nets without wires, 0 old nets routed again
   eco spare_cells: 694 s

Its detailed router reported 343, 110 and then fewer violations and ended
with none, as in s1. "0 old nets routed again" counts the old nets whose wires
the script removed after DRT-1231, which did not occur. The router itself
moved the wires of old nets beside the new tie pins, which sign-off counts
in nets_rerouted (below).

Every figure below that s1 also gave came out the same in b22, and the spare
map is byte for byte the same file.

Spare map
---------

runs/b22_final_spares.png is b22's spare map, drawn by ``make
eco2-picture`` from build/eco2/6_final.gds: every spare and tie cell marked,
with the three group types told apart (APB groups, the queue-counter and
grant-tracker groups, and the base groups).

Count per kind and region
-------------------------

From the spare and tie cells' names in b22's final database (the group's
letter gives its type). The spare-check log gives the same totals: 126, 92,
150, 69, 58, 58, 58, 58 and 45 spares of each kind, and 220, 192 and 302
spares in the three group types.

.. list-table:: Spares per kind and group type, b22
   :header-rows: 1

   * - kind (cell)
     - APB registers, r (11 groups)
     - queue counters and grant tracker, c (12 groups)
     - base, b (35 groups)
     - total
   * - inverter (INVx3)
     - 55
     - 36
     - 35
     - 126
   * - NAND2 (NAND2x2)
     - 33
     - 24
     - 35
     - 92
   * - NOR2 (NOR2x2)
     - 55
     - 60
     - 35
     - 150
   * - AOI (AOI22x1)
     - 22
     - 12
     - 35
     - 69
   * - OAI (OAI22x1)
     - 11
     - 12
     - 35
     - 58
   * - XOR (XOR2x2)
     - 11
     - 12
     - 35
     - 58
   * - 2:1 mux (AO22x2)
     - 11
     - 12
     - 35
     - 58
   * - buffer (BUFx4f)
     - 11
     - 12
     - 35
     - 58
   * - D flop (DFFHQNx2)
     - 11
     - 12
     - 22
     - 45
   * - spares
     - 220
     - 192
     - 302
     - 714
   * - tie cells (TIELOx1)
     - 22
     - 24
     - 35
     - 81

Spare distances
---------------

``make spare-check`` on b22's final layout (build/eco2/spare_check.log),
over its 61,628 placed standard cells, Manhattan distance from each cell's
centre to the nearest spare of each kind:

.. code-block:: text

   kind   spares limit_um worst_um  p95_um   over  worst cell
   inv       126     20.0    16.69   14.85      0  _057610_ (XOR2x2_ASAP7_75t_R at 62.18 13.63)
   nand2      92     20.0    17.14   14.69      0  payload_tdata\[56\]_reg (SDFHx1_ASAP7_75t_R at 191.08 2.29)
   nor2      150     20.0    17.15   14.82      0  payload_tdata\[56\]_reg (SDFHx1_ASAP7_75t_R at 191.08 2.29)
   aoi        69     20.0    17.52   15.09      0  u_report_queue.held_word\[5\]\[18\]_reg (SDFHx1_ASAP7_75t_R at 107.54 60.34)
   oai        58     20.0    17.69   15.31      0  hold9097 (HB2xp67_ASAP7_75t_R at 2.40 65.20)
   xor        58     20.0    17.44   15.34      0  input7806 (BUFx2_ASAP7_75t_R at 2.40 65.75)
   mux        58     20.0    18.01   15.31      0  hold8276 (HB2xp67_ASAP7_75t_R at 2.40 2.29)
   buf        58     20.0    18.55   15.28      0  hold8276 (HB2xp67_ASAP7_75t_R at 2.40 2.29)
   flop       45     30.0    25.70   18.39      0  input7910 (BUFx2_ASAP7_75t_R at 29.35 2.29)
   spare-check: PASS

Seven of the nine worst cells lie on the core's west edge (x 2.40 um) or its
south edge (y 2.29 um).

Frozen against Release 1.1
--------------------------

sign-off's frozen check of uba_eco2 against 1.1's final database
(build/eco1/6_final.odb), with the spare and tie cells as its only except:

.. list-table::
   :header-rows: 1

   * - figure
     - b22
     - own goal
   * - ports, pins, pin order, outline, clock tree, placement, logic
     - 0 changes each
     - 0
   * - cells added
     - 795 (714 spares, 81 tie cells)
     - at most 795, the specification's count
   * - cells moved, removed, resized
     - 0, 0, 0
     - 0
   * - nets routed again
     - 161 (81 tie nets and 80 old nets that the router moved aside)
     - at most 200

The notes "clock_tree: frozen.except allows 45 changes" and "logic:
frozen.except allows 45 changes" are the 45 spare flops, each a register on
a tied clock. Equivalence passed with the spares in the netlist: 6,599 of
6,599 registers and 175 of 175 outputs against 1.1's patched synthesis
netlist, and 6,637 of 6,637 registers against 1.1's patched RTL.

Before and after
----------------

Release 1.1 is b22's uba_eco1 sign-off (build/signoff/uba_eco1/report.json),
Release 1.2 its uba_eco2 sign-off, on the same build folder.

.. list-table:: Worst slack per mode and corner, 1.1 and 1.2 (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - func
     - SS
     - 36.229
     - 36.229
     - 42.471
     - 42.471
   * - func
     - TT
     - 177.745
     - 177.749
     - 22.656
     - 22.656
   * - func
     - FF
     - 243.253
     - 243.203
     - 10.012
     - 10.012
   * - shift
     - SS
     - 400.266
     - 400.256
     - 8.230
     - 8.245
   * - shift
     - TT
     - 452.006
     - 451.015
     - 11.625
     - 10.650
   * - shift
     - FF
     - 484.079
     - 484.075
     - 8.171
     - 8.176
   * - capture
     - SS
     - 36.229
     - 36.229
     - 42.471
     - 42.471
   * - capture
     - TT
     - 177.745
     - 177.749
     - 22.656
     - 22.656
   * - capture
     - FF
     - 243.253
     - 243.203
     - 10.012
     - 10.012

No mode's worst setup or hold moved by more than 1 ps. The largest changes
are in shift at TT, -0.991 ps of setup (scan_en to u_sys_clock.se_1_reg) and
-0.975 ps of hold (scan_in[3] to u_apb_reset.u_sync.stage1_reg), the same
endpoints as on 1.1. Both are port budgets, which the shift SDC counts from
the tck register nearest the mean tck arrival. In sign-off's effective SDC of
shift at TT that register is u_rx_correlator.partial[1][586]_reg on 1.1 and
u_crossing_fifo.entries[1][201]_reg on 1.2, since the mean moved by 0.009 ps.
The new reference's early arrival is 1.0 ps earlier and its late arrival
1.0 ps later (hand-off views' logs of shift at TT: tck 191.5 and 221.0 ps on
1.1, 190.5 and 222.0 ps on 1.2), which takes 1.0 ps from both checks. At SS
and FF the reference stayed the same register.

.. list-table:: Power, IR drop and clocks, 1.1 and 1.2
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - power on the workload, SS (mW)
     - 71.9583
     - 71.9603
   * - leakage, SS (mW)
     - 1.387779
     - 1.389086
   * - static IR drop, VDD
     - 1.2535% (7.9 mV)
     - 1.2535% (7.9 mV)
   * - clock insertion, func SS, sys_clk and rx_clk (ps)
     - 280.4, 288.5
     - 280.4, 288.5
   * - clock skew, sys_clk and rx_clk (ps)
     - 44.7, 39.4
     - 44.7, 39.4
   * - worst slew, worst capacitance (SS)
     - 284.7 ps, 17.3 fF
     - 284.7 ps, 17.3 fF
   * - placed standard cells, cell area
     - 60,833, 8,496.2 um2
     - 61,628, 8,601.0 um2
   * - utilization with the macros
     - 60.01%
     - 60.52%
   * - wire length
     - 483,432 um
     - 484,046 um

Leakage rose by 1.3066 uW. scripts/spare_leakage.tcl, run on b22's final
layout at SS, sums the leakage of the 795 spare and tie cells alone from the
SS Liberty at OpenSTA's default state, without the workload's activity:

.. code-block:: text

   spare-leakage: aoi     69 cells    0.0500 uW
   spare-leakage: buf     58 cells    0.2580 uW
   spare-leakage: flop    45 cells    0.1735 uW
   spare-leakage: inv    126 cells    0.1713 uW
   spare-leakage: mux     58 cells    0.1325 uW
   spare-leakage: nand2   92 cells    0.0664 uW
   spare-leakage: nor2   150 cells    0.2723 uW
   spare-leakage: oai     58 cells    0.0420 uW
   spare-leakage: tie     81 cells    0.0001 uW
   spare-leakage: xor     58 cells    0.1727 uW
   spare-leakage: 795 cells at SS, 1.3390 uW

The rise is within the spares' own leakage, by 0.032 uW. Sign-off reads
each cell's state from the workload, where every spare input is at 0, and the
script reads the default state; that is the likely cause of the difference,
which was not traced cell by cell. Total power rose by 2.04 uW: 1.31 uW of
leakage, 0.75 uW of switching power and -0.02 uW of internal power. The tie
nets hold still, so the switching power comes from nets whose wires changed;
wire capacitance rose from 87.876 to 88.018 pF. The SRAMs' share is
unchanged. The IR drop and its worst points are the same on both: VDD
1.2535% (7.9 mV) at u_report_queue.u_ram.u_macro, VSS 1.093% (6.89 mV) at
sys_clk_macro_190.

Release check
-------------

``signoff run signoff/uba_eco2.toml --release -j 8`` on b22's build folder,
with its own --out:

It started at 21:01 UTC and ended at 21:15 UTC (736 s for its slowest
check, mutants) and printed, with the release bars applied (report.json:
release true, nothing left unrun):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 220 s
   PASS  slack        54 of 54 items passed, 278 s
   PASS  equiv        6 of 6 items passed, 505 s
   PASS  rtl          6 of 6 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 736 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 81 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uba_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The other 23 checks passed as well (runs/b22_signoff_excerpt.txt gives the
same list from b22's own sign-off).

``signoff run signoff/uba_eco2.toml --record -j 6``, beside it with its own
--out, passed (30 passed; record not applicable) and wrote the 15 recorded
figures to runs/signoff.csv of b22's checkout. The file came out unchanged:
the rows that s1 wrote hold the same values.

The trial s1 was the first run of this ECO, on a copy of b17's build folder.
Its build folder was lost with its machine, and b22 gave the same figures.

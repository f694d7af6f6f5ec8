EVENT_STATUS in metal on the spare cells
========================================

Release 1.3 adds the EVENT_STATUS register (0x248, bit 0 REPORT_DROPPED) to
Release 1.2's final database (build/eco2/6_final.odb), made of 1.2's spare
cells in metal alone. Every cell and filler of 1.2 stays where it is. The
register's function, its patches and its bench run are described in the
interface note (section Event status) and the specification as patched in
eco/event_status. This record covers the layout side on the trials t1 to t4.
The release run of 1.3 has not been made yet.

eco/event_status/eco.tcl reads 1.2's database with its fill, picks a spare for
each gate, cuts the spare's inputs from its tie net and connects them, and
gives its output a new net. The old pins that the change moves are the two
decode pins of address bit 3, the level input of QUEUE_LEVEL's OR gate at read
data bit 0, and the SI pin of the status flop's successor on chain 7. The
changed nets lose their wires, and the detailed router routes them alone.
eco/event_status/finish.tcl then runs release 1.2's finish without placing
fill. No repair round runs, so no cell is added or sized.

Trials
------

All four ran on a copy of the release run b22's build folder, with 8 threads,
and every route ended with 0 markers.

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - change
     - result
   * - t1
     - 53a6f94 with the first eco.tcl (not committed)
     - nearest spare of each kind, flop spare_r45_flop_0, the flag ORed in
       after the register value at read data bit 0
     - 24 spares, 55 nets routed (146, 7, 0 violations), 532 s; setup
       -27.7 ps at func and capture SS at sys_read_data[0]; frozen failed
       on the flop's clock sink, which had no ``except`` yet
   * - t2
     - 53a6f94 with eco.tcl as t1's but for the read (not committed)
     - the flag ORed in at the level input instead
     - 24 spares, 55 nets (179, 6, 0), 580 s; every layout and timing check
       passed (worst setup +8.2 ps at SS, at grant_tready); spare-check,
       counting unused spares only, failed on t1's layout
   * - t3
     - ec678bb
     - spares picked by eco/event_status/spares.py, no AO22 in the address
       decode
     - 26 spares, 58 nets (245, 7, 4, 1, 1, 0), 629 s; SIGNOFF FAIL on slack
       (-19.2 ps at grant_tready, func and capture SS) and record alone;
       equiv, rtl, gatesim, faults and every own script passed
   * - t4
     - f95f111
     - flop outputs read after their strongest buffer, the sys reset from
       the nearest net of its buffer tree
     - 26 spares, 58 nets (226, 8, 4, 1, 1, 0), 786 s; every check of
       uba_eco3 passed but record (30 passed), and every own script passed

t1 took the nearest free spare of each kind. The register value at read data
bit 0 arrives late at SS, and two more gates in front of its flop missed setup
by 27.7 ps::

    fail setup/func/SS: -0.027738 ns (at least 0), u_apb_regs.sys_index[0]_reg/QN
         to u_apb_regs.sys_read_data[0]_reg/D; 1 of 14121 endpoints miss

The flag now joins at the other input of QUEUE_LEVEL's OR gate there, whose
level path had 220 ps of slack. Counting only the spares left unused,
spare-check failed on t1's layout near the west edge, because t1 had taken
every NOR2 and NAND2 of group r45 and the only ones of groups b43 and b56:

.. list-table::
   :header-rows: 1

   * - kind
     - cells over the limit
     - worst cell
     - worst distance (um)
   * - NAND2
     - 1,419
     - input7790
     - 32.53
   * - NOR2
     - 2,268
     - input7774
     - 39.45
   * - mux
     - 223
     - _053281_
     - 25.30
   * - flop
     - 150
     - hold9060
     - 33.97

From t3 on, eco/event_status/spares.py picks the nearest free spare whose loss
leaves every cell that it covers within reach of another free spare of its
kind (20 um, 30 um for a flop), and the address decode is made of NOR2, NAND2
and INV instead of an AO22, since a group holds one AO22 and the nearest one
whose loss is covered lies 51.6 um away. The flop moved to spare_b56_flop_0,
and spare-check passed.

On t3 grant_tready missed setup by 19.2 ps at SS. Its path starts at the sys
reset flop, and the change had hung a NOR2 75 um away on that flop's own
output (sys_reset). The index decode likewise loaded the index flops' own
outputs, and sys_index[0] to sys_read_data[3] fell from +37.8 to +16.5 ps.
From t4 on, each flop output that the change reads is taken after the
strongest buffer that it already drives, and the sys reset from the net of
its buffer tree nearest the flop, of the reset flop's polarity (net7046,
39.9 um from it). grant_tready went back to 1.2's figures, and the read data
path to +32.8 ps.

The trial t4
------------

Every check of signoff/uba_eco3.toml passed on t4 except record, which had
no row for uba_eco3 in runs/signoff.csv yet (30 passed, antenna, rebuilt and
levels not applicable). A second run with ``--record`` on the same layout wrote
the row and ended in SIGNOFF PASS uba_eco3 (30 passed, record not compared
since it wrote the figures)::

    figures: ... synth_cells=59886 ... cell_area_um2=8601 wire_length_um=4.8483e+05
      power_mw=71.962 period_ns=0.9645 setup_slack_ns=0.032835 hold_slack_ns=0.008179
    SIGNOFF PASS uba_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record The own scripts passed: clock-budget, layout-check, scan-shift,
slvt-share, four-state, controller-sim-final, spare-check, and views-check on
the views written from t4 at fbc164c.

.. image:: t4_final_eco.png

The picture shows the 26 spares used and straight lines from each new net's
driver to its loads, and from an old net's driver to the spares that now read
it.

Gates and spares
~~~~~~~~~~~~~~~~

As eco.tcl wrote them to build/eco3/event_status_spares.tsv on t4. The reach
is the longest of the distances from the spare to the nearest other pin of
each net at its inputs. The specification, section Spare cells, says what
each gate does.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - group
     - reach (um)
   * - address_low_75
     - spare_r27_nor2_0
     - r27
     - 3.1
   * - address_low_42
     - spare_r27_nor2_1
     - r27
     - 3.1
   * - address_other
     - spare_r27_nand2_0
     - r27
     - 2.8
   * - address_match
     - spare_r27_nor2_2
     - r27
     - 4.3
   * - address_3_inverter
     - spare_r27_inv_1
     - r27
     - 4.0
   * - address_3_gate
     - spare_r27_nor2_4
     - r27
     - 4.4
   * - index_ones
     - spare_r45_nor2_4
     - r45
     - 4.3
   * - index_zeros_02
     - spare_r45_nand2_2
     - r45
     - 6.4
   * - index_zeros_35
     - spare_r45_nand2_1
     - r45
     - 3.6
   * - index_high
     - spare_r46_nand2_0
     - r46
     - 27.0
   * - index_zeros
     - spare_r45_nor2_2
     - r45
     - 2.6
   * - index_zeros_inverter
     - spare_r45_inv_3
     - r45
     - 1.9
   * - index_match
     - spare_r45_nor2_1
     - r45
     - 28.2
   * - status_flop
     - spare_b56_flop_0
     - b56
     - 0.7
   * - clear_data
     - spare_r45_nor2_3
     - r45
     - 12.9
   * - clear_index
     - spare_r46_nand2_1
     - r46
     - 30.9
   * - clear_step
     - spare_r46_nor2_0
     - r46
     - 12.0
   * - drop_inverter
     - spare_c30_inv_2
     - c30
     - 5.2
   * - status_kept
     - spare_r46_nor2_2
     - r46
     - 29.5
   * - status_set
     - spare_r46_nor2_1
     - r46
     - 96.5
   * - status_reset
     - spare_r46_nor2_4
     - r46
     - 8.4
   * - scan_enable_inverter
     - spare_r45_inv_4
     - r45
     - 18.4
   * - scan_mux
     - spare_c47_mux_0
     - c47
     - 60.9
   * - status_inverter
     - spare_r45_inv_2
     - r45
     - 27.6
   * - read_gate
     - spare_r20_aoi_0
     - r20
     - 45.5
   * - read_inverter
     - spare_r20_inv_0
     - r20
     - 0.7

Frozen
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - t4
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets routed again
     - 59: 26 new, 32 old nets that the change reads or moves, and one
       gated sys_clk net (_052518_) beside group r45 that the router moved
       aside
   * - base layers, ports, pins, pin order, outline, placement
     - unchanged
   * - clock tree
     - unchanged but for spare_b56_flop_0, whose clock pin moved from
       spare_b56_tie0 to sys_clk_leaf_57 (the ``except`` of uba_eco3)

Scan
~~~~

The flop is the 787th of chain 7, between phase_table[168]_reg and
phase_table[178]_reg. The AO22 spare_c47_mux_0 selects, on phase_table[168]'s
scan enable, that flop's output in shift and the next state otherwise.
scan-shift traced and shifted all eight chains (6,585 flops, chain 7 at 787),
and layout-check counted the flop on its chain. Hold on the new links in shift,
timed by the flow on the final layout:

.. list-table::
   :header-rows: 1

   * - link
     - FF (ps)
     - SS (ps)
   * - phase_table[168]_reg to the flop's D, through the mux
     - +101.4
     - +240.5
   * - the flop to phase_table[178]_reg's SI
     - +45.9
     - +118.8

No spare buffer was needed.

Clocks
~~~~~~

clock-budget on t4 against b22's 1.2. The new sink adds one pin to sys_clk,
and no figure moved by 0.1 ps:

.. list-table::
   :header-rows: 1

   * - domain
     - mode
     - pins
     - insertion (ps)
     - min (ps)
     - skew (ps)
   * - sys_clk
     - func, capture
     - 3,800 to 3,801
     - 280.4
     - 235.7
     - 44.7
   * - sys_clk
     - shift
     - 3,800 to 3,801
     - 302.5
     - 257.7
     - 44.7
   * - rx_clk
     - func, capture
     - 2,655
     - 288.5
     - 249.1
     - 39.4
   * - rx_clk
     - shift
     - 2,655
     - 298.4
     - 259.0
     - 39.4

Timing, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack from the sign-off, b22's uba_eco2 against t4's uba_eco3 (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.2
     - setup t4
     - hold 1.2
     - hold t4
   * - func, capture
     - SS
     - +36.229
     - +32.835
     - +42.471
     - +42.503
   * - func, capture
     - TT
     - +177.749
     - +177.741
     - +22.656
     - +22.677
   * - func, capture
     - FF
     - +243.203
     - +244.893
     - +10.012
     - +10.012
   * - shift
     - SS
     - +400.256
     - +400.248
     - +8.245
     - +8.236
   * - shift
     - TT
     - +451.015
     - +451.006
     - +10.650
     - +10.643
   * - shift
     - FF
     - +484.075
     - +484.068
     - +8.176
     - +8.179

Two changes are over 1 ps:

- Setup at SS in func and capture, -3.4 ps: the worst path is now
  sys_index[0] to sys_read_data[3] at +32.8 ps (+37.8 on 1.2), below 1.2's
  worst (+36.2, the drift tracker's writes into a state bank). The index
  decode's NAND2 spare_r45_nand2_2 is a new load on the buffered copy of
  sys_index[0]'s output, which starts the read data paths.
- Setup at FF in func and capture, +1.7 ps: the worst path is grant_tready
  from the sys reset flop on both. Its reset buffer net _009931_ carries
  1.13 fF less after extraction (14.51 against 15.64 fF), because wires near
  it were routed again, and the buffer after it is 1.5 ps faster.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (b22)
     - t4
   * - power (mW)
     - 71.960
     - 71.962
   * - leakage (mW)
     - 1.38909
     - 1.38910
   * - IR drop
     - 1.2535% (7.9 mV)
     - 1.2535% (7.9 mV)
   * - wire length (um)
     - 484,046
     - 484,829
   * - placed cells
     - 61,628
     - 61,628

Spares left
~~~~~~~~~~~

spare-check on t4 measured from the 688 spares left (26 used: 6 INV, 5 NAND2,
12 NOR2, 1 AOI, 1 mux, 1 flop). Every placed cell is still within 20 um of a
spare of each gate kind and within 30 um of a spare flop. The worst distances
that moved from 1.2 are NAND2 17.14 to 17.47 um, NOR2 17.15 to 17.95 um and the
flop 25.70 to 28.11 um, the last at a cell beside group b56, whose flop is now
the register.

Not run or not read
~~~~~~~~~~~~~~~~~~~

- The release run of 1.3 (make signoff from an empty build folder) has not
  been made, so every figure here is from the trial t4 on b22's folder.
- The hold figures of the chain links come from the flow's own timing of the
  final layout, not from the sign-off's reports, which give the worst path of
  each mode and corner only.
- The routed wires of the changed nets are not drawn; the picture draws
  straight lines.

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

Spare map
---------

runs/s1_final_spares.png is the spare map of s1, drawn by make eco2-picture:
every spare and tie cell marked, with the three group types told apart. The
release run of 1.2 has not yet reached the spare ECO (README, Status), so
the results of this ECO are those of s1 alone, whose build folder was lost
with its machine before they were written here in full.

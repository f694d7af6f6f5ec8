Runs
====

One row per run that reached a stage. WNS and TNS are setup at SS with 5% OCV
and the specification's uncertainty, worst over sys_clk and rx_clk. Hold is at
the stage's own corner, with ideal clocks before the tree. Cells count all
cells of the synthesized netlist up to b01, and the standard cells at the
stage reached from b05 on.

runs/signoff.csv holds the main figures of the whole sign-off run of each
configuration, as written by ``signoff run CONFIGURATION --record``: uba from
the release run b16, and uba_eco1 from the ECO's trial e5, which a run on the
release run b17's build folder wrote again unchanged, and uba_eco2 from the
spare ECO's trial s1, which a run on the release run b22's build folder wrote
again unchanged, uba_eco3 from the EVENT_STATUS ECO's trial t4, and
uba_eco4 from run f2 of Release 1.4. The
sign-off's record check compares later runs with them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - r01
     - before 2a15e54
     - place
     - -487.0
     - -105,328.7
     - -7.0
     - 0
     -
     - 11,850.7
     - 51,235
     - placement_timing.rst
   * - r02
     - after 2a15e54
     - place
     - -28.0
     - -64.1
     -
     - 0
     -
     - 12,232.3
     - 56,927
     - placement_timing.rst
   * - r03
     - after 2a15e54
     - place
     - -1.5
     - -1.5
     -
     - 0
     -
     - 12,238.8
     - 56,790
     - placement_timing.rst
   * - r04
     - after 2a15e54
     - place
     - +18.9
     - 0
     -
     - 0
     -
     - 12,248.5
     - 57,146
     - placement_timing.rst
   * - r05
     - after 2a15e54
     - global place, stopped
     -
     -
     -
     -
     -
     -
     - 63,975
     - placement_timing.rst
   * - r06
     - after 2a15e54
     - global place, stopped
     -
     -
     -
     -
     -
     -
     - 63,333
     - placement_timing.rst
   * - r07
     - after 2a15e54
     - place
     - +15.4
     - 0
     - -7.0
     - 0
     -
     - 12,740.0
     - 63,333
     - placement_timing.rst
   * - r08
     - 1ca344a
     - place
     - +13.1
     - 0
     - -7.0
     - 0
     -
     - 11,830.9
     - 55,879
     - first_synthesis.rst
   * - b01
     - r01's placement
     - detailed route, stopped
     - -5,044
     - -210,538
     - -14.1
     - 0
     - 11,031
     - 8,347 (cells only)
     - 55,767
     - backend_first_pass.rst
   * - b05
     - 25783dc
     - detailed route, stopped
     - -1.5
     - -4.9
     - +5.0
     - 0
     - 15,216 after pass 0
     - 8,308.6 (cells only)
     - 59,655
     - backend_second_pass.rst
   * - b06
     - 25783dc
     - GDS, whole sign-off
     - -76.4
     - -1,830.0
     - -3.3
     - 0
     - 760 (518 at sign-off)
     - 8,310.3 (cells only)
     - 59,675
     - backend_second_pass.rst
   * - b07
     - b9c5869
     - detailed route, ECO stopped
     - -49.3
     - -379.1
     - -1.4
     - 0
     - 0
     - 8,452.4 (cells only)
     - 61,496
     - backend_third_pass.rst
   * - b08
     - b9c5869
     - GDS, whole sign-off
     - -256.9 (shift), -60.0 (func)
     - -315.6 (func)
     - -12.5
     - 0
     - 0 (0 at sign-off)
     - 8,408.0 (cells only)
     - 60,857
     - backend_third_pass.rst
   * - b08e
     - b08 (b9c5869), ECO of 368a3f5
     - GDS, whole sign-off
     - -30.5 (func)
     - -119.1 (func)
     - -4.8
     - 0
     - 0 (0 at sign-off)
     - 8,432.9 (cells only)
     - 61,183
     - backend_fourth_pass.rst
   * - b08e, incremental pass
     - 368a3f5, by hand
     - ECO route, stopped at 1,013 markers
     - +23.4 (func, before routing)
     - 
     - -1.7
     - 0
     - 1,013
     - 
     - 
     - backend_fourth_pass.rst
   * - b08c
     - 368a3f5 (make signoff from a clean checkout)
     - GDS, whole sign-off
     - +0.35 (func)
     - 0
     - -2.0
     - 0
     - 0 (0 at sign-off)
     - 8,432.9 (cells only)
     - 61,182
     - backend_fourth_pass.rst
   * - t1 to tS
     - b08c's scan database, scratch copies of the flow of 621cff3
     - clock tree trials, tree stage only
     -
     -
     -
     -
     -
     -
     -
     - backend_fifth_pass.rst
   * - b09
     - b25f442, stage by stage
     - detailed route, cut off at 45 markers
     - +12.2 (route stage, estimate)
     - 0
     - +10.1
     - 0
     - 45 when cut off
     - 8,468.4 (cells only)
     - 60,415
     - backend_fifth_pass.rst
   * - b10
     - 57bf097 (make signoff from a clean checkout)
     - detailed route, ECO stopped
     - +12.2 (route stage, estimate)
     - 0
     - +10.1
     - 0
     - 27 (RECTONLY on M5)
     - 8,468.4 (cells only)
     - 60,415
     - backend_fifth_pass.rst
   * - x10
     - b10's route, no ECO, scratch finish of 57bf097 and 68fd765
     - GDS, sign-off timing and layout groups
     - +10.1 (func, extracted)
     - 0
     - -15.4 (sign-off, shift, FF)
     - 0
     - 27 at sign-off
     - 8,468.4 (cells only)
     - 60,415
     - backend_fifth_pass.rst
   * - b12
     - bc34363 (make signoff from a clean checkout), moved on to 68fd765 before finish
     - GDS, whole sign-off, SIGNOFF FAIL on one routing marker
     - +36.1 (func, capture)
     - 0
     - +7.0 (shift, FF)
     - 0
     - 0 (1 at sign-off)
     - 8,495.4 (cells only)
     - 60,844
     - backend_fifth_pass.rst
   * - b13
     - acdfb38, make signoff on b12's build folder (ECO onward)
     - GDS, whole sign-off, SIGNOFF FAIL on one routing marker
     - +36.1 (func, capture)
     - 0
     - +7.0 (shift, FF)
     - 0
     - 0 (1 at sign-off)
     - 8,495.4 (cells only)
     - 60,844
     - backend_fifth_pass.rst
   * - b14
     - 301ad54 (make signoff from an empty build folder)
     - GDS, whole sign-off; routing, DRC and LVS pass, fails only on the pending row that it no longer needs
     - +36.3 (func, capture)
     - 0
     - +7.7 (shift, SS)
     - 0
     - 0
     - 8,490.8 (cells only)
     - 60,781
     - backend_sixth_pass.rst
   * - b15
     - df56755, side branch not merged (make signoff NUM_THREADS=7 from an empty build folder)
     - GDS, whole sign-off, SIGNOFF OPEN on 8 spacing markers beside the wide trunks; own scripts stopped
     - +47.4 (func, capture)
     - 0
     - +6.0 (shift, FF)
     - 0
     - 0 (8 at sign-off)
     - 8,497.0 (cells only)
     - 60,873
     - backend_sixth_pass.rst
   * - b16
     - 93f9161, Release 1.0 (make signoff from an empty build folder)
     - GDS, whole sign-off, SIGNOFF PASS; --release and --record runs on its build folder
     - +36.3 (func, capture)
     - 0
     - +7.7 (shift, SS)
     - 0
     - 0
     - 8,490.8 (cells only)
     - 60,781
     - backend_sixth_pass.rst
   * - e1
     - 45fe796 and cd0a7ce, the ECO's splice on b16's database
     - splice only; the router stopped on DRT-1231, then kept 10 markers through iteration 64
     - 
     - 
     - 
     - 
     - 10 (router)
     - 
     - 
     - eco_queue_level.rst
   * - e2
     - 7b42717, level gates at the counters, marker nets routed again
     - splice only; 29 markers after each of three routes
     - 
     - 
     - 
     - 
     - 29 (router)
     - 
     - 
     - eco_queue_level.rst
   * - e3
     - 7b42717 with global and detailed routing on M2 to M5
     - splice only; the router stopped at once (DRT-0155, old guides on M6)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_queue_level.rst
   * - e4
     - 7b42717 with a free site beside each new cell
     - splice only; stopped in its second route
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_queue_level.rst
   * - e5
     - 26be7a9 (splice as released), then make eco1-all and make signoff-eco1 on b16's build
     - ECO GDS, the ECO's whole sign-off; fails only on its record check, which had no rows yet; own scripts pass
     - +36.2 (func, capture)
     - 0
     - +8.2 (shift, SS and FF)
     - 0
     - 0
     - 8,496.2 (cells only)
     - 60,833
     - eco_queue_level.rst
   * - b17
     - 8a9b541, Release 1.1 (make signoff from an empty build folder, started at 6e64b6c, checkout moved to 8a9b541 before the ECO sign-off)
     - GDS of 1.0 and of the ECO, both sign-offs SIGNOFF PASS; --release run on its build folder
     - +36.2 (func, capture; 1.0: +36.3)
     - 0
     - +8.2 (shift, SS and FF; 1.0: +7.7)
     - 0
     - 0
     - 8,496.2 (cells only)
     - 60,833
     - eco_queue_level.rst
   * - b19
     - b996685, Release 1.1's last commit with the lock copy (make signoff from an empty build folder, no move)
     - GDS of 1.0 and of the QUEUE_LEVEL ECO, both sign-offs SIGNOFF PASS; its build folder was lost with its machine before it was recorded, and b21 repeats it
     - +36.2
     - 0
     - +8.2
     - 0
     - 0
     - 8,496.2 (cells only)
     - 60,833
     - release_1_1.rst
   * - b21
     - b996685, as b19 (make signoff from an empty build folder, no move), Release 1.1's release run at one commit
     - GDS of 1.0 and of the QUEUE_LEVEL ECO, SIGNOFF PASS uba (29 passed) and uba_eco1 (31 passed), own scripts passed on both layouts
     - +36.2 (func, capture)
     - 0
     - +8.2 (shift, SS and FF)
     - 0
     - 0
     - 8,496.2 (cells only)
     - 60,833
     - release_1_1.rst, b21_signoff_excerpt.txt
   * - s1
     - e65f815 (spare ECO on a copy of b17's build folder)
     - spares legalized at their group sites, tie nets routed, finish, views; SIGNOFF PASS uba_eco2 (30 passed); its build folder was lost with its machine; b20 did not reach the ECO, and b22 repeats it with the same figures
     - +36.2 (func, capture)
     - 0
     - +8.2 (shift, FF)
     - 0
     - 0
     - 8,601.0 (cells only)
     - 61,628
     - eco_spare_cells.rst
   * - s2
     - c2abd8d (spare ECO on a copy of b17's build folder)
     - spares on sites chosen by query; tie-net route stopped on DRT-1231 in its second attempt
     -
     -
     -
     -
     -
     -
     -
     - eco_spare_cells.rst
   * - s3
     - c2abd8d with a tie cell beside each spare (trial script, not kept)
     - tie-net route met DRT-1231 in each of three attempts; stopped
     -
     -
     -
     -
     -
     -
     -
     - eco_spare_cells.rst
   * - b20
     - 4491994 (make signoff from an empty build folder, then again in the same folder)
     - first make: 1.0 signed off (SIGNOFF PASS uba), the QUEUE_LEVEL ECO's router stopped by the out-of-memory killer; second make: SIGNOFF PASS uba and uba_eco1, the spare ECO stopped by a race of two make processes on build/eco1/synth.hash.new
     - +36.2 (func, capture)
     - 0
     - +8.2 (shift, SS and FF)
     - 0
     - 0
     - 8,496.2 (cells only)
     - 60,833
     - README, Status
   * - b22
     - f85335f, Release 1.2 (make signoff from an empty build folder, no move, alone on the machine)
     - GDS of 1.0, of the QUEUE_LEVEL ECO and of the spare ECO; SIGNOFF PASS uba (29 passed), uba_eco1 (31 passed) and uba_eco2 (31 passed); own scripts passed on all three layouts; --release and --record runs of uba_eco2 on its build folder passed
     - +36.2 (func, capture)
     - 0
     - +8.2 (shift, SS and FF)
     - 0
     - 0
     - 8,601.0 (cells only)
     - 61,628
     - eco_spare_cells.rst, b22_signoff_excerpt.txt
   * - t1
     - 53a6f94 with the first eco/event_status/eco.tcl, not committed (EVENT_STATUS on a copy of b22's build folder)
     - 24 spares connected, 55 nets routed, finish; slack failed at func and capture SS, frozen failed on the flop's clock sink (no except yet)
     - -27.7 (func, capture)
     - -27.7
     - +8.2 (shift, SS and FF)
     - 0
     - 0
     - 8,601.0 (cells only)
     - 61,628
     - eco_event_status.rst
   * - t2
     - as t1 with the flag at the level input of read data bit 0
     - 24 spares, 55 nets, finish; every layout and timing check passed; spare-check on unused spares failed on t1's layout
     - +8.2 (func, capture)
     - 0
     - +8.2 (shift, SS)
     - 0
     -
     - 8,601.0 (cells only)
     - 61,628
     - eco_event_status.rst
   * - t3
     - ec678bb (spares picked with coverage kept)
     - 26 spares, 58 nets, finish; SIGNOFF FAIL uba_eco3 on slack and record only (29 passed); own scripts passed
     - -19.2 (func, capture, grant_tready)
     - -19.2
     - +8.1 (shift)
     - 0
     - 0
     - 8,601.0 (cells only)
     - 61,628
     - eco_event_status.rst
   * - t4
     - f95f111 (buffered taps, reset from its tree)
     - 26 spares, 58 nets, finish, views; uba_eco3 passed all but record (30 passed), then --record; own scripts passed
     - +32.8 (func, capture)
     - 0
     - +8.2 (shift, SS and FF)
     - 0
     - 0
     - 8,601.0 (cells only)
     - 61,628
     - eco_event_status.rst
   * - b24
     - 3d21ac0, SRAMs' cell delays at 0.85 and 1.15 in the sign-off SDC (make signoff from an empty build folder, no move)
     - all four levels to GDS and views; SIGNOFF PASS uba (29), uba_eco1 (31), uba_eco2 (31), uba_eco3 (31); own scripts passed on all four layouts
     - +32.8 (uba_eco3, func and capture)
     - 0
     - +8.2 (uba_eco3, shift FF)
     - 0
     - 0
     - 8,601.0 (cells only)
     - 61,628
     - report_entry.rst
   * - b25
     - f7a575d (make signoff in a clean clone with an empty build folder, beside trials f1 and q4 to q6)
     - all four levels to GDS and views; SIGNOFF PASS uba (28), uba_eco1 (30), uba_eco2 (30), uba_eco3 (30), the lock check not applicable since the clone had no lock beside it; own scripts passed on all four layouts
     - +32.8 (uba_eco3, func and capture)
     - 0
     - +8.2 (uba_eco3)
     - 0
     - 0
     - 8,601.0 (cells only)
     -
     - b25_signoff_excerpt.txt
   * - q1
     - 10861c7, report-entry fix (sizing trial: the whole block placed again on 1.0's floorplan, 4 threads)
     - place
     - -793.3
     - -1,214,218.0
     - -7.8
     - 101
     -
     - 14,431.3
     - 75,119
     - report_entry.rst
   * - q2
     - 8f49760, report-entry fix with registered arrivals (same trial)
     - place
     - -293.6
     - -541,089.2
     - -7.3
     - 0
     -
     - 13,989.6
     - 71,064
     - report_entry.rst
   * - q3
     - 4efc1c4, report-entry fix read from its buffer alone (same trial, 8 threads)
     - place
     - -145.0
     - -7,944.0
     - -7.1
     - 0
     -
     - 13,945.1
     - 70,782
     - report_entry.rst
   * - q4
     - 26e731d, report-entry fix with the drop count summed a cycle later (same trial, 4 threads)
     - place
     - -11.3
     - -28.4
     - -7.1
     - 0
     -
     - 14,052.4
     - 71,949
     - report_entry.rst
   * - f1
     - 26e731d with make eco4-flow (8 threads)
     - route stage's repair on global routes, stopped before detailed routing
     - -375.2
     - -81,155.0
     - +10.0
     - 0
     -
     - 10,955.0 (cells only)
     - 76,745
     - report_entry.rst
   * - q5
     - e4c8cfd, one-hot pointers and a head register (placement trial, 4 threads)
     - place
     - -82.6
     - -848.2
     - -6.9
     - 0
     -
     - 13,940.0
     - 67,778
     - report_entry.rst
   * - q6
     - 12ab4ec, occupancy register (trial through test-mode hold, 4 threads)
     - test-hold; global route timed in a separate session: -440.6
     - -165.3 (cts)
     - -1,435.0 (cts)
     - +4.1 (cts)
     - 0
     -
     - 10,399.6 (cells only, cts)
     - 69,266
     - report_entry.rst
   * - q6d
     - 12ab4ec, q6's power grid placed again at density 0.78 (by hand, 4 threads)
     - place; global route timed in a separate session: -286.3
     - -84.5
     - -450.5
     - -7.1
     - 0
     -
     - 13,920.9
     - 67,333
     - report_entry.rst
   * - q7
     - 44e1696, occupancy from the reports offered (trial through test-mode hold, 4 threads)
     - test-hold; global routes timed in a separate session: -588.5 at placement, -891.0 after the tree
     - +0.2 (cts)
     - 0 (cts)
     - +4.1 (cts)
     - 0
     -
     - 10,436.8 (cells only, cts)
     - 69,657
     - report_entry.rst
   * - q8
     - 5c25e5f, buffer in three banks (trial through test-mode hold, 4 threads)
     - test-hold; global routes timed in a separate session: -37.1 at placement, -60.9 after the tree
     - +0.2 (cts)
     - 0 (cts)
     - +4.9 (cts)
     - 0
     -
     - 9,840.9 (cells only, cts)
     - 63,313
     - report_entry.rst
   * - f2
     - ca81a68 with make eco4-flow (8 threads), in b25's clone; 0e4f3f8 with the hold stage and make eco4-all
     - sign-off of uba_eco4 (SIGNOFF PASS)
     - +28.5
     - 0
     - +4.5
     - 0
     - 0
     - 10,290.5 (cells only)
     - 67,229
     - report_entry.rst
   * - b26
     - 09d9646, make signoff from an empty build folder, clean clone with the lock
     - SIGNOFF PASS uba, uba_eco1, uba_eco2, uba_eco3; SIGNOFF FAIL uba_eco4 on slack, electrical and record
     - -47.6 (uba_eco4, func and capture SS)
     - -73.9
     - +7.9
     - 0
     - 0
     - 11,094.8 (cells only)
     - 72,283
     - report_entry.rst
   * - b27
     - efe731f to 0e624a6, make from an empty build folder: Release 1.0 and Release 1.4 with the late round, new build machine
     - SIGNOFF PASS uba; SIGNOFF FAIL uba_eco4 on slack and electrical (record rows not written)
     - -1.2 (uba_eco4, grant_tready, func and capture SS); between registers met
     - -1.2
     - -1.0
     - 0
     - 0
     - 11,098.2 (cells only)
     - 72,328
     - report_entry.rst
   * - b28
     - dceda01, b27's build folder with the second late round on b27's first-round layout; Release 1.0 not built again
     - SIGNOFF PASS uba_eco4 (record rows written)
     - +11.4 (uba_eco4, func and capture SS); grant_tready +81.0
     - 0
     - +7.9
     - 0
     - 0
     - 11,100.4 (cells only)
     - 72,342
     - report_entry.rst

Hand-off views around the timing models
=======================================

On Release 1.0 the port-only SDCs read negative slack around the timing
models, although the block meets every budget at sign-off (setup +36.3 ps at
SS, hold +7.7 ps). views-check printed the figures and passed:

::

   info  lib SS sdc func worst setup slack: -153.9 ps, estimate where an SRAM port is on the path
   info  lib SS sdc func worst hold slack: -144.6 ps, estimate where an SRAM port is on the path
   info  lib SS sdc shift worst setup slack: -5250.2 ps, estimate where an SRAM port is on the path

We wrote the views again from b16's database in build/uba with the changed
flow/views.tcl and read them back with make views-check.

Causes
------

There was one model, written in func, for every mode. Read with the shift SDC
it times scan_en against the scan enables of the sys_clk registers, which run
on tck in shift. The bound from tck to sys_clk then applies:

::

   4000.0 4000.0 v input external delay
      9.9 4009.9 v scan_en (in)
    964.5  964.5   max_delay
  -2204.9 -1240.4   library setup time
          -5250.2   slack (VIOLATED)

The func figures come from the budgets. The flat SDC counts each budget from a
reference register near the mean clock arrival, and the port-only SDC dropped
the -reference_pin and so counted it from the clock edge at the port. The
model's arcs carry the block's insertion. At grant_tready the clock-to-output
arc is 603.6 ps (574.9 ps in the model, with the SDC's 5%) against a required
time of 455.5 ps. The hold miss at rx_data[59] is the hold arc of 131.6 ps,
which contains the register's insertion, against an input that arrives 2.8 ps
after the edge.

Two more faults turned up on the way:

- write_timing_model takes no derate into the arcs. The SS model written with
  the derates removed was the same file. So the models' setup and hold arcs
  carry no OCV, and the comment in flow/views.tcl that the arcs carry the
  derated SRAM delays was wrong.
- The flat SDC was written before the SPEF was read, so its reference
  registers were chosen on unloaded delays. Read at FF with the SPEF, the
  shift flat SDC gave -2.6 ps hold at rx_data. With the SPEF read first, as in
  the sign-off, the same check reads +7.8 ps, and shift hold at SS reads the
  sign-off's +7.7 ps.

Fix
---

- A model is written for each mode and corner (uba_MODE_CORNER.lib), each in
  an OpenROAD run of its own corner.
- In the same run the port-only SDC of that mode and corner is written
  from the flat SDC. Its port delays have -source_latency_included, and each
  clock has the reference register's late and early arrival as negative early
  and late source latency.
- The flat SDCs are written after the SPEF is read.
- views-check reads each model with its own SDC, fails below 0 ps of setup or
  hold slack at SS and FF, and fails unless the FF model's clock-to-output at
  the SS model's worst pin is faster than at SS.

A plain set_clock_latency on the clocks was tried first. OpenSTA then times the
clock as ideal and replaces the model's insertion by its clock tree paths, and
the rx_data setup read 750.0 ps against 534.1 ps on the netlist.

Results
-------

.. list-table:: Worst slack around the models (ps)
   :header-rows: 1

   * - mode and corner
     - Release 1.0, setup
     - Release 1.0, hold
     - now, setup
     - now, hold
   * - func SS
     - -153.9
     - -144.6
     - 52.3
     - 64.1
   * - func FF
     - 69.9
     - -134.5
     - 216.1
     - 19.2
   * - shift SS
     - -5250.2
     - -137.5
     - 421.7
     - 14.7
   * - shift FF
     - -4713.5
     - -109.6
     - 496.8
     - 5.4
   * - capture SS
     - -153.9
     - -144.6
     - 52.3
     - 60.9
   * - capture FF
     - 69.9
     - -134.5
     - 216.1
     - 18.4

The lowest figure is shift hold at FF, at apb_rdata[23]. The netlist reads
22.4 ps there for the APB outputs. The model reads outputs worse and inputs better than the
netlist, as the integration notes show per port kind.

::

   ok    lib func SS setup slack      52.3 ps, u_uba/grant_tready to grant_tready
   ok    lib func SS hold slack       64.1 ps, apb_write to u_uba/apb_write
   ok    lib shift SS hold slack      14.7 ps, scan_in[3] to u_uba/scan_in[3]
   ok    lib func FF faster than SS   clock to output at scan_out[7]: 519.3 ps at FF, 969.5 ps at SS
   ok    lib shift FF hold slack      5.4 ps, u_uba/apb_rdata[23] to apb_rdata[23]
   views-check: PASS

With uba_func_SS.sdc stripped of its clock latencies, views-check fails with
the figures of Release 1.0 (own_checks.rst).

Failed or not checked
---------------------

- Only the SS port-only SDCs are read on the netlist. Those of TT and FF
  differ only in their clock latencies.
- The flat SDCs name the reference registers chosen at SS. The sign-off reads
  the SDC at each corner and may choose others at TT and FF.
- The views were written by running flow/views.tcl directly, one view at a
  time, and not through make views, whose rules would rebuild the layout in
  this build folder. The new rules were only checked with make -n.
- The model's setup and hold arcs carry no OCV, so input checks around a model
  read up to 54 ps (setup) and 12.6 ps (hold) better than on the netlist. The
  top must keep that margin, as the integration notes say.
- The comparison with the netlist was run in OpenSTA with the flow's SPEF, not
  with the sign-off's own extraction.
- Views in build/eco1 were not written.

Derates in the models
=====================

The models above read the block's inputs better than the netlist, by up to
54 ps for setup and 12.6 ps for hold on Release 1.0, and the integration notes
asked the top to keep that margin by hand. We wrote the views of Release 1.1's
final layout from the release run b17 (build/eco1) again with the scripts of
commit bc71b71, and read them back with make views-check, which now compares
every model with the netlist and its SPEF (commit 73dd510).

Causes
------

write_timing_model moves the SDC's derates aside while it writes and puts them
back afterwards, so its setup and hold arcs carry no OCV and the SRAMs' further
10% is lost. Around the model OpenSTA derates only the clock-to-output arcs,
which are cell delays.

The first raised models still read func SS input setup 11.4 ps better than the
netlist at grant_tdata[63]. Two more differences came out of that path:

- The reference arrivals in the port-only SDCs were taken without the port
  drivers, so they were 8.0 ps (early) and 10.6 ps (late) short for sys_clk at
  SS. The budget counts from the reference register on the netlist, driver
  included, while around the model the wrapper's BUFx4 delays only the capture
  clock.
- The model's arcs count from ports without drivers, so the slower edges of
  the BUFx2 and BUFx4 are missing inside the block. With the raise counted from
  the ports themselves, the drivers came into the arcs and the wrapper added
  them once more (2.5 ps). Counted from the ports' first loads with the clock
  driver at its early delay, the model pin's single capacitance (2.67 fF,
  against 2.08 fF on the netlist's early path) left 1.2 ps.

Fix
---

- For each input pin and clock of the model, flow/views.tcl finds the worst
  setup and hold paths on the netlist, takes each path's arc as the model was
  written (no derate, no drivers) and as the sign-off times the block (the
  flat SDC's derates and drivers), and adds the difference to every constraint
  of that pin and clock. The arcs count from the first load of the data port
  and of the clock port, the clock driver taken at its late delay.
- Four arcs in func have no timed path on the netlist, because the SDC leaves
  them untimed (scan_en against sys_clk for hold, for one). They take the
  largest raise of their pin.
- The clock-to-output arcs are left as written. One table serves the late and
  the early check, and the port-only SDC's 5% already derates them both ways.
  No SRAM starts a path to an output, and the view stops if one does.
- The reference arrivals are taken after the derates and drivers are set.
- The model as written is kept in build/eco1/views_underated.
- views-check times the netlist with its SPEF and the mode's SDC at each
  corner, in func with the scan pins free as the model is written, and fails
  where a model's worst slack of a port kind beats the netlist's by more than
  1 ps. The scan ports are left out in func and capture.

::

   views: func model and port SDC at SS, reference early and late arrivals (ps):
   views:   sys_clk    214.7   252.1
   views: setup arcs raised by up to 134.6 ps, at scan_en
   views: hold arcs raised by up to 56.4 ps, at scan_en
   views: 4 arcs untimed on the netlist, raised by the largest of their pin or of the model

Results
-------

The views as flow/views.tcl wrote them before bc71b71 fail on 18 lines, every
input kind in every mode and corner (Own checks against bad inputs). The new
views pass.

.. list-table:: Worst slack per port kind on b17's Release 1.1 layout: netlist, model before, model after (ps)
   :header-rows: 1

   * - mode
     - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - func
     - SS
     - 45.2, 84.7, 44.6
     - 54.1, 64.1, 48.6
     - 92.9, 52.6, 60.6
     - 123.3, 111.4, 101.2
   * - func
     - TT
     - 177.7, 206.0, 177.3
     - 29.4, 37.9, 18.9
     - 189.2, 158.3, 163.5
     - 78.9, 68.3, 61.9
   * - func
     - FF
     - 252.3, 274.6, 252.1
     - 11.2, 19.1, 6.5
     - 243.3, 215.7, 219.5
     - 53.8, 44.2, 39.4
   * - shift
     - SS
     - 400.3, 422.1, 383.4
     - 8.2, 15.3, 8.7
     - 5214.9, 5172.6, 5180.1
     - 103.7, 84.5, 74.5
   * - shift
     - TT
     - 452.0, 467.2, 440.0
     - 11.6, 16.6, 11.9
     - 5356.2, 5324.0, 5329.5
     - 52.0, 35.1, 29.6
   * - shift
     - FF
     - 484.1, 497.1, 474.8
     - 8.2, 17.8, 8.4
     - 5438.0, 5409.5, 5413.2
     - 22.0, 5.1, 0.4
   * - capture
     - SS
     - 45.2, 84.7, 44.6
     - 50.6, 61.0, 45.0
     - 92.9, 52.6, 60.6
     - 126.6, 114.7, 104.5
   * - capture
     - TT
     - 177.7, 206.0, 177.3
     - 27.4, 36.1, 16.8
     - 189.2, 158.3, 163.5
     - 80.9, 70.2, 63.8
   * - capture
     - FF
     - 252.3, 274.6, 252.1
     - 11.2, 18.5, 5.7
     - 243.3, 215.7, 219.5
     - 54.7, 45.1, 40.4

After the fix the models read worse than the netlist by up to 16.9 ps for
input setup, 10.6 ps for input hold, 34.8 ps for output setup and 29.2 ps for
output hold. Shift input hold reads 0.2 to 0.5 ps better around the model
(scan_in[3] at SS and TT, rx_data[6] at FF), within the check's 1 ps. The output figures moved by
about the drivers' share of the reference arrivals. Shift FF output hold is
0.4 ps around the model, against 22.0 ps on the netlist.

::

   ok    lib func SS input setup      netlist 45.2 ps at grant_tdata[63], model 44.6 ps at grant_tdata[63]
   ok    lib shift SS input hold      netlist 8.2 ps at scan_in[3], model 8.7 ps at scan_in[3]
   ok    lib shift FF output hold     netlist 22.0 ps at apb_rdata[23], model 0.4 ps at apb_rdata[23]
   views-check: PASS

We wrote and read back the views of b17's Release 1.0 layout (build/uba) with
the same scripts. Every line passes. The models read worse than the netlist
by 0.3 to 17.0 ps for input setup, up to 4.9 ps for input hold, 22.4 to
35.1 ps for output setup and 14.4 to 29.5 ps for output hold, and shift SS
input hold reads 0.4 ps better. make views took 6 min 5 s and views-check
4 min 12 s.

.. list-table:: Worst slack per port kind on b17's Release 1.0 layout: netlist, model after (ps)
   :header-rows: 1

   * - mode
     - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - func
     - SS
     - 50.7, 50.2
     - 54.1, 49.3
     - 92.4, 60.3
     - 123.3, 101.3
   * - func
     - TT
     - 181.3, 180.9
     - 29.5, 27.0
     - 188.9, 163.0
     - 78.9, 62.0
   * - func
     - FF
     - 255.4, 255.1
     - 11.2, 10.1
     - 242.3, 219.9
     - 53.8, 39.4
   * - shift
     - SS
     - 399.9, 382.9
     - 7.7, 8.1
     - 5216.5, 5181.4
     - 104.2, 74.7
   * - shift
     - TT
     - 450.7, 438.7
     - 10.2, 10.5
     - 5358.3, 5329.6
     - 53.4, 28.9
   * - shift
     - FF
     - 483.8, 474.6
     - 7.8, 8.0
     - 5439.0, 5414.0
     - 22.4, 0.7
   * - capture
     - SS
     - 50.7, 50.2
     - 50.6, 45.7
     - 92.4, 60.3
     - 126.6, 104.5
   * - capture
     - TT
     - 181.3, 180.9
     - 27.3, 24.8
     - 188.9, 163.0
     - 81.1, 64.0
   * - capture
     - FF
     - 255.4, 255.1
     - 11.2, 9.2
     - 242.3, 219.9
     - 54.8, 40.4

Run time
--------

With -j 4 and one thread a run, make views took 6 min 3 s on build/eco1,
against 3 min 44 s before. A model's run alone took 2 min 7 s to 2 min 9 s,
about a minute of it in the worst-path search from each input pin. views-check
took 4 min 2 s, against 2 min 5 s. Its nine netlist runs take 30 to 45 s each
and run three at a time. On the three layouts of make signoff that adds about
7 min to the views and 6 min to views-check.

Failed or not checked
---------------------

- The comparison is per port kind, not per port. Within a kind, a port whose
  model reads better than its netlist path but is not the worst of the kind
  is not caught.
- The clock-to-output tables hold the longest path, and the early check uses
  the same table. At grant_tready the netlist's paths at func SS run from
  458.9 ps to 604.1 ps without the port drivers, so its hold check may read better
  around the model than on the netlist. This was not measured per port. The
  output hold figures above stay below the netlist's because the model gets no
  credit for the clock path shared with the reference register.
- Each raise covers the worst path of its pin and clock. A path with a larger
  derate share but less slack is not looked at.
- The netlist is timed in OpenSTA with the committed SDC and the flow's SPEF,
  not by the sign-off with its own extraction.
- The flat func SDC leaves sys_clk and rx_clk unclocked in OpenSTA, since it
  holds the scan pins by case analysis, so the comparison in func reads the
  committed SDC with the scan pins free, as the model is written.
- The views were written with make -f flow/layout.mk on build/eco1 and
  build/uba, one thread a run. make signoff was not run, and no views of the
  spare-cell layout (build/eco2) were written.

Early arcs and the check per port
=================================

The models' clock-to-output tables held each output's longest path, and the
top's min paths read the same table. views-check compared only the worst slack
of each port kind, so a port that was not the worst of its kind could read
better around the model unseen. We first made views-check compare every port
(commit 3bd30af) and ran it on the views that make signoff wrote in b22 from
Release 1.2's layout, copied unchanged to a build folder of our own. It failed
on 40 lines, four or five in every mode and corner
(views_check_per_port_1_2.txt):

::

   MISS  lib func SS input setup      apb_rst_n netlist 9935.2 ps, model 10134.7 ps, 199.5 ps better
   MISS  lib func SS output hold      grant_tready netlist 242.2 ps, model 286.6 ps, 44.4 ps better
   MISS  lib shift SS input hold      scan_en netlist 139.6 ps, model 142.0 ps, 2.4 ps better
   MISS  lib shift FF output hold     grant_tready netlist 120.8 ps, model 157.2 ps, 36.4 ps better
   MISS  lib func SS per port         4 of 701 port checks read better around the model

Causes
------

- grant_tready's early path is 92.3 ps shorter than its late one at func SS,
  both without derates, and the single table held the late one.
- Every set_max_delay of the SDCs has -ignore_clock_latency, the reset inputs'
  bounds among them. The model's setup arc subtracts the capture clock's
  insertion, and around the model the bound drops only the latency up to the
  clock pin, so the three reset inputs read 128 to 244 ps better. The raise of
  bc71b71 counted these paths with the clock on both sides and added only the
  derates' share (13.8 ps at apb_rst_n in func at SS).
- A model has one capacitance per pin, the late load (2.91 fF at scan_en),
  while the netlist's early path sees the early one (2.13 fF). The top's BUFx2
  was 2.3 ps slower on the hold path around the model than on the netlist.

The first run of the check per port also flagged the ten grant_tdata bits that
connect to nothing, and it counted scan_mode in shift, which case analysis
holds, at 0.0 ps on both sides. OpenSTA gives such a port a slack without any
path (-732.1 ps setup for the grant_tdata bits at func SS, where report_checks
finds no path). The check now leaves them out. For five connected ports on
the netlist, the port's slack property equalled the slack that
find_timing_paths gave.

Fix
---

Commit 208d7fc:

- flow/views.tcl writes an early model beside each late one,
  uba_MODE_CORNER_early.lib, with library name uba_MODE_CORNER_early and the
  same cell. Each clock-to-output table is lowered by the late less the early
  arrival at its output for the same clock edge, both taken as the model was
  written (no derate, no drivers, 4 fF at the output). Each input pin carries
  its net's minimum capacitance.
- A path under a set_max_delay is counted on the block without its capture
  clock, so its raise carries the insertion.
- The clock's first load is taken at its early arrival for setup arcs and at
  its late arrival for hold arcs, as each model now carries its own side's
  pin load.
- views-check checks the nine early files, reads both models into one scene
  of each mode and corner (define_scene -liberty_max and -liberty_min), and
  fails where an early table lies above its late one, or where the timer's
  early and late arcs at the widest output are not as far apart as the files.

With the early arcs, shift FF output hold read -6.8 ps around the model at
apb_rdata[23], against +22.0 ps on the netlist, and views-check failed its
budget at FF. The netlist counts an output's hold from the early arrival at
the reference register (167.97 ps in its report, 168.0 ps in the table of
arrivals), while the port-only SDC launched the output on the early latency,
minus the late arrival (194.9 ps). The port-only SDCs now raise every output's
min delay by the late less the early arrival of its clock (26.9 ps for tck in
shift at FF). Output setup keeps its count from the early arrival. Lowering
the max delays the same way in a trial on the func models made all 175
outputs read better than the netlist, by 4.9 to 5.3 ps at SS and 2.1 to 2.3 ps
at FF, so the late arcs lack that much for a reason not traced.

The read of a corner's libraries is one procedure, in flow/corner_libs.tcl,
for flow/views.tcl, scripts/spare_leakage.tcl, scripts/read_views.tcl and
tests/controller_sdf.tcl. scripts/spare_leakage.tcl gave the same lines on
build/eco2 before and after at SS, TT and FF (795 cells at SS, 1.3390 uW), and
tests/controller_sdf.tcl the same SDF and clock-cone list at FF, byte for
byte.

Results
-------

.. list-table:: Ports that failed on b22's Release 1.2 views, slack on the netlist, around the models before and after (ps)
   :header-rows: 1

   * - port and check
     - mode, corner
     - netlist
     - before
     - after
   * - grant_tready, output hold
     - func, SS
     - 242.2
     - 286.6
     - 238.0
   * - grant_tready, output hold
     - shift, SS
     - 241.4
     - 283.7
     - 237.2
   * - grant_tready, output hold
     - shift, FF
     - 120.8
     - 157.2
     - 118.9
   * - apb_rst_n, input setup
     - func, SS
     - 9935.2
     - 10134.7
     - 9935.3
   * - rx_rst_n, input setup
     - func, SS
     - 1218.6
     - 1452.4
     - 1218.8
   * - sys_rst_n, input setup
     - func, SS
     - 899.6
     - 1107.8
     - 899.8
   * - scan_en, input hold
     - shift, SS
     - 139.6
     - 142.0
     - 139.6
   * - scan_en, input hold
     - shift, FF
     - 41.3
     - 42.5
     - 41.4
   * - apb_rdata[23], output hold
     - shift, FF
     - 22.0
     - 0.4
     - 20.1

We wrote the views of b22's three layouts (build/uba, build/eco1, build/eco2)
again with make -f flow/layout.mk at 208d7fc and ran views-check on each. All
three passed, with no port better around the models by more than 0.4 ps
(rx_data[26], input setup in capture at SS). On Release 1.2 the worst budget
around the models is +45.2 ps for setup (func and capture SS, grant_tdata[63])
and +5.5 ps for hold (capture FF, apb_addr[4]), against +44.6 ps and +0.4 ps
before. The LEF, pin file and flat SDCs came out byte for byte as b22's, and
the port-only SDCs differ from b22's only in the output min delays.

::

   views: early clock-to-output arcs of 183 outputs, up to 92.3 ps below the late ones, at grant_tready
   ok    lib func SS early arcs used  grant_tready from sys_clk rising: timer 474.8 ps early, 567.1 ps late, files 92.3 to 92.3 ps apart
   ok    lib shift FF hold slack      8.2 ps, rx_data[6] to u_uba/rx_data[6]
   ok    lib shift FF per port        0 of 735 port checks read better around the model
   views-check: PASS

Run time
--------

With -j 4 and one thread a run, make -f flow/layout.mk views took 5 min 55 s
on build/eco2, 5 min 43 s on build/uba and 5 min 36 s on build/eco1, and
views-check took 4 min 1 s, 4 min 6 s and 3 min 40 s. The section Derates in
the models gives 6 min 3 s and 4 min 2 s on build/eco1 with the scripts of
bc71b71, so views and views-check together still take about 10 min a layout.

Failed or not checked
---------------------

- The early tables are lowered by one figure per output, clock edge and
  transition, exact at the 4 fF of the SDC. At other loads their slope is the
  late path's driver's. Their transition tables are the late model's.
- views-check reads the models with define_scene only. read_liberty -max and
  -min were tried once, by hand, on a copy of b22's func SS model whose
  grant_tready table was lowered by 100 ps, and the min path at grant_tready
  moved by 95.0 ps.
- Output setup still reads up to 25 ps worse around the models than on the
  netlist at FF and 35 ps at SS, and the 2 to 5 ps that the late arcs lack
  were not traced.
- The views were written with make -f flow/layout.mk, one thread a run and
  four at a time, not through make views, make eco1-views or make
  eco2-views, and make signoff was not run. The machine ran another job with
  eight threads at the same time.
- The comparison with the netlist was run in OpenSTA with the flow's SPEF,
  not with the sign-off's own extraction.

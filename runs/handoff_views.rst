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

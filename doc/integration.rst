Wurtzite-UBA integration notes
==============================

Wurtzite-UBA is placed once per PON port in the OLT MAC, as a hard block named
uba with no parameters. Its ports, registers and behaviour are given in the
Wurtzite-UBA interface note. These notes cover what the top needs to place,
clock, test and time it. They go with Release 1.2, commit f85335f,
whose release run b22 gave the figures quoted here unless another release is
named. The views are those that ``make signoff`` writes to build/eco2/views
from that run's spare ECO database.

Release 1.1 is Release 1.0 (commit 93f9161) with the QUEUE_LEVEL register at
0x244, added by an ECO on 1.0's routed database. Release 1.2 is Release 1.1
(commit 8a9b541) with 714 spare cells and 81 tie cells, added by a second ECO
on 1.1's routed database (section Spare cells). Neither ECO moved the outline,
pins, pin order, clock tree or any cell of the release before it, so the LEF
and the pin file equal 1.0's (on b22, byte for byte). The netlist, GDS, SPEF,
timing models and SDCs are written again from each ECO's layout and replace
the release before. A top that takes 1.2 must take every view of it together.

Outline and pins
----------------

The block is a rectangle of 203.904 x 108.000 um. The outline was frozen with
the RTL and is recorded in the specification, section Floorplan.

About 280 signal pins sit on the south edge on M5, in the order of the PHY
adapter and MAC pins they face, west to east: rx_data and rx_phase, rx_clk,
grant_*, sys_clk, report_*, payload_*. APB, scan, pclk, tck and the three
resets sit on the west edge on M4, with tck at the south end. The pin file
(uba_pins.tsv) gives each pin's direction, layer and box from the final
layout, one line a box.

Supplies
--------

VDD and VSS are M7 straps at a fixed pitch, with signal tracks between them, so
that the MAC can drop its grid from M8. Signal routing stays on M1 to M7. The
IR-drop limit of 2% per rail is the block's own share, fed at the M7 pins. The
MAC's grid above M7 adds its own drop, so the two shares must be agreed at the
top.

Power
-----

Sign-off takes the power of the final netlist with its parasitics on the
bench's workload run (back-to-back bursts at the full line rate) at SS. On
the release run b22 it is 72.0 mW, of which 58.5 mW is the SRAMs' share, an
estimate from their typical-only Liberty with 3 mW a macro added. The static IR
drop at that power, fed at the M7 pins, is 1.25% (7.9 mV) of the supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - note
   * - sys_clk
     - 1036.8 MHz
     - must always run while the block is in use
   * - rx_clk
     - 777.6 MHz
     - same reference as sys_clk, any phase, may stop if rx_rst_n is pulsed after the stop (interface note, section Time base)
   * - pclk
     - 100 MHz
     - asynchronous to the others
   * - tck
     - 100 MHz
     - scan only, may be held still in functional use

Each fast clock enters a clock controller next to the centre of its registers,
over a buffered trunk on M6 and M7 from its pin. The controller holds the
functional gate and the mux to tck. The trees below it are built by our own
script and their clock cells are SLVT, so the netlist needs the SLVT cell
libraries beside the RVT ones (BUFx12f, BUFx16f, BUFx24, ICGx5 and the
controllers' own cells in their _SL variants).

Resets
------

The three resets are asynchronous, active low, and synchronized inside the
block. At power-up, hold apb_rst_n low together with sys_rst_n and rx_rst_n for
at least 5 pclk cycles, so that the APB side sees both domains in reset before
its own release. Each reset may later be applied alone. Every reset pin has a
max-delay bound of one period of its own domain and no hold check.

Modes and test sequence
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - sys and rx domains
     - APB domain
   * - func
     - 0
     - 0
     - sys_clk and rx_clk
     - pclk
   * - shift
     - 1
     - 1
     - tck
     - tck
   * - capture
     - 1
     - 0
     - two sys_clk and two rx_clk pulses per trigger
     - tck

scan_mode is static. It is set high before tck starts and stays high through
the whole test. Both fast clocks must keep running during test, since the
controllers synchronize the trigger into them.

A pattern is loaded with scan_en high, one bit a tck cycle on each of the
eight chains (scan_in[i] to scan_out[i]). Each chain inverts once per flop,
because the scan flop has only an inverted output. The capture is triggered by
scan_en falling and staying low across two falling edges of tck. The
controllers then pass exactly two pulses of each fast clock, and the APB domain
captures on tck. scan_en goes high again after the pulses to unload.

.. list-table:: Scan chain lengths (flops)
   :header-rows: 1

   * - chain
     - domain
     - Releases 1.0 to 1.2
     - Release 1.3
   * - 0, 1, 2
     - rx
     - 885 each
     - 885 each
   * - 3
     - pclk, then sys after a lockup latch
     - 785
     - 785
   * - 4, 5, 6
     - sys
     - 786 each
     - 786 each
   * - 7
     - sys
     - 786
     - 787

From Release 1.3 chain 7 holds EVENT_STATUS's flop, a spare DFFHQNx2 behind a
spare AO22 that selects the scan input on scan_en, between phase_table[168]_reg
and phase_table[178]_reg. It inverts like the scan flops.

Constraints
-----------

Every port budget counts from the mean clock arrival at the registers of its
clock, and each SDC carries its own budgets. Ports are driven by BUFx4
(clocks) and BUFx2 (data) in the block's SDC, and every output carries 4 fF.
Uncertainty for setup is 3% of each fast period and 300 ps for pclk and tck,
and 10 ps for hold. Timing uses 5% on-chip variation each way, and the SRAMs'
cell delays take a further 10% because their Liberty is typical-only. OpenSTA
puts a cell's own derate in place of the global one, so the SDC gives the
SRAMs 0.85 and 1.15.

The exceptions of each mode and their reasons:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - exception
     - modes
     - reason
   * - max delay of one sys_clk period between rx_clk and sys_clk, no hold check
     - func, capture
     - Gray pointers, FIFO words, the reset handshake and rx_down. Pointer bits must arrive within one sys_clk period of each other, and the words they qualify are older.
   * - max delay of one period of the faster clock between pclk and each fast clock, no hold check
     - func
     - APB requests with held address and data, and their acknowledges, read data and reset states. Held values are stable for the whole handshake.
   * - max delay of one period of the faster clock between tck and each fast clock, no hold check
     - func, shift, capture
     - scan_en retimed on tck and synchronized into each controller's fast clock, and in capture the APB handshakes with the pclk domain on tck.
   * - max delay of 5 ns from scan_in and 10 ns to scan_out, no hold check
     - func, capture
     - The scan ports are idle while scan_en is low.
   * - max delay of one period of its domain from each reset pin, no hold check
     - every mode
     - Each reset pin enters only its reset synchronizer.
   * - case analysis on scan_mode, scan_en and the controllers' select pins
     - every mode
     - Selects the mode. The select pins follow from the ports.

There is no multicycle path and no false path for setup.

Hand-off views
--------------

``make views`` writes the views of Release 1.0's final layout into
build/uba/views, ``make eco1-views`` those of Release 1.1 into
build/eco1/views, and ``make eco2-views`` those of Release 1.2 into
build/eco2/views, with the same names:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - uba.gds
     - layout, with the SRAMs as empty cells
   * - uba.lef
     - abstract, with pins on M4 and M5, and obstructions
   * - uba.v
     - netlist, without fill and tap cells
   * - uba.spef
     - parasitics of the final layout
   * - uba_func_flat.sdc, uba_shift_flat.sdc, uba_capture_flat.sdc
     - each mode's constraints of the block itself, for the netlist and SPEF
   * - uba_MODE_CORNER.lib, nine files (uba_func_SS.lib and so on)
     - late timing model of one mode at one corner, for max paths
   * - uba_MODE_CORNER_early.lib, nine files (uba_func_SS_early.lib and so on)
     - early timing model of the same mode and corner, for min paths
   * - uba_MODE_CORNER.sdc, nine files (uba_func_SS.sdc and so on)
     - the mode's constraints at the ports, for the two models of the same mode and corner
   * - uba_pins.tsv
     - pins

Every SDC stands alone and sources no other file. The flat SDCs are those the
sign-off read. They are written after the SPEF is read, as in the sign-off,
because the reference register of each port budget is chosen while the SDC is
read.

Timing models
~~~~~~~~~~~~~

Each mode has models of its own, because the registers change clocks between
modes. In shift the controllers and the APB clock mux give tck to every
register, and in capture the APB domain runs on tck. A func model read with the
shift SDC times paths that do not exist in shift. On Release 1.0 it timed
scan_en against the scan enables of the sys_clk registers, under the 964.5 ps
bound from tck to sys_clk:

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - input delay of scan_en against tck, and the port
     - 4000.0 + 9.9 = 4009.9
   * - bound from tck to sys_clk, less the model's setup arc at scan_en
     - 964.5 - 2204.9 = -1240.4
   * - slack
     - -5250.2

Each mode and corner has two models of the cell uba. The late model
(uba_MODE_CORNER.lib) serves the max paths and the early model
(uba_MODE_CORNER_early.lib) the min paths. They differ only in their
clock-to-output tables and their input pin capacitances, so the top must read
both:

.. list-table:: Models the top reads
   :header-rows: 1

   * - mode
     - corner
     - max paths: input setup, output late arrival
     - min paths: input hold, output early arrival
   * - func
     - SS
     - uba_func_SS.lib
     - uba_func_SS_early.lib
   * - func
     - TT
     - uba_func_TT.lib
     - uba_func_TT_early.lib
   * - func
     - FF
     - uba_func_FF.lib
     - uba_func_FF_early.lib
   * - shift
     - SS
     - uba_shift_SS.lib
     - uba_shift_SS_early.lib
   * - shift
     - TT
     - uba_shift_TT.lib
     - uba_shift_TT_early.lib
   * - shift
     - FF
     - uba_shift_FF.lib
     - uba_shift_FF_early.lib
   * - capture
     - SS
     - uba_capture_SS.lib
     - uba_capture_SS_early.lib
   * - capture
     - TT
     - uba_capture_TT.lib
     - uba_capture_TT_early.lib
   * - capture
     - FF
     - uba_capture_FF.lib
     - uba_capture_FF_early.lib

In OpenSTA the two go into the scene of their mode and corner, each list with
the kit's libraries of that corner, for example ``define_scene func_SS -mode
func -liberty_max {... uba_func_SS} -liberty_min {... uba_func_SS_early}``.
views-check reads them this way. In a session with a single scene,
``read_liberty -max`` and ``read_liberty -min`` do the same. A top that reads
the late model alone gives the min paths the longest clock-to-output, which on
Release 1.2 read the hold check at grant_tready up to 44.4 ps better than on
the block (func, SS).

Each model is written by OpenSTA (write_timing_model) from the final netlist
and SPEF, with the mode's SDC, in an OpenROAD run that loads only its own
corner's libraries. The models are written without port drivers, so that the
top's own drivers count once. In func they leave scan_mode and scan_en free, as
the layout flow does, because OpenSTA passes no edge through a clock gate whose
enable is held high by case analysis.

The arcs run from the clock port, so they contain the block's clock insertion.
Each clock pin also carries min and max clock tree paths. Every arc that starts
or ends at an SRAM rests on the typical-only SRAM models and is an estimate.

The fast models carry fast delays. In func, the clock-to-output arc at
scan_out[7] at its largest load is 969.5 ps at SS, 678.8 ps at TT and 519.3 ps
at FF, and views-check compares that arc between SS and FF in every mode.

Derates in the models
~~~~~~~~~~~~~~~~~~~~~

write_timing_model sets the SDC's derates aside while it writes, and it counts
from ports without drivers. Around the model OpenSTA applies the port-only SDC's
5% to the clock-to-output arcs, but not to the setup and hold arcs, so these
are raised after writing:

- For each input pin and clock, the worst setup and hold paths are found on the
  netlist with its SPEF.
- Each path's arc is taken twice, once as the model was written (no derate, no
  drivers) and once as the sign-off times the block (5% each way, the SRAMs'
  further 10%, BUFx2 and BUFx4 at the ports).
- The difference is added to every setup or hold constraint of that pin and
  clock, and never taken off.

The arc of a path counts from the first load of its data port and of its clock
port, so the drivers themselves stay out of it, and the top adds its own once.
The clock's first load is taken at its early arrival for setup and at its late
arrival for hold, since the top drives the early model's pin capacitance on
min paths and the late model's on max paths. The model's arc is at least the
underated arc of the worst path, so the raised arc is never less than the
block's arc on that path. A few arcs have no timed path on the netlist,
because the SDC leaves them untimed (scan_en against sys_clk for hold in
func). They take the largest raise of their pin.

Every set_max_delay of the SDCs has -ignore_clock_latency. Around the model it
drops the latency up to the clock pin, but not the insertion that the setup arc
subtracts inside the model. A path under such a bound is therefore counted on
the block without its capture clock, and its raise carries the insertion. On
Release 1.2 the setup arcs of the three reset inputs read 128 to 244 ps better
than the netlist before this was done.

Written from b22's layout, the largest raises at SS are 350.5 ps for setup at
scan_en in func, under its 5 ns bound, and 249.2 to 259.6 ps at rx_rst_n in
shift and capture. For hold they are 36.2 ps at the APB address inputs in
shift and capture and 56.4 ps at scan_en in func, whose path to the sys_clk
registers runs through about 2.4 ns of buffers.

The late model's clock-to-output arcs keep the delay that write_timing_model
gives them, the longest path from the clock port to each output. The early
model lowers each of these tables by the difference between the late and the
early arrival at its output, both taken as the model was written (no derate, no
drivers, 4 fF at the output). Its arcs are thus the shortest paths. Both take
their OCV from the port-only SDC, whose 5% applies to the late arcs late and to
the early arcs early, as it does to every cell and net on the netlist. On b22's
layout the two lie up to 92.6 ps apart at SS (grant_tready in shift). No SRAM
starts a path to an output, so the SRAMs' further 10% has nothing to add
there. The view stops if a later netlist puts an SRAM on such a path.

The early model's input pins carry the early load of their net, the pins'
minimum capacitance with the wire, where the late model carries the maximum
(2.13 fF against 2.91 fF at scan_en). With the late load on min paths, the
top's BUFx2 at scan_en was 2.3 ps slower than on the netlist, and shift input
hold read 2.4 ps better around the model.

Each model's Liberty comment says which of the two it is and which arcs carry
the derates. The model as write_timing_model wrote it is kept beside the
views, in the build folder's views_underated.

Port-only SDCs
~~~~~~~~~~~~~~

In the flat SDC each budget names a reference register near the mean clock
arrival (-reference_pin). A model has no internal pins, so the port-only SDC
counts the budgets from the ideal clock edge and moves the model's clock pin
ahead of that edge by the reference register's arrival:

- Every set_input_delay and set_output_delay has -source_latency_included, so
  no source latency is added on the port side.
- Every clock that reaches a register has a negative source latency. The early
  latency is minus the late arrival at the reference register, and the late
  latency is minus the early arrival. Each input check then sees the reference
  edge that the flat SDC gives it.
- Every output's min delay is raised by the late less the early arrival of its
  clock (26.9 ps for tck in shift at FF). The netlist counts a budget from the
  reference arrival on its own path's side, late for setup and early for hold,
  but an output's hold check launches on the early latency. The raise moves it
  back to the early arrival.

The arrivals are taken at each mode's and corner's own reference register, in
the OpenROAD run that writes the model, with the block's derates and port
drivers as the sign-off reads them. Everything else is the flat SDC, without the
case analysis on the controllers' select pins, which follows from the ports,
and without the SRAM derates, since no SRAM is left around the model.

Output setup keeps the late latency and so counts from the early arrival,
which reads every output worse than the netlist by the difference of the two
arrivals. In a trial on b22's func models with every output's max delay
lowered by that difference, all 175 outputs read better than the netlist, by
4.9 to 5.3 ps at SS and 2.1 to 2.3 ps at FF. The late clock-to-output arcs
lack that much for a reason we have not traced, so the difference stays.

The table gives Release 1.2's arrivals (b22). They differ from Release
1.1's by 0.1 ps at most, except tck in shift at TT, whose reference register
changed (191.5 and 221.0 ps on 1.1). The SDCs first handed off with Releases
1.0 and 1.1 took them without the port drivers, 7.5 to 10.7 ps earlier in func
at SS.

.. list-table:: Reference arrivals on Release 1.2, early and late (ps)
   :header-rows: 1

   * - mode
     - clock
     - SS
     - TT
     - FF
   * - func
     - sys_clk
     - 214.7, 252.1
     - 172.4, 201.3
     - 149.8, 175.7
   * - func
     - rx_clk
     - 228.5, 266.2
     - 181.9, 212.5
     - 158.4, 184.6
   * - func
     - pclk
     - 209.2, 242.3
     - 160.0, 184.6
     - 132.5, 152.6
   * - func
     - tck
     - 95.3, 110.0
     - 78.9, 90.9
     - 70.6, 81.2
   * - shift
     - sys_clk
     - 56.5, 65.8
     - 45.7, 52.8
     - 40.1, 46.2
   * - shift
     - rx_clk
     - 73.3, 85.1
     - 58.6, 67.7
     - 51.3, 59.0
   * - shift
     - tck
     - 235.2, 275.0
     - 190.5, 222.0
     - 168.0, 194.9
   * - capture
     - sys_clk
     - 214.7, 252.1
     - 172.4, 201.3
     - 149.8, 175.7
   * - capture
     - rx_clk
     - 228.5, 266.2
     - 181.9, 212.5
     - 158.4, 184.6
   * - capture
     - tck
     - 212.2, 244.9
     - 162.6, 186.8
     - 135.3, 155.0

For example, grant_tdata must arrive at most 480 ps after the reference
register's clock. For the setup check at SS, the early latency of -252.1 ps puts
the model's sys_clk pin 252.1 ps ahead of the edge that the 480 ps count from.
The model's setup arc counts from that pin, as the netlist counts the budget
from the late arrival at the reference register.

We tried set_clock_latency on the clock first. OpenSTA then takes the clock as
ideal at the model and replaces the model's insertion by its clock tree paths,
the min path for setup and the max path for hold. For rx_clk at SS these are
68.7 and 264.6 ps, far apart because the controller's own flops sit near the
pin, and the rx_data setup read 216 ps better than on the netlist. A virtual
reference clock with the same latency should serve as well, but every exception
names the real clocks and would have to be repeated for it.

Models against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

views-check reads the two models of each mode and corner around an instance
with their port-only SDC, the late one for max paths and the early one for min
paths. It fails unless the worst setup and hold slack are 0 or more at SS and
at FF, and it only prints them at TT. It also fails if an early
clock-to-output table lies above its late one, or if the timer's early and
late arcs at the output where the two models lie furthest apart are not as far
apart as in the files.

It also times the netlist with the SPEF and the mode's SDC at each corner, in
func with scan_mode and scan_en free as the models are written, and compares
every port's slack around the model with the netlist's: setup and hold at each
input, and the late and the early arrival at each output. In func and capture
the scan ports are left out, since the netlist holds scan_en there and the
model's scan arcs stay. Ports that connect to nothing (ten grant_tdata bits)
and ports held by case analysis are left out too. The check fails wherever a
port reads more than 1 ps better around the model, with a line for each such
port.

.. list-table:: Worst slack per port kind on b22's Release 1.2 layout, netlist and model (ps)
   :header-rows: 1

   * - mode
     - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - func
     - SS
     - 45.2, 45.2
     - 54.1, 48.1
     - 92.8, 60.5
     - 123.3, 119.1
   * - func
     - TT
     - 177.7, 177.7
     - 29.4, 18.7
     - 189.1, 163.4
     - 78.9, 76.3
   * - func
     - FF
     - 252.3, 252.3
     - 11.2, 6.3
     - 243.2, 219.5
     - 53.8, 51.8
   * - shift
     - SS
     - 400.3, 383.9
     - 8.2, 8.3
     - 5214.9, 5180.0
     - 103.7, 99.5
   * - shift
     - TT
     - 451.0, 439.3
     - 10.6, 10.6
     - 5357.1, 5328.5
     - 53.0, 50.4
   * - shift
     - FF
     - 484.1, 475.1
     - 8.2, 8.2
     - 5438.0, 5413.1
     - 22.0, 20.1
   * - capture
     - SS
     - 45.2, 45.2
     - 50.6, 44.5
     - 92.8, 60.5
     - 126.6, 122.5
   * - capture
     - TT
     - 177.7, 177.7
     - 27.4, 16.6
     - 189.1, 163.4
     - 80.9, 78.3
   * - capture
     - FF
     - 252.3, 252.3
     - 11.2, 5.5
     - 243.2, 219.5
     - 54.7, 52.8

Port by port, the models read input setup up to 16.4 ps worse (scan_en in
shift at SS) and input hold up to 15.2 ps worse (apb_addr[7]). Output setup
reads worse by up to 24.9 ps at FF and 34.8 ps at SS, about the difference of
the two reference arrivals, and output hold by up to 2.0 ps at FF and 4.3 ps
at SS. No input reads more than 0.4 ps better (rx_data[26], setup in capture
at SS), and no output reads better.

What the top keeps or changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Read both models of a mode and corner, the late one for max paths and the
  early one for min paths, and read the port-only SDC of the same name with
  them. Keep its source latencies, its output min delays and
  -source_latency_included together. Dropping the latencies puts every output
  and every input hold check short by the reference arrival (-153.9 ps setup
  and -144.6 ps hold on the func model at SS).
- At the top, the block's clock pins are driven by the top's tree. A budget
  seen from the block's clock pin is the budget plus the reference arrival of
  the table above, late for input setup and early for input hold, output
  setup and output hold.
- Replace the port drivers (BUFx4 on clocks, BUFx2 on data) and the 4 fF loads
  by those of the top.
- Keep the 5% derate, since the model's clock-to-output arcs get their OCV
  only from it. The setup and hold arcs already carry the block's derates.

Spare cells
-----------

From Release 1.2 the layout carries 714 spare cells in 58 groups, each group
with its own TIELOx1 tie cells (81 in all), so that a late change of a few
dozen gates can be made in metal alone. The specification, section Spare
cells, gives their derivation. Every spare is RVT:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - inverter
     - INVx3
     - 126
   * - NAND2
     - NAND2x2
     - 92
   * - NOR2
     - NOR2x2
     - 150
   * - AOI
     - AOI22x1
     - 69
   * - OAI
     - OAI22x1
     - 58
   * - XOR
     - XOR2x2
     - 58
   * - 2:1 mux
     - AO22x2
     - 58
   * - buffer
     - BUFx4f
     - 58
   * - D flop
     - DFFHQNx2
     - 45

A spare is named spare_GROUP_KIND_N (for example spare_r20_nor2_3), and its
group's tie cells spare_GROUP_tieN, driving the nets spare_GROUP_zeroN. The
group's letter gives its type: r for the 11 groups among the APB registers,
c for the 12 among the queue counters and pointers and the grant tracker, and
b for the 35 base groups elsewhere. Every placed standard cell lies within
20 um of a spare of each gate kind and within 30 um of a spare flop.

- Every spare input is tied to 0 by a tie cell of its own group, the flops'
  clock and data pins included. Outputs are open.
- A spare flop's clock pin stays tied, so the clock trees, their skew and
  their insertion are as signed off. A change that uses a spare flop connects
  its clock pin to the nearest leaf net of its domain and measures skew again.
- Spare flops are not on the scan chains. A register made from one joins a
  chain through a spare AO22 on its D pin, as EVENT_STATUS's does from
  Release 1.3.
- The fill was placed after the spares and is final.

A metal-only change cuts the chosen spares' inputs free of their tie nets,
connects them and their outputs with new wires, and leaves every cell and
filler in place. The spares are marked do-not-touch in the database, so that
repair does not resize or remove them, and their outputs are left unloaded
until they are used. The netlist, SPEF and timing models carry the spares as
unconnected cells, which add only their leakage and the small load of the tie
nets.

Release 1.3 makes EVENT_STATUS (0x248) from 26 of the spares, in metal alone,
and leaves 688. The specification, section Spare cells, lists the spare that
each gate takes. Every placed cell is still within 20 um of a free spare of
each gate kind and within 30 um of a free spare flop (spare-check on the
trial t4).

.. list-table:: Spares used by Release 1.3 and left
   :header-rows: 1

   * - kind
     - used
     - left
   * - inverter
     - 6
     - 120
   * - NAND2
     - 5
     - 87
   * - NOR2
     - 12
     - 138
   * - AOI
     - 1
     - 68
   * - OAI
     - 0
     - 58
   * - XOR
     - 0
     - 58
   * - 2:1 mux
     - 1
     - 57
   * - buffer
     - 0
     - 58
   * - D flop
     - 1
     - 44

The flag's flop is clocked from the sys_clk leaf net sys_clk_leaf_57_net,
which has no functional clock gate above it. sys_clk then has 3,801 sinks,
and its insertion and skew are those of 1.2 to 0.1 ps (280.4 and 44.7 ps in
func at SS on t4).

Memories
--------

The eight SRAMs are fakeregfile_128x64 (two), fakeregfile_64x64 (two) and
fakeram_256x64 (four). Their Liberty is typical-only, so every timing figure
that involves them is an estimate, derated by a further 10%. IR drop takes each
SRAM at 3 mW, also an estimate.

Known limits
------------

- Every figure that involves an SRAM rests on typical-only models and is an
  estimate.
- A state command to one ONU that meets two of its drift updates in
  consecutive cycles is handled, and a bench run covers it, but only after an
  rx_clk stop leaves a grant behind. Back-to-back bursts of one ONU can't
  produce it under the grant spacing rule of the interface note.
- After an epoch entry that leaves several queued grants behind the time
  base, a hit can be reported unsolicited while they drain, one grant a word.
- The payload buffer holds at most eight bursts.


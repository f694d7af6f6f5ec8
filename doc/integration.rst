Wurtzite-UBA integration notes
==============================

Wurtzite-UBA is placed once per PON port in the OLT MAC, as a hard block named
uba with no parameters. Its ports, registers and behaviour are given in the
Wurtzite-UBA interface note. These notes cover what the top needs to place,
clock, test and time it. They go with Release 1.0, commit 93f9161, whose
release run b16 gave the figures quoted here; the views are those that ``make
views`` writes from that run's database.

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
the release run b16 it is 72.0 mW, of which 58.5 mW is the SRAMs' share, an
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
     - same reference as sys_clk, any phase, may stop (interface note, section Resets)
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

Constraints
-----------

Every port budget counts from the mean clock arrival at the registers that the
port reaches, and each SDC carries its own budgets. Ports are driven by BUFx4
(clocks) and BUFx2 (data) in the block's SDC, and every output carries 4 fF.
Uncertainty for setup is 3% of each fast period and 300 ps for pclk and tck,
and 10 ps for hold. Timing uses 5% on-chip variation each way, and the SRAMs'
cell delays take a further 10% because their Liberty is typical-only.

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

``make views`` writes the views from the final layout into build/uba/views:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - uba.gds
     - layout, with the SRAMs as empty cells
   * - uba.lef
     - abstract, with pins on M4 and M5, and obstructions
   * - uba_SS.lib, uba_TT.lib, uba_FF.lib
     - timing models in func, each written in a session of its own corner
   * - uba.v
     - netlist, without fill and tap cells
   * - uba.spef
     - parasitics of the final layout
   * - uba_func.sdc, uba_shift.sdc, uba_capture.sdc
     - each mode's constraints at the ports, for the timing models
   * - uba_func_flat.sdc, uba_shift_flat.sdc, uba_capture_flat.sdc
     - each mode's constraints of the block itself, for the netlist and SPEF
   * - uba_pins.tsv
     - pins

Every SDC stands alone and sources no other file. The port-only SDCs leave out
the case analysis on the controllers' select pins, which follows from the
ports, and the SRAM derates, which the models' arcs already carry. Their port
budgets count from the clock edge at the port, since a model has no internal
pins, while the block's own budgets count from the mean clock arrival at its
registers. Around a model, the port-only SDC is therefore pessimistic by the
block's insertion for outputs and for input hold, and optimistic by as much
for input setup. It serves to read the model, and the top's own constraints
must take the budgets from the flat SDC with the model's clock insertion
added. The flat SDCs are those the sign-off read.

The timing models are written without port drivers, so that the top's own
drivers count once. In func they leave scan_mode and scan_en free, as the
layout flow does, because OpenSTA passes no edge through a clock gate whose
enable is held high by case analysis. Every arc that starts or ends at an SRAM
rests on the typical-only SRAM models and is an estimate.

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
- The port-only SDCs count port budgets from the clock edge at the port (see
  Hand-off views).
- A state command to one ONU that meets two of its drift updates in
  consecutive cycles is handled, and a bench run covers it, but only after an
  rx_clk stop leaves a grant behind. Back-to-back bursts of one ONU can't
  produce it under the grant spacing rule of the interface note.
- After an epoch entry that leaves several queued grants behind the time
  base, a hit can be reported unsolicited while they drain, one grant a word.
- The payload buffer holds at most eight bursts.


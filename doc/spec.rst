Wurtzite-UBA specification
==========================

Wurtzite-UBA is the upstream burst time-stamping and ranging aligner of a
50G-PON OLT MAC. The MAC places one copy on each of its 16 PON ports. Each copy
finds the burst delimiter at any bit offset of the 64-bit SerDes word, carries
every word from rx_clk into sys_clk, time-stamps each burst in 1/64 UI against
its grant, runs a proportional-integral drift loop for each of 256 ONUs, flags
absent and late bursts, and hands word-aligned payload to the FEC decoder.

We implement it flat, as one level named uba, in ASAP7 with eight SRAM macros.
The ports, registers, stream formats and the outcome of every meeting of
requests are given in the Wurtzite-UBA interface note. This document is the
plan behind them: units, pipelines, clocking, floorplan and the sizes and
margins that follow.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - setup / hold uncertainty
     - source
   * - sys_clk
     - 1036.8 MHz
     - 964.5 ps
     - 29 ps / 10 ps
     - MAC PLL, line rate over 48
   * - rx_clk
     - 777.6 MHz
     - 1286 ps
     - 38.6 ps / 10 ps
     - SerDes word clock, same reference, unknown phase
   * - pclk
     - 100 MHz
     - 10 ns
     - 300 ps / 10 ps
     - APB, asynchronous
   * - tck
     - 100 MHz
     - 10 ns
     - 300 ps / 10 ps
     - scan, asynchronous

Setup uncertainty is 3% of each period. rx_clk and sys_clk come from one
reference, so sys_clk runs exactly 4/3 times as fast. We still treat the two
as asynchronous, because their phase is unknown.

The line rate is 64 x 777.6 MHz = 49.77 Gb/s, one word per rx_clk cycle. On
the sys side this is 0.75 word per cycle, so every sys unit that carries
payload has a quarter of its cycles to spare.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - rx_frontend
     - rx_clk
     - input registers, 128-bit window, free-running rx word count
   * - rx_correlator
     - rx_clk
     - 64 compare-and-count trees, tolerance compare, lowest offset
   * - crossing_fifo
     - rx_clk, sys_clk
     - dual-clock FIFO in flops, Gray pointers
   * - timestamp_unit
     - sys_clk
     - time base, rx-count offset, phase table, arrival time, grant subtract
   * - grant_queue
     - sys_clk
     - 64-entry grant FIFO on one 64x64 register file, head and next grant
   * - grant_tracker
     - sys_clk
     - grant match, late, absent and unsolicited bursts, burst framing
   * - drift_tracker
     - sys_clk
     - per-ONU state pipeline on two 128x64 register files, two 16x16 multiplies
   * - report_queue
     - sys_clk
     - 64-entry report FIFO on one 64x64 register file, output register
   * - realigner
     - sys_clk
     - 128-to-64 bit shifter, payload length by grant
   * - payload_buffer
     - sys_clk
     - four word-interleaved 256x64 banks, burst descriptors, AXI output
   * - apb_regs
     - pclk, sys_clk, rx_clk
     - APB slave, configuration and status, crossings
   * - clock_controller (2), test_clock_mux
     - sys_clk, rx_clk, tck, pclk
     - at-speed capture and scan clock selection

Receive
~~~~~~~

rx_data and rx_phase are registered at the pins. Bit 0 of a word is the
earliest on the line and delimiter bit 0 is sent first. The window is the
current word above the previous one, so window bit 0 is the earliest, and
offset k places the delimiter in window bits k+63 to k with its first bit at
bit k of the previous word.

The correlator XORs the programmed delimiter with each of the 64 offsets,
counts mismatches in two stages (four partial counts over 16 bits, then their
sum), compares the sum with the tolerance and picks the lowest matching
offset. The receive side holds no burst state. It writes every word into the
crossing FIFO, tagged with its rx word count, the hit flag, the offset and the
phase code of the earlier word of the window.

Crossing
~~~~~~~~

The FIFO is written on every rx_clk cycle and read on every sys_clk cycle in
which it is not empty, so the read never stalls and the occupancy stays near
the synchronizer latency. Pointers cross in Gray code through two-flop
synchronizers. For a depth N that is not a power of two, the pointers step
through a cyclic Gray sequence of length 2N (for N = 20 the 6-bit codes 12 to
51), so every step, the wrap included, changes exactly one bit. An assertion in
the RTL checks each step.

Each side's reset holds the other. The write side writes nothing until the
read side's release has reached rx_clk, and counts the words it drops. The
read side presents no word while the write side is down, and tells the burst
path so through rx_down.

Time base and offset
~~~~~~~~~~~~~~~~~~~~

The time base lives in sys_clk, because sys_clk always runs and the MAC grants
in sys_clk. It is a 32-bit count of SerDes words with a 2-bit quarter-word
phase, and it advances by three quarter-words every cycle, which is exactly 3
words every 4 cycles. An epoch entry on the grant stream loads it.

Each rx word count n is placed on the time base by the offset O, taken as T
minus n from the first word read after an epoch load or a reset release. The
crossing latency varies by up to one word with the phase of the two clocks, and
the rounding of T adds another, so T minus n takes up to three neighbouring
values in steady traffic. O is therefore held, not tracked, and taken again
only when T minus n moves by more than two words, since a one-word test would
retake at random. A stop of rx_clk that moves T minus n by two words or less is
not seen and leaves later word times early by the words lost, so rx_rst_n must
be pulsed after every stop of rx_clk (interface note, section Time base).
Because grant windows, absent detection and arrival times all use the time
base, an rx reset or a stopped rx_clk leaves queued grants valid.

Grants, bursts and time stamps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grant queue keeps the head grant and the next one in registers, so that a
head whose window has passed can expire and the same word can match the next
grant. The grant tracker applies the burst rules of the interface note in word
order. Only a hit that matches a grant opens a burst. An unsolicited hit is
reported and opens nothing, so a stray hit can never hide the real burst that
follows it.

The timestamp unit looks up the phase correction C of the word that holds the
delimiter's first bit and forms

   A = ((F x 64 + k) x 64 + C)

in 1/64 UI, where F is that word's time and k the offset. It subtracts the
grant's start time times 4096 and saturates the result to 32 bits. A burst one
UI later reads exactly 64 more.

Drift loop
~~~~~~~~~~

Each matched burst sends its error, saturated to 16 bits, to the state
pipeline. The products KP x e and KI x e start as soon as the error is known,
in parallel with the state read. The per-ONU state word holds the 32-bit
integrator, the last error and an update count for the drift loop, and the
late and absent counts of the grant tracker. Each client writes only its own
field group through the SRAM write mask.

.. list-table:: State pipeline
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - arbitration, read address registered into the bank
   * - 1
     - bank read data registered
   * - 2
     - forwarding from stages 3 to 6, saturating 32-bit accumulate
   * - 3
     - proportional sum, threshold, report request
   * - 4
     - write-back with mask
   * - 5, 6
     - written word held until a read can see it

Read to write-back is 4 cycles against the bound of 8, and an assertion in the
RTL checks the bound. A read sees a write only two edges after it, so an update
takes, field group by field group, the newest value from any earlier update of
the same ONU in stages 3 to 6. The accumulate stays in one cycle, so an update
in the very next cycle forwards too.

An equalization delay change is reported when the proportional sum reaches the
threshold. The report carries the amount, and the same update takes that
amount off the integrator. The loop therefore re-arms after each report, and a
steady drift gives one report per threshold step instead of one report and a
wound-up integrator.

After sys_rst_n an init engine clears both banks in 128 cycles, and
grant_tready stays low until it ends.

Payload
~~~~~~~

The realigner shifts each word pair by the burst's offset so that payload
starts on a word boundary, and passes exactly the grant's length. The payload
buffer is a circular buffer of 1,024 words, word i in bank i mod 4. A read
meets a write on one bank at most once in four cycles. The read wins and the
write waits one cycle in a holding register. The held word and the next word
are written together when they fall in different banks, which they do unless
the read takes the second bank too. The holding register therefore always
drains, and alternating payload_tready cannot lock the conflict to every second
cycle.

A word leaves the buffer only once the next word of its burst is in, or the
burst has closed, so the error flag and tlast can always go on the last word.
Burst descriptors (ONU, end address, error) sit in an eight-entry flop queue,
so the buffer holds at most eight bursts. The output has a two-entry skid
buffer behind the port register, and reads are issued from registered state
only, so payload_tready never reaches the bank pins.

Reports and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

Every report source has a one-entry holding register, and the sources enter
the report queue one per cycle. When the queue is empty a report goes straight
to the output register.

APB writes reach the rx and sys domains through a request and acknowledge
handshake with held data. Each register lives in the domain that uses it.
Accesses to a domain in reset, or to a domain whose acknowledge is overdue,
end with apb_slverr, so a stopped rx_clk never hangs the APB bus.

From Release 1.1, QUEUE_LEVEL reads the grant queue's and the report queue's
entry counts, the registers that already decide grant_tready and report
drops. It was added by an ECO on Release 1.0's routed database, in which
the counts reach the APB block's read data flops over fourteen new nets.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - state bank 0, 1
     - fakeregfile_128x64 (1R1W, write mask)
     - 8.36 x 33.6
     - per-ONU state, even and odd ONUs
   * - grant queue
     - fakeregfile_64x64
     - 8.36 x 28.0
     - grants awaiting their bursts
   * - report queue
     - fakeregfile_64x64
     - 8.36 x 28.0
     - reports awaiting report_tready
   * - payload bank 0 to 3
     - fakeram_256x64 (single port)
     - 16.72 x 42.0
     - payload buffer, 1,024 words

Each macro sits behind a wrapper. The kit ships no usable simulation model for
the register files, so the models in views/ are our own, on the LEF's pins.
The macros' Liberty is typical-only, so timing derates them by a further 10%.
Figures that rest on these views are estimates.

Clocking and modes
------------------

Each fast domain has a clock_controller at its root: an ICG on the fast clock,
then a mux to tck.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - rx and sys domains
     - pclk domain
   * - func
     - 0
     - 0
     - fast clock, gate open
     - pclk
   * - shift
     - 1
     - 1
     - tck through the controller
     - tck
   * - capture
     - 1
     - 0
     - two pulses of the fast clock per trigger
     - tck

The mux select is scan_en retimed on the falling edge of tck, ANDed with
scan_mode after the flop. tck may never run in functional use, so the select
flop can hold any value there, and the AND makes scan_mode alone choose the
fast clock. The gate's own test enable is tied low, so it stays closed through
shift.

Capture is triggered by scan_en retimed one more falling edge of tck. Its fall
is synchronized into the fast domain, and a two-bit shift register opens the
gate for exactly two cycles. Shift timing already brings scan_en to every scan
flop within one tck cycle, so by the time the pulses start every flop has left
shift. The gate is closed whenever the select changes, so the mux cannot glitch
on either input. The pclk domain has a plain mux to tck under scan_mode.

We create no generated clock at the controllers. Each mode selects the
controllers' paths by case analysis on their select pins.

The tree of each fast domain is built by our own script after placement, and
the tree builder only balances pclk. Each controller is placed at the mean
position of its domain's registers, which makes both its func and its shift
insertion small, since the tck trunk then ends where the fast clock's trunk
ends. The port net of each fast clock and each tck trunk is a chain of BUFx16f
repeaters, one at least every 100 um, routed at its layer's own width with
double spacing on M4 to M7, as the root and branch nets are. The LEF's width
table has no double width (24, 120, 216 nm and so on for M4 and M5), and
beside metal wider than 25 nm its spacing table asks 72 nm, which the router
broke beside trunks of double width (b13, b15). Below the controller the
registers are split by bisection until a cluster holds at most 16 registers within 25 um, and each cluster gets a
BUFx12f leaf buffer at its centre. Each functional clock gate is copied once
for each cluster of its own registers, as an ICGx5 at the cluster's centre
that drives the registers directly. Copies share the enable and the test
enable. Gated and free registers thus sit at the same depth, and no delay
buffer balances them. Each SRAM clock pin has a leaf buffer of its own. Leaf
buffers and gates are grouped by eight under BUFx24 branch buffers, level by
level, until at most six remain for the root BUFx24 beside the controller.
Every cell from the port to the leaf is SLVT, which took 54 ps off the func
insertion of the same tree without SLVT (trials t2 and tS of the fifth
backend pass).

The budget below is at SS with 5% OCV. The figures measured at the tree
stage of b10 (placement parasitics, clock wires on M5) are those of the latest
register of each domain, from ``make clock-budget``. A wire counts to the part
that drives it.

.. list-table:: Insertion budget at SS, ps
   :header-rows: 1

   * - part
     - budget, func
     - budget, shift
     - sys_clk func
     - rx_clk func
     - sys_clk shift
     - rx_clk shift
   * - port or tck pin, trunk to the controller
     - 90
     - 110
     - 61.6
     - 84.4
     - 105.0
     - 106.3
   * - controller gate and mux
     - 40
     - 25
     - 38.8
     - 38.1
     - 23.2
     - 23.1
   * - root buffer
     - 60
     - 60
     - 58.3
     - 41.6
     - 58.3
     - 41.6
   * - branch levels
     - 95
     - 95
     - 89.6
     - 90.0
     - 89.6
     - 90.0
   * - functional gate or leaf buffer
     - 40
     - 40
     - 36.3
     - 31.5
     - 36.3
     - 31.5
   * - leaf wire
     - 5
     - 5
     - 1.7
     - 0.6
     - 1.7
     - 0.6
   * - total, against 350
     - 330
     - 335
     - 286.3
     - 286.3
     - 314.1
     - 293.1

Skew at the tree stage is 47.6 ps in sys_clk and 35.4 ps in rx_clk, against
80 ps. On the extracted layout of the release run b16 the same parts read:

.. list-table:: Insertion on the final layout of b16, SS, ps
   :header-rows: 1

   * - part
     - sys_clk func
     - rx_clk func
     - sys_clk shift
     - rx_clk shift
   * - port or tck pin, trunk to the controller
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

Every part stays within its budget except the rx_clk tck trunk in shift,
0.1 ps over its 110 ps. Skew is 44.7 ps in sys_clk and 39.4 ps in rx_clk.

Under the 5% OCV only the parts of two clock paths below their common point
cost margin, since the sign-off removes the common part's pessimism. On
b12's worst setup path (rx_clk, window[70] to partial[0][363], SS) the paths
part at the root buffer, 151 ps from the port. The pessimism removal gives
back 21.5 ps, and the non-common parts (140 ps on the launch side, 90 ps on
the capture side) carry about 12 ps of derate. By the same count, a register
pair below one branch buffer would keep about half of that, and a pair below
one leaf buffer almost none. The worst hold path in shift at FF lies inside the rx_clk
controller, and the removal gives back 7.9 ps there.

Resets
------

Each reset alone resets its own domain. The pins are asynchronous and enter
two-flop synchronizers. Functional flops have synchronous resets, because
ASAP7 has no scan flop with an asynchronous reset, so a reset acts two cycles
after its pin falls. What each reset does at the ports is given in the
interface note.

Scan and test
-------------

Every functional flop is a scan flop (SDFH), swapped and stitched by our own
OpenROAD script. There are eight chains, split by domain and ordered by
placement, with a lockup latch (DLLx1) where a chain changes tree. The
controllers' own pulse logic stays off the chains, and no chain ends on a
synchronizer's first stage. Functional clock gates take scan_en on their test
enable. SDFH has only QN, so chains invert. The scan ports are declared in the
RTL with the outputs tied low until stitching.

At-speed capture is closed at full rate. The only timing exceptions are the
crossings and the pclk paths, each with its reason in the constraints.

Latency
-------

Delimiter to time stamp is measured at the ports, from the rx_clk edge that
samples the word holding the delimiter's last bit to report_tvalid with its time
stamp, with report_tready high. The bound is 16 sys_clk cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - ns
   * - partial counts, sum and tolerance, offset select and FIFO write
     - 3 rx
     - 3.86
   * - pointer synchronizer (worst phase) and FIFO read
     - 4 sys
     - 3.86
   * - word time and phase lookup, grant compares, match, D and e
     - 4 sys
     - 3.86
   * - report output register
     - 1 sys
     - 0.96
   * - total
     -
     - 12.54 (13 sys cycles)

The sys side splits its four cycles as follows, counting from the cycle in
which the crossing presents the hit word.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - offset test and retake, F = n + O - 1, phase lookup
   * - 2
     - F against the head, next and third grants
   * - 3
     - match decision, F - S and the late test
   * - 4
     - D and e saturation, report entry
   * - 5
     - report output register

The workload run of the bench measures 13 cycles at the ports.

Floorplan
---------

The die is a rectangle about twice as wide as tall, sized at the first
synthesis for 54% utilization (cells, taps and macros over the core). The
first estimate was about 5,500 um2 of cells and 3,840 um2 of macros, so a core
near 190 x 95 um.

The outline was frozen with the RTL, at the floorplan of the depth-8 netlist:

.. list-table::
   :header-rows: 1

   * - 
     - width (um)
     - height (um)
     - utilization at the floorplan
   * - die
     - 203.904
     - 108.000
     - 
   * - core
     - 199.584
     - 103.680
     - 53.98%

The floorplan check fails on any other die.

Every wide interface, about 280 pins, sits on the south edge in the order of
the PHY adapter and MAC pins it faces, west to east: rx_data and rx_phase,
rx_clk, ``grant_``, sys_clk, ``report_``, ``payload_``. South pins are on M5. APB, scan,
pclk, tck and the resets use the west edge on M4, with tck at its south end so
that the tck trunk to each controller stays short.

The floorplan follows that order. The correlator, the largest logic, fills the
west end above the SerDes pins. The crossing FIFO sits at the boundary between
the domains. Timestamp, grant and drift logic take the middle, above the grant
and report pins. The realigner and payload buffer take the east end above the
payload pins.

The macros sit flush with the north edge in data-flow order, west to east:
grant queue, state banks, report queue, payload banks. Every macro has its pins
on its west edge, so they are placed in pairs, pin edge facing pin edge across
a shared channel of 12 to 16 um. The left macro of a pair is mirrored (MY) and
the right one is not (R0). The channels hold the macros' pin-side registers and
hold buffers under a partial placement blockage.

The clock controllers sit at the mean position of their domains' registers,
fed over buffered trunks from their clock pins and from tck (section Clocking
and modes).

Power grid
~~~~~~~~~~

M1 and M2 carry the rails, M5 and M6 the straps, and M7 straps are the block's
supply pins, at a fixed pitch with signal tracks between them, so the MAC can
drop its grid from M8. The macros' M4 power pins join the M5 straps. Sign-off
feeds the grid at the M7 pins with each SRAM taken at 3 mW. Signal routing
stays on M1 to M7.

Sizes and margins
-----------------

The crossing FIFO depth is the sizing parameter: 16 was planned and any even
depth from 8 to 20 is accepted. Cells are counted in the first synthesized
netlist as the sign-off size check counts them, without buffers and ties, and
the depth is then set within its range to come nearest 50,000 cells.

.. list-table::
   :header-rows: 1

   * - depth
     - cells without buffers and ties
     - all cells
   * - 16
     - 54,800
     - 58,246
   * - 8
     - 52,575
     - 55,879

Each entry costs about 280 cells, so even the smallest depth stays 5% above
50,000. The depth is set to 8, and the planned size is corrected to about
53,000 cells at synthesis. The extra cells come from the clock-gate enables and
hold registers of the report queue and realigner, the skid and descriptor
registers of the payload buffer, and the Booth multipliers of the drift
tracker, which the first estimate left out. The bench runs every reset and
back-pressure case at depth 8 without a lost word.

The core is sized at 54% utilization (cells, taps and macros over the core)
with an aspect ratio near 2. At depth 8 this gave a die of 203.9 x 108.0 um and
a core of 199.6 x 103.7 um, with 7,249 um2 of cells, 83 um2 of taps and
3,839 um2 of macros. The outline is frozen with the RTL, and the figures are
then recorded here.

Repair before detailed routing works on estimates, so we set its margins from
a comparison on b08c's routed block (before its ECO), read once with a fresh
global route and once with its own extraction, func at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - global-route estimate
     - extraction
   * - worst setup slack
     - +18.5 ps
     - -60.7 ps
   * - pins over the slew or capacitance limit
     - 8
     - 437
   * - wire capacitance of the 92 nets of those pins
     - 1.00
     - 1.19 (1.00 to 1.44 net by net)

The route stage therefore estimates M2 to M7 with 20% more capacitance than
the platform gives, and repairs slew and capacitance with 20% margins, setup
with 30 ps and hold with 10 ps. Resistance was not compared and stays as the
platform gives it. The ECO on the routed block repairs what is left on the
extracted parasitics, with margins of 10% on slew and capacitance and 10 ps on
setup and hold.

Spare cells
-----------

From Release 1.2 the layout carries spare gates and flops, so that a late
change of a few dozen gates can be made in metal alone, with every base layer
as signed off. The spares are grouped. Each group holds a set of unconnected
RVT cells and one or two tie cells, placed together on free sites, and every
placed standard cell has a group of each kind within reach.

Where changes land
~~~~~~~~~~~~~~~~~~

Register changes land at the APB register block at the west edge, where the
address decode, the read-data registers and the pclk and sys_clk request logic
sit, and in the sys_clk control logic in the middle of the block: the counters
and pointers of the grant and report queues and the grant tracker. A new
status or count register needs gates at both. The correlator's datapath in the
south is wide and regular, and a change there would rarely be a handful of
gates, so it gets the base groups alone.

We size the spares on two cases.

Case 1 is a change of QUEUE_LEVEL's field sizes, made in metal. It touches the
same 34 gates that the register's own ECO added: 20 at the APB register block
and 14 at the queue counters. Each gate is broken down into the spare kinds:

.. list-table::
   :header-rows: 1

   * - gate
     - count
     - place
     - spares for each
   * - OR2 ahead of a read-data flop
     - 14
     - APB block
     - NOR2, INV
   * - OR5 address match
     - 1
     - APB block
     - 3 NOR2, NAND2, INV
   * - AND5 index decode
     - 1
     - APB block
     - 3 NAND2, NOR2, INV
   * - AND2 address bit 2
     - 1
     - APB block
     - NAND2, INV
   * - NOR2 index decode
     - 1
     - APB block
     - NOR2
   * - NAND2 index decode
     - 1
     - APB block
     - NAND2
   * - INV address bit 6
     - 1
     - APB block
     - INV
   * - NOR2 level gate at a counter flop
     - 14
     - queue counters
     - NOR2

At the APB block this takes 19 NOR2, 18 INV and 6 NAND2, and at the counters
14 NOR2.

Case 2 adds one sticky status bit in the sys_clk domain. Its flop is set by an
event, cleared by a write of 1, and reset by the sys reset, and it is read at a
new index. The next state is three NOR2 on the flop's inverted output (clear,
event, reset). The clear needs a NAND2 and an INV, the read an AOI (one pair of
inputs tied) and an INV ahead of the read-data flop, and the index decode 3
NAND2, a NOR2 and an INV. That is one flop, 4 NOR2, 4 NAND2, 3 INV and one AOI,
all at the APB block. The flop's clock pin is moved to the nearest sys_clk leaf
net.

Kinds
~~~~~

Every group holds one spare of each kind below. The drives are chosen so that a
spare can drive a net across the block: the x2 and x3 sizes, and the x1 size of
the four-input complex gates, which is their largest.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - reason
   * - inverter
     - INVx3
     - polarity, and half of every AND2 and OR2 made from NAND2 or NOR2
   * - NAND2
     - NAND2x2
     - decodes and ANDs
   * - NOR2
     - NOR2x2
     - ORs, gating of counter bits, next-state logic
   * - AOI
     - AOI22x1
     - an AND-OR of two terms, or a 2:1 mux with an inverter
   * - OAI
     - OAI22x1
     - an OR-AND, such as a set and clear on one flop
   * - XOR
     - XOR2x2
     - compares, parity, and an inversion selected by a signal
   * - 2:1 mux
     - AO22x2
     - a select, with the group's inverter on the select (the kit has no mux cell)
   * - buffer
     - BUFx4f
     - a long or heavily loaded new net
   * - D flop
     - DFFHQNx2
     - a new register bit

Groups
~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - where
     - cells in each group
     - groups
   * - register
     - among the APB registers
     - the base set, 4 more INV, 4 more NOR2, 2 more NAND2, 1 more AOI, a flop,
       2 tie cells
     - 11
   * - control
     - among the queue counters and pointers and the grant tracker
     - the base set, 2 more INV, 4 more NOR2, 1 more NAND2, a flop, 2 tie cells
     - 12
   * - base
     - everywhere else
     - one of each gate kind, a flop in 22 of 35, one tie cell
     - 35

A site becomes a register group when 12 or more APB registers lie within
16 um of it, and a control group when 12 or more of the control registers do.
This gives 714 spares and 81 tie cells, 795 cells in all:

.. list-table::
   :header-rows: 1

   * - INV
     - NAND2
     - NOR2
     - AOI
     - OAI
     - XOR
     - mux
     - buffer
     - flop
     - tie
   * - 126
     - 92
     - 150
     - 69
     - 58
     - 58
     - 58
     - 58
     - 45
     - 81

Placement
~~~~~~~~~

Every placed standard cell must lie within 20 um of a spare of each gate kind,
and within 30 um of a spare flop, by Manhattan distance between cell centres
(fill and tap cells are not counted). The group sites are laid out for 16 um,
which leaves 4 um for the spread of a group when its cells are legalized. They
start from a diagonal lattice, 16 um between rows and 32 um along a row with
alternate rows offset by 16 um, whose diamonds cover the plane. Sites on a
macro are dropped, and the cells that the lattice then leaves uncovered, in
the channels between macros and along the macros' south edges, get further
sites in turn, the cell with the fewest possible sites first. A flop goes to
the fewest sites that keep every cell within 25 um of one.

The sites, types and contents are computed from the start layout's own cell
map by eco/spare_cells/groups.py, and make spare-check measures the distances
on the final layout.

Around the APB block's case 1 gates, the groups within 20 um hold 26 INV,
26 NOR2 and 16 NAND2, against the 21, 23 and 10 that cases 1 and 2 need
together. Around the 14 level gates, the groups within 20 um hold 18 NOR2.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

- Every spare input, flop clock and data pins included, is held at 0 by a
  TIELOx1 of its own group, each tie cell serving at most 24 inputs. A metal
  change cuts an input free of the tie net and connects it. Spare outputs are
  left open.
- A spare flop's clock pin is tied, so the clock trees, their skew and their
  insertion stay as signed off. A change that uses a spare flop connects its
  clock pin to the nearest leaf net of its domain and measures skew again.
- Spare flops are plain DFFHQNx2 and are not on the scan chains. A register
  added with one joins the chain of a scan flop beside it through a spare mux
  on its D pin, whose select is that flop's scan enable, as in case 2 below.
- The fill is placed after the spares and is final, so a later metal-only
  change keeps every cell and filler in place.

Case 2 as built
~~~~~~~~~~~~~~~

Release 1.3 adds EVENT_STATUS, which is case 2, in metal alone
(eco/event_status/eco.tcl). Each gate takes the free spare of its kind nearest
the centre of the cells that it connects, unless taking it would leave a placed
cell with no other free spare of that kind within 20 um (30 um for a flop), in
which case the next nearest is taken (eco/event_status/spares.py). The rule of
section Placement therefore still holds for the spares left. A flop output that
the change reads is taken after the strongest buffer that it drives, and the
sys reset from the net of its buffer tree nearest the flop, so that the new
loads do not slow the old paths.

The gates as routed on the trial t4. The reach of a gate is the longest of the
distances from its spare to the nearest other pin of each net at its inputs.

.. list-table::
   :header-rows: 1

   * - part
     - gate
     - spare
     - reach (um)
   * - address decode (pclk)
     - NOR2 of address bits 7 and 5
     - spare_r27_nor2_0
     - 3.1
   * -
     - NOR2 of address bits 4 and 2
     - spare_r27_nor2_1
     - 3.1
   * -
     - NAND2 of the two, bits 7, 5, 4 or 2 set
     - spare_r27_nand2_0
     - 2.8
   * -
     - NOR2 with bit 6 low, the match of 0x248 but bit 3
     - spare_r27_nor2_2
     - 4.3
   * -
     - INV of address bit 3
     - spare_r27_inv_1
     - 4.0
   * -
     - NOR2, bit 3 as the decode reads it
     - spare_r27_nor2_4
     - 4.4
   * - index 18 (sys)
     - NOR2 of sys_index bits 1 and 4, inverted
     - spare_r45_nor2_4
     - 4.3
   * -
     - NAND2 of bits 0 and 2, inverted
     - spare_r45_nand2_2
     - 6.4
   * -
     - NAND2 of bits 3 and 5, inverted
     - spare_r45_nand2_1
     - 3.6
   * -
     - NAND2 of bit 6, inverted, and the ones
     - spare_r46_nand2_0
     - 27.0
   * -
     - NOR2 of the two NAND2 of zeros
     - spare_r45_nor2_2
     - 2.7
   * -
     - INV
     - spare_r45_inv_3
     - 1.9
   * -
     - NOR2, index 18
     - spare_r45_nor2_1
     - 28.2
   * - flag
     - DFFHQNx2
     - spare_b56_flop_0
     - 0.7
   * - clear
     - NOR2 of the write and write data bit 0, inverted
     - spare_r45_nor2_3
     - 12.9
   * -
     - NAND2 with index 18
     - spare_r46_nand2_1
     - 30.9
   * -
     - NOR2 with the access step, inverted
     - spare_r46_nor2_0
     - 12.0
   * - next state
     - INV of the drop event
     - spare_c30_inv_2
     - 5.2
   * -
     - NOR2 of the flag, inverted, and the clear
     - spare_r46_nor2_2
     - 29.5
   * -
     - NOR2 with the drop event
     - spare_r46_nor2_1
     - 96.5
   * -
     - NOR2 with the sys reset
     - spare_r46_nor2_4
     - 8.4
   * - scan
     - INV of the scan enable
     - spare_r45_inv_4
     - 18.4
   * -
     - AO22, the mux on the flop's D pin
     - spare_c47_mux_0
     - 60.9
   * - read
     - INV of the flag, inverted
     - spare_r45_inv_2
     - 27.6
   * -
     - AOI22 of the level bit (both inputs of a pair) and the flag at index 18
     - spare_r20_aoi_0
     - 45.5
   * -
     - INV ahead of QUEUE_LEVEL's OR gate at read data bit 0
     - spare_r20_inv_0
     - 0.7

The drop event starts in the middle of the block, so the gate that joins it
reaches 96.5 um. The nearest free AO22 whose loss leaves every cell within
20 um of another is 60.9 um from the flop. Every path through the change has
more than 100 ps of slack at SS on the trial t4.

Against the estimate of case 2, the change takes 26 spares instead of 13:

.. list-table::
   :header-rows: 1

   * - kind
     - estimate
     - built
   * - flop
     - 1
     - 1
   * - NOR2
     - 4
     - 12
   * - NAND2
     - 4
     - 5
   * - INV
     - 3
     - 6
   * - AOI
     - 1
     - 1
   * - mux
     - 0
     - 1

- The estimate left out the address decode on the pclk side, where 0x248 must
  become a sys hit (6 gates).
- Index 18 is decoded from the index flops' outputs, since no decode of the
  old netlist can be shared (7 gates against 5).
- The drop event's flop has only an inverted output, and so has the new flop
  (2 INV).
- The flop joins its scan chain (a mux and an INV on the select).

The flop's clock pin moves from its tie cell to sys_clk_leaf_57_net, the net of
the leaf buffer sys_clk_leaf_57, whose nearest sink is 0.7 um from the flop.
Every sys_clk leaf buffer hangs from the branch buffers under the domain's
controller, with no functional clock gate above it, so the flop is clocked in
every cycle. In shift the controller gives it tck, as every sys_clk register.

The flop joins chain 7 between phase_table[168]_reg and phase_table[178]_reg,
which grows from 786 to 787 flops. The mux's select is the scan enable net of
phase_table[168]_reg, and its scan input that flop's output.


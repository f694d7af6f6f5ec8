Reports lost at the report queue's entry, and the SRAM derate
==============================================================

Two repairs go into one layout. The report queue lost reports at its entry
while it had room, and sign-off read the SRAMs' cell delays at 10% each way in
all where the documents state 15%. This record covers what was run for both
up to the end of the function. The layout of the fix has not been made.

Reports at the entry
--------------------

Up to Release 1.3, report_queue keeps one holding register for each of its six
sources and takes one report per cycle in a fixed priority. A lower source that
offers a report in two cycles in which higher sources take the entry finds its
register still full, and the second report is discarded and counted as a drop.
In a drain of grants with a hit in every word, absent and unsolicited reports
come at two a word, 1.5 a sys_clk cycle, against one entry a cycle, so
unsolicited reports are lost with the queue empty. The drop event is one bit,
so two drops in a cycle count once.

The bench runs that show it are test=entry (one of the design's twelve runs on
the ECO's copy) and test=entry_full (an extra run of signoff/uba_eco4.toml),
in eco/report_entry/bench.patch, model.patch and cases.patch:

.. list-table::
   :header-rows: 1

   * - part
     - hit words
     - other reports
     - drops expected
     - lost on 1.3's RTL
   * - entry: epoch entry behind 3 grants
     - 35
     - 3 absent, 1 offset
     - 0
     - 2
   * - entry: epoch entry behind 2 grants
     - 34
     - 2 absent, 1 offset
     - 0
     - 1
   * - entry: epoch entry behind 63 grants
     - 95
     - 63 absent, 1 offset
     - 0
     - 36
   * - entry: rx_clk restart, G1 and G2 expire, three clock phases
     - 12 each
     - 2 absent, 1 offset each
     - 0
     - 1, 1, 0
   * - entry: rx_clk restart, G1 expires as G2 matches, three phases
     - 11 each
     - 1 absent, 1 time stamp, 1 offset each
     - 0
     - 0, 0, 0
   * - entry_full: 63 grants, report_tready low until the queue is full
     - 95
     - 63 absent, 1 offset (159 offered)
     - 94
     - 20 lost while the queue held 4 to 61, 79 of 94 drops counted

An epoch entry takes a place in the grant queue, so 63 grants is the longest
drain behind one. The restart in which G1 expires as G2 matches loses nothing
at any of the three phases, since the offset report enters alone a cycle ahead
of the time stamp and the absent report. It stays in the run as a case of two
reports of different sources in one cycle. On 1.3's RTL, with the same bench,
the run fails:

::

    FAIL  bench        17 of 18 items passed, 49 s
          fail run/test=entry: BENCH FAIL entry: 188 mismatches at 17282.875 ns,
          after: mismatch: read of 0x240 returns 0x00000001, expected 0x00000000
    mismatch: era 0: 192 reports of type 5, expected 233

The fix (eco/report_entry/rtl.patch, as it stands at 4efc1c4) keeps time
stamps first, so they never wait, and one holding register for offset and
truncated-burst reports, which come at most once a burst. Absent, drift and
unsolicited reports, up to three a cycle, are registered on arrival and then
written in arrival order into 64 entries of 42 bits, from which the entry takes
them. Every report counts against the queue's 64 from the cycle in which it
arrives, so the buffer can't overflow, and the queue with its output register
keeps exactly 65 reports, as before. REPORT_DROP_COUNT advances by the number
of reports dropped in a cycle (report_drops, three bits), and QUEUE_LEVEL's
report level counts the waiting reports too. The first form, at 10861c7,
wrote arrivals at once and passed the first of a cycle straight to the entry.

With the first form, ``signoff run signoff/uba_eco4.toml --only
lock,design,bench,coverage,mutants,faults`` passed at 10861c7: bench 18 of 18,
coverage 99.5% of lines and 98.7% of branches by the design's own bench, mutants
86.7% and 90.0%, and the planted fault tests/cases/report_entry_fault.patch
(all waiting arrivals of a cycle to one slot) fails the bench. Throughput
(49.77 Gb/s) and time-stamp latency (13 cycles) are unchanged.

Size of the fix
---------------

The buffer must hold the whole backlog. With report_tready high the SRAM
drains as fast as it is written, so a drain of 63 grants leaves about 42
reports waiting, and with report_tready low the SRAM takes one report a cycle
while the rest wait until the queue holds 64. Sixty-four entries cover every
mix without a bound on the sources' timing. Synthesis of the patched RTL
(flow/synth.tcl):

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area (um2)
     - flops
     - clock gates
   * - Release 1.3's RTL
     - 59,894
     - 11,316.9
     - 6,595
     - 58
   * - with the fix
     - 73,629
     - 13,308.5
     - 9,183
     - 119

That is 13,735 cells more, 23% of the block. Such a change can't be built of
the 714 spare cells or spliced cell by cell onto 1.3's routed database as the
earlier ECOs were, since the flat netlist keeps no boundary of the old
report queue's logic and the new cells need about 2,000 um2 near the report
queue.

Placement trial q1
------------------

To see whether the fix fits the frozen outline at all, we ran the flow from
synthesis through placement on the patched RTL (``make place
BUILD_DIR=build/eco4_flow NUM_THREADS=4`` with the ECO copy's files, at
10861c7). This is a sizing trial, not the ECO: it places the whole block
again on Release 1.0's floorplan.

::

    utilization_pct 65.09                        (53.98 for Release 1.0)
    [INFO GPL-1004] Minimum Feasible Density        0.7300 (cell_area / free_area)
    Total          2826400       1252384           44.31%            22 /  5 / 101
    stage        wns_ps       tns_ps    hold_ps  overflow   area_um2
    place        -793.3   -1214218.0       -7.8       101    14431.3

Release 1.0's placement stage ended at +15.4 ps with no overflow and 11,856.4
um2. The worst path ends at a buffer entry (u_report_queue.wait_word[28][28]_reg/D,
-602.0 ps in the stage's path report): the write decode of the 64 entries hung
on the entry's priority logic, which in turn waits for the room check across all
six sources, and the entries' flops spread over the middle of the core, so the
global route's wire length came to 876,002 um. The rx correlator lost 152 ps
from being pushed aside. Global routing needed 47 extra iterations and kept 101
overflows, mostly on M2, M3 and M6.

At 8f49760 the arrivals of the three buffered sources are registered before
they are written, and the bench, coverage, mutants and the planted fault passed
again. Trial q2 placed that form in the same way:

::

    place        -293.6    -541089.2       -7.3         0    13989.6
    u_report_queue.wait_word[33][7]_reg/D (SDFHx1_ASAP7_75t_R)  894.94 1241.31 -346.37 (VIOLATED)
    count_rx[31]_reg/D (SDFHx1_ASAP7_75t_R) 1205.07 1312.64 -107.57 (VIOLATED)

Global routing ended without overflow (14 extra iterations, 740,640 um). The
worst path still ended at a buffer entry. Its write enable waited for the
entry's choice, since the first waiting report of a cycle passed straight to
the entry and was then not written, and the choice waits for the room check of
the same cycle.

At 4efc1c4 the buffered reports reach the entry from the buffer alone, so they
take one cycle more when none waits, and the write decode depends on flops
only. The function checks passed again (bench 18 of 18, coverage, mutants, the
planted fault, 49.77 Gb/s, 13 cycles). Trial q3 (8 threads):

::

    place        -145.0      -7944.0       -7.1         0    13945.1
    report_drops[1]_reg/D (SDFHx1_ASAP7_75t_R)  893.21 1098.64 -205.43 (VIOLATED)
    u_rx_correlator.partial[0][363]_reg/D (SDFHx1_ASAP7_75t_R) 1206.47 1338.57 -132.10 (VIOLATED)

.. image:: q3_place.png

The picture (runs/q3_place.png, q3's placement) shows the buffer's flops as
the band of registers across the middle of the core, below the payload banks.
No buffer entry is among the worst paths now. The worst ends at the drop count,
which sums the refused arrivals of the same cycle after the room check, and
the rx correlator loses 132 ps because it is pushed aside. Global routing ended
without overflow (11 extra iterations, 734,838 um, 70,782 cells).

At 26e731d the reports refused by the room check, the queue's drop and the
holding overflows are registered as they happen, and report_drops is their sum
a cycle later, so REPORT_DROP_COUNT and EVENT_STATUS follow a drop one cycle
later than at 4efc1c4. The function checks passed again (bench 18 of 18,
coverage 99.5%/98.7%, mutants 86.7%/90.0%, the planted fault, 49.77 Gb/s, 13
cycles). Trial q4 (4 threads; 70,489 cells and 12,924.5 um2 from synthesis,
71,949 cells in detailed placement):

::

    place         -11.3        -28.4       -7.1         0    14052.4
    report_tdata[42]_reg/D (SDFHx1_ASAP7_75t_R)  873.79  943.07  -69.27 (VIOLATED)
    u_rx_correlator.partial[1][28]_reg/D (SDFHx1_ASAP7_75t_R) 1207.46 1258.60  -51.14 (VIOLATED)

flow/place.tcl writes the stage line after global routing and the two paths
before it, from the placement's parasitic estimate. The worst now ends at the report output register,
which waits for report_tready at its 0.435 ns input budget, and the rx
correlator still loses some 50 ps. Global routing ended without overflow
(605,192 um). None of the trials q1 to q4 ran the scan, tree or route stages.

Run f1: the whole flow on 26e731d
---------------------------------

``make eco4-flow`` (flow/eco4.mk) runs release 1.0's flow on the patched
sources in build/eco4/flow, from synthesis to the finish, with the floorplan
that flow/floorplan.tcl makes for every release. f1 ran it at 8 threads, with
the make targets not yet committed, beside the run b25. Placement repeated q4
exactly (-11.3 ps, TNS -28.4 ps, 14,052.4 um2). The scan stage made eight
chains of 1,106 to 1,328 flops. The stage lines:

::

    cts        -22.0      -247.1       4.7         -      -   73903    10535.3      7.6
    capture    -22.0      -249.7      10.0         -      -   74607    10586.8      1.4
    grt       -358.7   -160029.9     -11.8         0      -   74607    10586.8      3.5
    grt_scaled    -495.6   -411190.6      -7.9         0      -   74607    10586.8      3.8
    repair    -375.2    -81155.0      10.0         0      -   76745    10955.0     32.2

Release 1.0's route stage read -77.1 ps on its global routes and ended at
+19.0 ps. Global routing of f1 had no overflow (43.08% of the resources, 815,367
um), but the block read -358.7 ps on its routes, and the repair on global
routes ended at -375.2 ps (sys_clk) and -97.4 ps (rx_clk). f1 was stopped
there, before detailed routing.

A session of its own read f1's 5_hold.odb, routed it globally with the
route stage's settings and reported the worst endpoints of each clock. Of the
60 worst sys_clk endpoints, the first 40 or so are enable pins of clock gates
that synthesis made for the 64 buffer entries, and the rest are buffer entry
inputs, the queue SRAM's write data and report_tdata. The worst path:

::

    u_report_queue.arrived[0]_reg/CLK                    299.6
    ... wait_write + position[k], compared with each entry
    _124291_/Y (AO21x2_ASAP7_75t_L)     fanout 8, 47.4 fF  1392.2
    _128187__copy322/ENA (ICGx5_ASAP7_75t_SL)  slew 460.6  1517.0
    required (gate's clock at 228.5 ps, setup 30.3 ps)     1158.2
    slack                                                  -358.7

The write decode, an adder of the write pointer and each report's position
compared with all 64 addresses, drives eight copies of each entry's gate,
which the tree stage spreads over the entry's flops across the core. The read
side is a 64-to-1 mux of 42 bits from the same spread flops into the entry's
choice. The rx correlator's partial sums read -71.1 ps, pushed aside as in
q3 and q4.

At the next commit the pointers are one-hot, so an entry's write enable is a
gate or two on the pointer bits beside it and the arrival flags, and the
oldest report moves into a head register, from which the entry takes it, so
the read mux ends at a flop. Absent, drift and unsolicited reports take one
more cycle when none waits. With this form, ``signoff run
signoff/uba_eco4.toml --only lock,design,bench,coverage,mutants,faults``
passed: bench 18 of 18, coverage 99.4% of lines and 98.5% of branches,
mutants 90.0% and 90.0% by the design's own bench, the planted fault fails the
bench, 49.77 Gb/s and 13 cycles.

Trial q5 placed that form (e4c8cfd, 4 threads). Synthesis gave 66,407 cells and
12,835.3 um2, 4,082 cells fewer than 26e731d. The stage line and the worst
path of the stage report:

::

    place         -82.6       -848.2       -6.9         0    13940.0
    u_report_queue.stored_count[6]_reg/D (SDFHx1_ASAP7_75t_R)  894.93 1052.01 -157.08 (VIOLATED)

A session of its own timed q5's 4_place.odb with the placement's estimate: the
path starts at u_report_queue.held[2]_reg, adds the reports held in the queue,
the buffer, the holding registers and the arrival register (seven terms), takes
the room from the sum, checks each source against it in turn, and then
chooses the entry and the queue's next count. The sum is formed from flops
again in every cycle, and everything in the entry's cycle waits for it.

At the next commit the count of held reports is a register of its own
(occupancy), advanced by the reports accepted and reduced by those that leave
at the output register, are dropped or are lost, with the report_tready
choice made last as for the queue's other counts. The room check then compares
a flop with constants. A simulation assertion in report_queue.sv holds
occupancy equal to the sum it replaces in every cycle. The function checks
passed again (bench 18 of 18, coverage 99.4%/98.5%, mutants 90.0%/90.0%, the
planted fault, 49.77 Gb/s, 13 cycles). The sign-off bench builds with
Verilator 5.046, which runs immediate assertions without --assert: a bench
built from the bench's own command line on a copy whose occupancy forgot the
reports leaving the output register stopped on that assertion in test=
entry_full at 2,562 ns and in test=backpressure at 10,432 ns, while test=entry
and test=workload ran on. With the committed RTL the same four runs ended
without the assertion.

Trial q6 ran that form (12ab4ec, 4 threads) through the tree and the test-mode
hold repair. Synthesis gave 65,827 cells and 12,800.6 um2; 67,373 cells were
placed. The stage lines:

::

    place        -101.9       -516.2       -7.4         0    13925.6
    cts          -165.3      -1435.0        4.1         -      -   69266    10399.6      5.9
    report_level[6]_reg/D (SDFHx1_ASAP7_75t_R) 1153.02 1318.36 -165.34 (VIOLATED)
    u_rx_correlator.partial[0][363]_reg/D (SDFHx1_ASAP7_75t_R) 1462.70 1463.04   -0.33 (VIOLATED)

report_level[6]_reg is the occupancy register, which synthesis names after
the net it drives. Its path ran from occupancy through the room check and the
sources' turns back into occupancy's adder, some thirty gates. Since the
sources are taken in turn while there is room, the occupancy with the
reports accepted in a cycle equals the occupancy with all reports offered,
at most 64. At the next commit the count is formed that way, from the
offered reports alone, and the assertion above still holds it to the sum of
the reports held. The function checks passed again (bench 18 of 18, coverage
99.4%/98.5%, mutants 90.0%/90.0%, the planted fault, 49.77 Gb/s, 13 cycles).

A session of its own routed q6's 5_hold.odb globally with the route stage's
settings and timed it at SS in func. The worst paths:

::

    u_drift_tracker.stage2_track_ahead[6]_reg/D   -440.6
    u_report_queue.wait_word[..]_reg/D            -422.3
    u_drift_tracker.stage2_drift_ahead[..]_reg/D  -381.6
    _118661__copy231/ENA (a buffer entry's gate)  -379.4
    u_rx_correlator.partial[..]_reg/D              -86.4
    count_rx[..]_reg/D                              -48.5

The drift tracker's worst path has four nets of 28 to 36 fF, with slews up to
569 ps, between cells that lie 40 to 77 um apart (one of its nets runs from
x = 10.4 to 87.0 um). The placement's estimate had not shown those delays.
The global placement asks for a density of 0.50, chosen for Release 1.0,
whose placement reports 57% utilization. q6's reports 67% (13,926 um2 against
11,856 um2), above the density asked for, and the synthesized area is 16%
larger than Release 1.3's (12,800.6 against 11,316.9 um2). The buffer's flops
lie among other units' logic, and units such as the drift tracker stretch
across it. This points at the placement of the larger block in the same
outline rather than at one path of the RTL, but no placement with other
settings has been tried; the density, regions that keep the buffer or its
neighbours together, and a narrower buffer are open.

The same session reported the worst paths to a buffer entry's gate and to a
buffer entry (the write side of 12ab4ec, unchanged at 44e1696). Both start at
u_report_queue.arrived[0]_reg, whose flag reaches every entry: its tree of
BUFx2 and INVx1 cells drives 25 to 35 fF a stage with slews up to 336 ps,
and the last gate before the entry's flop drives 22.1 fF with a slew of 507.9
ps (-422.3 ps at wait_word[1][1235]_reg/D; -379.4 ps at a gate's enable, whose
setup is 83.5 ps at that slew). The decode is a few gates deep; the time goes
into the nets of a flag spread over the whole buffer.

Trial q7 ran 44e1696 (4 threads) through the tree. Synthesis gave 66,509
cells and 12,863.7 um2; 67,893 cells were placed. On the stages' own
estimates it meets setup as Release 1.0 did:

::

    place          30.8          0.0       -7.5         0    13969.3
    cts             0.2          0.0        4.1         -      -   69657    10436.8      5.1

A session of its own routed the placed databases globally with the route
stage's settings and timed them at SS in func with ideal clocks (the same
script for each):

.. list-table::
   :header-rows: 1

   * - placement
     - worst setup (ps)
     - endpoints below 0 among the 60 worst
     - worst rx_clk (ps)
     - global route usage at placement
   * - q6 (12ab4ec)
     - -264.9 (a buffer entry)
     - 75
     - -46.7
     - 37.31%
   * - q6 at density 0.78 (12ab4ec)
     - -286.3 (drift tracker)
     - 74
     - -68.4
     - 35.52%
   * - q7 (44e1696)
     - -588.5 (a buffer entry)
     - 65
     - -16.4
     - 38.92%

The density trial placed q6's 3_pdn.odb again with flow/global_place.tcl at a
target density of 0.78 in place of 0.50 (0.69 was the lowest the placer
could use) and ran flow/place.tcl on it, by hand in a scratch folder. It
lowered the routing demand by 5% but not the slack, so the density is not the
cause. At q7, after the RTL changes, the worst paths on global routes are all
in the buffer: its entries, the head register, the write pointer. Between
the placement's estimate and the global routes, Release 1.0 lost about 90 ps
(+15.4 to -77.1 ps, b25); q7 loses over 600 ps on the buffer's nets. The
buffer's 126 arrival data bits and its flags fan out to all 64 entries, and
its 42-bit read gathers from all of them, so its nets span the area it is
spread over.

The same script on q7's 5_hold.odb, with the tree built, read -891.0 ps. Its
worst path runs from u_report_queue.arrived[1]_reg through five buffers of
the flag's tree and two gates to an AOI221x1 that drives 49.8 fF, with a slew
of 1,178.8 ps, into a single pin, the D pin of
u_report_queue.wait_word[1][1034]_reg; the next worst are head-register bits
(-572.1 ps) and entry gates' enables (-483.9 ps), and the rx correlator reads
-72.2 ps. The stages' estimates had q7 at +0.2 ps after the tree, Release 1.0
at +0.1 ps, and 1.0's global routes read -77.1 ps.

In q7's 5_hold.odb that AOI221x1 (_112912_) lies at x = 39.6, y = 82.4 um
and its flop at x = 62.5, y = 83.2 um, 23 um apart, and the buffer that
drives the gate's select and nine like gates sits beside it. A 23 um net
would load its driver with a few fF, not 49.8 fF, so the global router took
that net far around, which points at crowded tracks in the buffer's area
rather than at the distance between cells. The congestion map of that area
is the next thing to read, before any full run.

Trial q8: a buffer in three banks
---------------------------------

In q7's buffer each entry chose its word from the three arrival registers, so
the 126 arrival data bits reached every one of the 64 entries through a 3-way
select at each, 2,688 such gates in all. At 5c25e5f the buffer has 66 entries
in three banks of 22 (entry p in bank p mod 3). A cycle's reports go to
consecutive entries, so each bank takes at most one. Its word is selected once
for the bank and goes straight to the D pins of its 22 entries, and each
entry's write enable is still a gate or two on the one-hot pointer beside it.
Every report counts against the queue's 64, so at most 64 entries are in use.
The congestion map of q7's buffer area was not read. The change follows from
the count of entry data inputs that the arrival registers feed, 8,064 in q7
(126 bits into each of 64 entries) and 2,772 now (each bank's 42 bits into
its 22 entries), behind 378 inputs of the banks' selects.

Synthesis gave 59,282 cells and 12,043.7 um2 (q7: 66,509 and 12,863.7 um2),
with 9,566 flops and 122 clock gates. Trial q8 ran 5c25e5f from synthesis
through test-mode hold (4 threads). The scan stage stopped at first:

::

    Error: scan_stitch.tcl, 313 1 ports without a buffer: scan_en

The place stage's repair had left scan_en driving two buffers of its own tree
and nothing else, and buffer_ports passes a port whose loads are all buffers.
Since 3c1aff5 the ECO's layout runs the scan stage through
eco/report_entry/scan_stitch.tcl, which buffers such a port right after
buffer_ports and then runs the stage as Release 1.0 has it. With it q8 went
on through the tree:

::

    place          12.0          0.0       -7.0         0    13188.9
    cts             0.2          0.0        4.9         -      -   63313     9840.9      3.4

The same global-route session as for q6 and q7 read:

.. list-table::
   :header-rows: 1

   * - database
     - worst setup (ps)
     - where
     - global route usage
   * - q7, placed
     - -588.5
     - a buffer entry
     - 38.92%
   * - q8, placed
     - -37.1
     - rx correlator (sys_clk -29.3, time-stamp unit)
     - 30.61%
   * - q7, after the tree
     - -891.0
     - a buffer entry
     -
   * - q8, after the tree
     - -60.9
     - rx correlator (sys_clk -48.8, time-stamp unit)
     -

No report-queue path is among the six worst of either clock, and global
routing ends without overflow. Release 1.0 read -77.1 ps at the same step, and
its route stage's repair on global routes took it to +19.0 ps, so the full run
f2 followed.

Run f2: the whole flow on the banked buffer
-------------------------------------------

f2 ran ``make eco4-flow`` (8 threads) at ca81a68 in the clone of b25, whose
build folder held Release 1.0 to 1.3 from b25. Its stages up to test-mode hold
equal q8's to the figure. Release 1.0's route stage and its ECO rounds on the
routed database closed it:

::

    grt        -60.9     -7596.6     -45.2         0      -   64608     9935.4      0.8
    grt_scaled    -169.3    -66917.8     -40.5         0      -   64608     9935.4      1.0
    repair     -12.0       -12.0       8.6         0      -   66205    10176.9     10.8
    route      -12.0       -12.0       8.6         0      0   66205    10176.9     44.5
    shift      377.5         0.0      10.0         -      0   66335    10186.4     16.2
    capture     28.6         0.0      10.0         -      0   66347    10187.3     16.9
    func        28.6         0.0      10.0         -      0   66351    10187.6     17.4
    final       28.6         0.0      10.0         -      -   66351    10187.6      3.0

The repair on global routes left one endpoint at -12.0 ps. On the extracted
routes the shift round read -3.8 ps of hold and touched 260 nets, and the
capture round read +28.6 ps of setup and -2.9 ps of hold. The rounds routed
only the nets that they changed and left no router marker.

.. list-table::
   :header-rows: 1

   * - stage
     - Release 1.0 (b25)
     - f2
   * - global routes, setup (ps)
     - -77.1
     - -60.9
   * - after the repair on global routes (ps)
     - +19.0
     - -12.0
   * - final, setup at SS (ps)
     - +36.3
     - +28.6
   * - final, hold (ps)
     - +10.0
     - +10.0
   * - standard cells, final
     - 60,632
     - 66,351
   * - cell area, final (um2)
     - 8,484.3
     - 10,187.6

Hold at FF and sign-off of f2
-----------------------------

After 1.2's spares, finish and views (make eco4-all), the first sign-off run
of uba_eco4 on f2 failed two checks:

::

    FAIL  structure    5 of 7 items passed, 66 s
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup2
    FAIL  slack        52 of 54 items passed, 288 s
            fail hold/func/FF: -0.000315 ns (at least 0), rx_data[26] to u_rx_correlator.window[90]_reg/D; 1 of 20868 endpoints miss, by 0.000315 ns in all

Release 1.4's netlist gives the rx domain two chains, so the pclk and sys
group's first chain, and its lockup latch, is chain 2, and uba_eco4.toml now
names scan_lockup2. The layout check read 58.98% utilization against 54% at
the floorplan, since Release 1.4's own floorplan holds the larger netlist. It
now holds the core to Release 1.0's floorplan, which sized the frozen outline
(53.98%). views-check failed on the same hold path (-0.3 ps around the func
and capture models at FF).

The port budgets' input delays are set from the clock arrival at a reference
register (at_mean_arrival). Sign-off reads the parasitics before the SDC, one
corner a session, and took u_crossing_fifo.entries[0][164]_reg at FF. The
flow's ECO rounds read the SDC before the parasitics, with both corners, and
took u_apb_regs.rx_index[0]_reg, so rx_data[26]'s hold read +12.4 ps there.
eco/report_entry/hold.tcl repeats sign-off's order on the flow's routed
database at FF in func alone, and reproduced -0.30 ps. It added delay cells on
the 12 endpoints within 5 ps and routed their 22 nets again with no marker,
before the spares (make's eco4 hold step). In f2 that step's database came
from this session, run by hand with the committed script on the same inputs
and thread count and put where make expects it, so make ran the spares,
finish and views after it without running the step itself.

On that layout (commit 0e4f3f8), ``signoff run signoff/uba_eco4.toml --record``
gave SIGNOFF PASS uba_eco4 with 29 checks passed, setup +28.5 ps and hold
+4.5 ps (func and capture at FF), and wrote uba_eco4's rows of
runs/signoff.csv (runs/f2_signoff_excerpt.txt). The lock check was not
applicable, since the clone had no lock beside it. The spares came to 646 in
58 groups with 74 tie cells.

The own scripts on build/eco4 (Release 1.4's settings of make signoff) passed
but spare-check:

::

    clock budget: passed (insertion 350.0 ps, skew 80.0 ps)     sys_clk 342.7 ps, skew 71.5 ps
    floorplan check: passed
    scan-shift: 8 of 8 chains intact, 9552 flops, 1396 tck cycles
    slvt-share: 1646 of 67229 standard cells SLVT, 2.45% (limit 28%)
    four-state: PASS
    controller-sim-final: PASS (SS FF)
    views-check: PASS                                           hold +4.5 ps, func FF, rx_data[54]
    groups r 140 spares in 7 groups, c 144 spares in 9 groups, b 362 spares in 42 groups
    nand2      81     20.0    23.41   15.17    200  u_report_queue.wait_word\[19\]\[31\]_reg (SDFHx1_ASAP7_75t_R at 34.97 81.94)
    error 599 cell and kind pairs over the limit
    spare-check: FAIL

eco/spare_cells/groups.py found 7 register and 9 control sites on f2's cell
map, where 1.1's gave 11 and 12, and the groups nearest the buffer's area lie
over 20 um from 599 cell and kind pairs there (NAND2, AOI, mux and buffer).
That miss stands in signoff/pending. More groups over that area, placed for
Release 1.4 alone, were not tried.

Offset and truncated-burst reports
----------------------------------

In f2's RTL the offset and truncated-burst sources kept a one-entry holding
register ahead of the entry, on the premise that each comes at most once a
burst. An epoch entry in every sys_clk cycle takes O again at every word, so an
offset report comes in three cycles of every four, time stamps take the entry
first, and ``overflow = held[2:1] & ~taken[2:1] & accepted[2:1]`` dropped the
next report of either source with the queue nearly empty.

Every report but the time stamps now waits in the buffer, which grows to 65
entries of 55 bits in five banks of 13. An entry keeps the type's low three
bits, bits 59:52 or, for an offset report, 47:44 in the same place, bits 43:32
and the low 32 bits. The holding registers, their overflow and its drop count
are gone.

test=entry gained two epoch trains: an epoch entry in every cycle, with the
value that T has when it is loaded, across three truncated bursts after eleven
that fill the payload buffer, and across eight bursts without payload 2 words
apart, each train at three word positions. The bench tracks T from the epoch
before, so the design is not probed. The design's bench holds twelve runs, so
the trains run inside test=entry rather than as runs of their own.

.. list-table::
   :header-rows: 1

   * - test=entry
     - f2's RTL
     - mended RTL
   * - truncated-burst reports
     - 3 of 9
     - 9 of 9
   * - offset reports
     - 228 of 234
     - 234 of 234
   * - REPORT_DROP_COUNT after the trains
     - 12
     - 0
   * - verdict
     - BENCH FAIL, 6 mismatches
     - BENCH PASS

The function checks on the mended sources (signoff run --only
lock,design,bench,coverage,mutants,faults) passed: bench 18 of 18, coverage
99.5% of lines and 99.1% of branches by the design's own bench, mutants 90.0%
and 90.0% by the design's own bench and every mutant with the extra runs, and
the planted fault (only the first report of a cycle is written) fails the
bench. Synthesis gives 63,130 cells and 10,380 flops, against f2's 59,282 and
9,566, and 61.29% utilization at the floorplan against 58.98%.

SRAM derate
-----------

constraints/uba_clocks.sdc set 0.95 and 1.05 on every cell and then
``-cell_delay`` 0.90 and 1.10 on the three macro types. OpenSTA puts a lib
cell's own derate in place of the global one, so the macros' arcs were read at
10% in all, while the specification (section Memories) and the integration
notes (section Constraints) state 5% and a further 10%, and flow/constraints.tcl
already repaired with 0.85 and 1.15. Since 3d21ac0 the SDC gives the macros 0.85
and 1.15. The flow reads its own figures after the SDC, so no layout changed.

scripts/sram_slack.tcl reports the worst SRAM paths of one mode and corner from
a final layout, at the SDC's derates, at the old 0.90 and 1.10, and with the
macros' timing checks derated as well. It times func as the flow does, with
scan_mode and scan_en free. On b24's build/eco3 (Release 1.3's layout, all
lines in runs/b24_sram_slack.txt):

.. list-table::
   :header-rows: 1

   * - func
     - 0.90/1.10 (ps)
     - 0.85/1.15 (ps)
     - checks too (ps)
   * - SS, from SRAM, setup
     - +357.6
     - +346.7
     - +346.7
   * - SS, from SRAM, hold
     - +163.0
     - +152.1
     - +152.1
   * - SS, to SRAM, setup
     - +36.1
     - +36.1
     - +28.6
   * - SS, to SRAM, hold
     - +86.5
     - +86.5
     - +94.0
   * - FF, from SRAM, setup
     - +521.4
     - +510.5
     - +510.5
   * - FF, from SRAM, hold
     - +172.3
     - +161.4
     - +161.4
   * - FF, to SRAM, setup
     - +256.1
     - +256.1
     - +248.6
   * - FF, to SRAM, hold
     - +10.1
     - +10.1
     - +17.6

The clock-to-output arcs lose 10.9 ps at both corners. The paths into the SRAMs
do not move, since ``-cell_delay`` does not reach the macros' setup and hold
checks. The block's worst setup path at SS ends at a state bank's write mask
(u_drift_tracker.stage4_writes_drift_reg to wmask_in[55]), so with the checks
derated too it would fall from +36.1 to +28.6 ps. The early factor of 0.85
shortens the hold requirement, which reads 7.5 ps better. In shift the SRAM
paths have more than 5 ns of setup and the same hold figures as in func. Capture
was not run.

Sign-off of every level with the new derate
-------------------------------------------

Run b24, ``make signoff`` from an empty build folder at 3d21ac0 with no move,
rebuilt Release 1.0 and the three ECOs and gave SIGNOFF PASS uba (29 passed),
uba_eco1 (31), uba_eco2 (31) and uba_eco3 (31, record included). Every own
script passed on all four final layouts, views-check included, so the
hand-off views of every level are written and read back with the new derate.
The worst setup and hold of every mode and corner equal those that
runs/signoff.csv holds from b16, e5, s1 and t4 (for example uba_eco3: setup
+32.835 ps at func and capture SS, hold +8.179 ps at shift FF), since no worst
path starts at an SRAM. The log's verdicts are in runs/b24_signoff_excerpt.txt.

After b24 ended, a ``make sram-slack`` pointed at b24's build/eco3 began
Release 1.0's synthesis in that folder and overwrote its 1_synth.v before it
was stopped. ``make eco3-synth`` in b24's checkout wrote the same netlist
again (59,894 cells, 11,316.9 um2). The sign-off verdicts above came before
it. b24's folder is not used for a release run.

Run b26: make signoff from an empty build folder
------------------------------------------------

b26 ran ``make signoff`` at 09d9646 in a clean clone with the lock beside it,
from an empty build folder, with no move of its checkout (08:47 to 13:30 UTC,
8 threads a part). It built Release 1.0, the three metal ECOs and Release 1.4,
each with its sign-off and own scripts.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - own scripts
   * - uba (1.0)
     - SIGNOFF PASS, 29 passed
     - all pass
   * - uba_eco1 (1.1)
     - SIGNOFF PASS, 31 passed
     - all pass
   * - uba_eco2 (1.2)
     - SIGNOFF PASS, 31 passed
     - all pass
   * - uba_eco3 (1.3)
     - SIGNOFF PASS, 31 passed
     - all pass
   * - uba_eco4 (1.4)
     - SIGNOFF FAIL: slack, electrical and record (28 passed)
     - views-check fails, the rest pass (spare-check included)

Release 1.4's layout, from its sign-off report:

::

    fail setup/func/SS: -0.04764 ns (at least 0), u_report_queue.read_slot[53]_reg/QN to u_report_queue.head_word[44]_reg/D; 2 of 22775 endpoints miss, by 0.07388 ns in all
    fail slew/func/SS: 7 pins over; worst _068790_/A1 0.361 ns (at most 0.32), _068793_/A2 0.3604 ns (at most 0.32)
    fail cell_area_um2: 11095, recorded as 10290 (within 206)
    MISS  lib func SS setup slack      -35.6 ps, u_uba/grant_tready to grant_tready

- The repair on global routes ended at -62.1 ps (f2: -12.0 ps), with 71,191
  cells and 10,977.1 um2. An OpenSTA session on the routed database with its
  own extraction read -0.59 ps at func SS (grant_tready). The func round read
  +0.67 ps and 167 slew and capacitance misses. Sign-off reads -47.6 ps on
  the read of the oldest entry (read_slot to head_word, a one-hot AND-OR over
  65 entries of 55 bits) and seven slew misses up to 361 ps. The read has to
  be shortened, for example by selecting the next oldest entry a cycle ahead;
  that was not tried.
- The record check fails because runs/signoff.csv holds f2's rows, and the
  layout is a new one (cells, area, wire length). Rows for the mended layout
  can only be written once it passes.
- The hold stage found +7.2 ps at FF and repaired nothing.
- The spare step's first pass left 1,105 cell and kind pairs over the rule,
  two top-up rounds added four groups, the tie nets routed with no marker,
  and spare-check passed: 626 spares in 60 groups (register 8, control 5,
  base 47) and 73 tie cells, worst 19.93 um for a gate kind and 26.76 um for
  a flop.
- Utilization 72.57%, 10,380 registers, 72,283 placed cells, power 77.7 mW
  (58.5 mW in the SRAMs, an estimate), IR drop 1.25%.


Run b27: a late round on sign-off's parasitics
----------------------------------------------

b27 built Release 1.0 and Release 1.4 with make, 8 threads a part, in the
working checkout's build folder on a new build machine, from an empty
folder: ``make finish views`` and ``make eco4-flow`` side by side at efe731f
(17:00 to 20:27 UTC), then ``make eco4-finish`` with the late round
(commits b592049 to 0e624a6), ``make eco4-views eco4-picture``,
``signoff run signoff/uba_eco4.toml --record`` and the own scripts on
build/eco4. The late round, its SDC and its script were committed before the
stage that reads them ran, but the late round's first attempt stopped on the
spare flops' tied clock pins in the timing setup check, and 0e624a6 added
eco/report_entry/late_eco.tcl, which the second attempt ran.

Release 1.0 came out as on b26: SIGNOFF PASS uba (29 passed, record
included), final setup +36.3 ps.

Release 1.4's flow gave the figures of b26 stage by stage: 63,130
synthesized cells, -62.1 ps and 71,191 cells on the route stage's global
routes. The flow's func round read +0.67 ps and 167 slew and capacitance
misses, repaired them on estimates for the nets that it changed, and the
finish read -46.8 ps at func SS on the flow's own extraction (71,437 cells),
at the read of the oldest entry: read_slot[53]'s QN drives 55 OA22 gates
through BUFx2 buffers, with slews of 289 to 293 ps at the route stage. So
b26's -47.6 ps at sign-off is the flow's own routed result, not a gap
between the two extractions. The hold stage repaired nothing (+7.2 ps), and
the spare step gave b26's groups (699 cells, 73 tie nets, 4 top-up groups,
0 markers).

The late round read the spare layout with sign-off's parasitics at
-97.6 ps under its tightened SDC (-47.6 ps against the func SDC), hold
+10.0 ps and 8 slew misses over 300 ps. repair_design added 43 buffers on 44
nets; repair_timing then started at -37.3 ps (grant_tready, 4 endpoints),
resized 9 cells, could not rebuffer read_slot[53]'s or init_busy's nets
(RSZ-0075), and ended at +1.6 ps under the tightened SDC (RSZ-0062). The
nets that it changed are timed on wire-load models until routed (EST-0027).
Routing the 96 changed nets met DRT-1231 on an unchanged scan enable pin
(u_report_queue.wait_word[0][1710]_reg/SE); its net was routed again, and
the second route ended after 64 iterations with 183 markers (shorts,
end-of-line keep-outs and spacing on M2 to M7, on the new buffers' nets and
others), which eco.tcl does not stop on. The finish then read -1.2 ps of
setup at grant_tready and -1.0 ps of hold at a state bank's write data on
the flow's extraction (72,108 cells, 11,088.6 um2). Sign-off's own routing
check and DRC found no marker on the final layout.

Sign-off of that layout (runs/b27_signoff_excerpt.txt): SIGNOFF FAIL
uba_eco4, 28 passed, failed slack and electrical; record not applicable,
since the run wrote runs/signoff.csv, which was then restored to its
committed rows, as the layout does not pass.

- slack: output setup -1.2 ps at func and capture SS (u_sys_reset.released
  to grant_tready, 1 of 183 port endpoints), and hold -1.0 ps at FF in every
  mode (u_drift_tracker.stage4_word[59] to a state bank's wdata_in[59]). The
  read of the oldest entry no longer misses: setup between registers passes
  in every mode.
- electrical: 5 pins over the slew limit at SS in every mode, worst
  _088969_/A at 335.8 ps against 320 (b26: 7 pins, 361 ps).
- Every other check passed: lock, design, bench (18 of 18), coverage (99.76%
  lines, 99.34% branches), mutants (100% and 100% with the extra runs),
  gatesim, size, equiv, rtl, structure, crossings, frozen, placement,
  macros, grid, routing, power (77.7 mW), ir (1.25%), drc, lvs, corners,
  parasitics, clocks, sdc, constrained, exceptions, goals (utilization
  72.58%, 10,380 registers) and faults. Sign-off counts 63,122 synthesized
  cells, 72,328 placed cells and 11,098.2 um2.

Own scripts on build/eco4: layout-check, slvt-share (2.64%), spare-check
(worst 19.93 um for a gate kind, 26.76 um for a flop), clock-budget (sys_clk
325.7 ps insertion and 49.2 ps skew in func), scan-shift (8 of 8 chains,
10,366 flops) and four-state passed. views-check failed at grant_tready:
-39.0 ps around the func and capture SS models. controller-sim-final
passed (200 captures at SS and at FF, 0 bad).

The late round mended the read of the oldest entry. grant_tready's repair
did not survive routing, five slew misses remain, and hold, which the round
read at +10.0 ps before its changes, misses by 1.0 ps at a state bank's
write data after them. Release 1.4 is not released.

Run b28: a second late round
----------------------------

b28 continued b27's build folder on the same build machine at dceda01. b27's
first-round layout was kept (``build/eco4/6_eco.odb`` renamed to
``6_late.odb``; its hash is unchanged), and ``make eco4-finish`` ran the
second late round and the finish, then ``make eco4-layout`` (views and
pictures, nothing else rebuilt), ``signoff run signoff/uba_eco4.toml -j 8
--record`` and the own scripts on build/eco4 with make signoff's settings.
Release 1.0 was not built again: b27's SIGNOFF PASS uba stands for it.

Before the round, three trial sessions on b27's layout with sign-off's
parasitics showed why the first round's repairs did not hold:

- The five slew pins were the far loads of one net (_034908_, BUFx4f,
  41.5 fF of wire): 156 ps at the driver, 336 ps at the end of a 60 um
  branch whose wire took 103 ps. repair_design reported 6 nets repaired and
  changed nothing on it, with sign-off's parasitics and with placement
  estimates alike.
- grant_tready's AND3 sat 60 um from its output buffer. The reset's input
  came through the reset's buffer tree (a BUFx3, an INVx4, a BUFx4f with 19
  loads, a BUFx2 and a BUFx12f), and init_busy's ran from x = 174 um to
  x = 6 um and back. On placement estimates the released path read 36 ps
  better than on sign-off's parasitics.
- Hold at FF: four write data pins of a state bank within 10 ps (-1.0, +1.3,
  +3.0, +5.4 ps); setup on those pins is +281 ps.

The second round (eco/report_entry/late2_eco.tcl) read sign-off's SS
parasitics of 6_late.odb, which a script found equal net by net to those of
b27's final layout (72,371 nets). Its log:

- setup -41.2 ps under late_func.sdc (grant_tready, -1.2 ps against the func
  SDC), hold -1.0 ps, 5 slew misses.
- slew: slew_split_0 (BUFx6f) at 63.1, 71.6 um, halfway from _083411_ at
  93.2, 71.0 um to the five loads about 33.7, 71.1 um.
- grant_tready: the AND3 from 73.9, 38.6 to 96.8, 3.8 um, beside
  output10983; input A from init_busy_reg, tapped at wire9676 (148.4 um, 3
  repeaters); B from grant_level[6]_reg, tapped at load_slew14823
  (133.3 um, 3 repeaters); C from the reset's INVx4 _059516_ (119.0 um, 2
  repeaters).
- hold: 5 hold buffers.
- 24 nets touched, 27 routed, 0 markers; own extraction: -24.8 ps under
  late_func.sdc, +9.7 ps hold.

The finish read +11.4 ps setup and +9.7 ps hold on the flow's extraction
(72,122 cells, 11,090.8 um2).

Sign-off of that layout (runs/b28_signoff_excerpt.txt): SIGNOFF PASS
uba_eco4, 30 passed; record not applicable, since this run wrote
uba_eco4's rows of runs/signoff.csv. A second run without ``--record`` on
the same layout gave SIGNOFF PASS uba_eco4, 31 passed, the record check (17
of 17 items) included.

- slack: setup +11.4 ps at func and capture SS (match_valid to
  report_level[2]), output setup +81.0 ps at grant_tready (from
  grant_level[6]), hold +7.9 ps at FF (func and capture; shift +7.9 ps).
- electrical: no pin over a limit; worst slew 288.2 ps at SS (_106375_/A),
  worst capacitance 16.7 fF.
- Every other check passed as in b27: bench 18 of 18, coverage 99.76% lines
  and 99.34% branches, mutants 100% and 100%, equiv 10,381 of 10,381
  registers, frozen, routing and DRC clean, IR 1.25%, power 77.7 mW, goals
  (utilization 72.59%, 10,380 registers). Sign-off counts 63,122
  synthesized cells, 72,342 placed cells, 11,100.4 um2 and 626,150 um of
  wire.

Own scripts on build/eco4: views-check passed (func and capture SS: netlist
+81.0 ps, model +43.2 ps at grant_tready; the models read up to 38.0 ps
worse, at payload_tdata[12]), spare-check (worst 19.93 um for a gate kind,
26.76 um for a flop), layout-check, slvt-share (1,912 of 72,342 cells,
2.64%), clock-budget (sys_clk 325.7 ps insertion and 49.2 ps skew in func),
scan-shift (8 of 8 chains, 10,366 flops) and four-state passed.
controller-sim-final passed (200 captures at SS and at FF, 0 bad).

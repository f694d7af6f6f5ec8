Design review
=============

The plan was reviewed twice against the requirements before design work. The
reviewers had only the requirements and the plan. Each finding below came with
a failing case, and the plan was changed to fix it. The last column names the
test or run that covers the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two updates of one ONU 3 or 4 cycles apart. The second read the bank before the first write was visible, and forwarding reached only stages 3 and 4, so the first Ki x e or counter step was lost.
     - high
     - Forwarding per field group from every earlier update of the ONU in stages 3 to 6.
     - Bench run test=forwarding, and the read-to-write-back assertion in drift_tracker.
   * - R2
     - A crossing FIFO of depth 20 with plain Gray pointers. The wrap from 39 to 0 changed three bits, a sample in mid-change decoded to a false count, and stale words were read as new. The 4:3 clock ratio repeated the bad phase.
     - high
     - Even depths only, with a cyclic Gray sequence of length 2N, one bit per step, checked by an assertion.
     - The one-bit-step assertion in crossing_fifo, every bench run (each wraps the pointers many times), and the sign-off crossings check.
   * - R3
     - Bit order left open. With the previous word above the current one, arrival ran backwards inside a word, and the drift loop was inverted.
     - high
     - Bit 0 earliest, window of the current word above the previous one, offset k is the first bit's place in the previous word.
     - Bench run test=sweep, over at least 130 bit positions with a step of exactly 64.
   * - R4
     - rx_rst_n alone restarted the time base while queued grants kept old start times. Every burst became unsolicited and grant_tready stayed low.
     - high
     - Time base in sys_clk, loaded by an epoch entry, with rx counts mapped to it by an offset taken after each release.
     - Bench runs test=reset_rx (large time base and the 2^32 wrap) and test=grants (absent reports with rx_clk stopped).
   * - R5
     - A drift report without an integrator reduction. After the MAC corrected, the integrator stayed at the threshold, no later report was sent and the integrator wound up.
     - medium
     - The report carries the amount and the same update takes it off the integrator. APB can clear one ONU's state.
     - Bench run test=drift.
   * - R6
     - The controller mux switched on raw scan_en and gave an extra fast edge at the end of capture. A gate test enable on scan_en gave a runt third pulse.
     - high
     - Select retimed on the falling edge of tck, gate test enable tied low.
     - The clock controllers' netlist simulation over 200 captures with scan_en swept across the tck phase.
   * - R7
     - Insertion through the controller came to about 390 ps in func and 420 ps in shift, against 350 ps.
     - high
     - An insertion budget per mode, BUFx4 clock drivers, strong controller cells and trunks, controllers next to their clock pins, tck at the south end of the west edge.
     - The trial clock tree at the first placement and the skew and insertion script in every mode.
   * - R8
     - Supply pins on M6 under M7 signal routing, which the MAC cannot reach.
     - medium
     - M7 straps are the supply pins.
     - The sign-off IR drop run fed at the M7 pins with each SRAM at 3 mW.
   * - R9
     - Macros in one row with pins facing the next macro's back. About 4,300 hold buffers had no room.
     - medium
     - R0 and MY only, pairs pin edge to pin edge across 12 to 16 um channels under a partial blockage.
     - The floorplan check and the global route of the placed design with no overflow at the channels.
   * - R10
     - The cell estimate moves only from about 42,000 to 43,000 across the FIFO depths, so the depth rule always picks 20 and still misses 50,000.
     - low
     - Count at the first synthesized netlist, and correct the planned size in the specification if still off.
     - The first synthesis run record.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - tck is held still in functional use. The select flop of a fast-domain mux powers up at 1 and no tck edge loads the 0, so the domain gets no clock and its resets cannot act.
     - high
     - The retimed select is ANDed with scan_mode after the flop.
     - The clock controllers' netlist simulation, started with the select flop at 1 and tck still.
   * - S2
     - rx_clk stops for 1,000 word times without a reset. The offset is kept, so every later arrival reads 1,000 words early and misses its window. After sys_rst_n the epoch entry changes the time base but not the offset.
     - high
     - The offset is taken again after each epoch load and whenever T minus n moves by more than one word, with an offset report.
     - Bench runs test=apb (rx_clk stopped and restarted) and test=reset_sys.
   * - S3
     - An unsolicited hit opened a burst with no length, so the real burst that followed was ignored and its grant reported absent.
     - high
     - An unsolicited hit is reported and opens no burst.
     - Bench run test=grants, stray hit at word 1,000 before a grant at 2,000.
   * - S4
     - payload_tready alternating 1, 0 locked the bank conflict to every second cycle and halved the write rate, so the crossing FIFO overflowed.
     - high
     - The held word and the next word are written in the same cycle when they fall in different banks.
     - Bench run test=backpressure with alternating payload_tready.
   * - S5
     - Capture pulses could start before scan_en reached the mux and the scan flops, so some flops shifted instead of capturing.
     - medium
     - The pulses are triggered from scan_en retimed one full tck cycle after the mux select.
     - The clock controllers' netlist simulation, and shift-mode timing of scan_en.
   * - S6
     - An APB access to the rx domain with rx_clk stopped and rx_rst_n high waited for an acknowledge forever and hung the bus.
     - high
     - A 64-cycle time-out ends the access with apb_slverr, and the late acknowledge is discarded.
     - Bench run test=apb.

Report-entry change
-------------------

The change to the report queue's entry for Release 1.4 (a buffer of 65
entries in five banks for every report but the time stamps, and an occupancy
register that counts every report against the queue's 64) was
reviewed in the same way, against the requirements, the specification, the
interface note and a short description of the change. Three findings came from
that description's wording and not from the design, and are kept with the
reason.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With report_tready low, a count that keeps a report until it leaves the output register drops the 65th report, and one waiting report reads 1 in QUEUE_LEVEL.
     - high
     - None in the design. A report leaves the count as it enters the output register, straight or from the queue, as the interface note states (section Queue levels). The description said otherwise.
     - The occupancy assertion in report_queue, which holds the count equal to the reports held in every bench run, and test=entry_full, which fills queue and output register with 65 reports.
   * - E2
     - At a count of 63 with three reports offered, subtracting the two refused reports from the count saturated at 64 leaves 62 with 64 held.
     - medium
     - None in the design. Refused reports never enter the count, which is the count plus the reports offered, saturated at 64, less those that enter the output register or are lost at a full holding register.
     - The occupancy assertion and test=entry_full.
   * - E3
     - With room for one, a time stamp and an absent report in one cycle. The interface note said only that each is queued.
     - medium
     - The interface note (section Where requests meet) states that as many enter as there is room for, which of them is free, and each of the rest is dropped and counted.
     - test=entry_full, which takes each type's reports as a prefix of the model's and checks the drop count.
   * - E4
     - An unsolicited report with offset k = 37 leaves the entry with k = 0 if only type, ONU and the low 32 bits are kept.
     - medium
     - None in the design. An unsolicited report keeps k in the entry's bits 43:32. The description left it out.
     - test=entry and the workload run, which compare every unsolicited report with the model.
   * - E5
     - A drop in the cycle before a clearing write to EVENT_STATUS leaves the bit set, where the interface note read it as cleared, since drops are now counted a cycle later.
     - low
     - The interface note (section Event status) states the one-cycle lag of the bit and of REPORT_DROP_COUNT and this case.
     - No directed case. The sweep of test=event_status puts drops within a few cycles of an access and checks the bit against the count read with it, not against the cycle of the drop.
   * - E6
     - An epoch entry at nearly every word while grants are queued makes an offset report a word, and with truncated bursts every few words the time stamp, offset and truncated-burst sources offer more than one report a cycle, so the truncated-burst holding register overflows with the queue nearly empty.
     - medium
     - Offset and truncated-burst reports wait in the buffer with the other sources' reports, so each counts against the 64 from the cycle in which it is made and none is lost while the queue has room.
     - test=entry. Its epoch trains send an epoch entry in every sys_clk cycle with the time base's own value, across three truncated bursts and across eight bursts without payload 2 words apart, each at three word positions, and check every truncated-burst and offset report and REPORT_DROP_COUNT.
   * - E7
     - The specification's sizes did not include the buffer, about 3,580 flops, or the utilization that it brings to the frozen core.
     - medium
     - The specification (section Sizes and margins) gives Release 1.4's synthesized size and its utilization at the floorplan.
     - The sign-off size and placement checks of uba_eco4, and its own target of at most 75% utilization.

What has run
------------

.. list-table::
   :header-rows: 1

   * - id
     - status
   * - R1, R3, R4, R5, S2, S3, S4, S6
     - The named bench runs pass on the RTL.
   * - R2
     - The assertion holds in every bench run. The sign-off crossings check passes on b08, b08e, b08c, b12, b13, b14 and b16, on the ECO's layout of b17, and on all three layouts of b22 (Release 1.0, the QUEUE_LEVEL ECO and the spare ECO).
   * - R6, S1
     - make controller-sim passes on the synthesized controllers, and fails on netlists with the mux on raw scan_en, the gate test enable on scan_en, or no AND after the select flop.
   * - S5
     - make controller-sim passes on the final netlists of b08e and b08c, and make controller-sim-final, with SDF at SS and FF, on b08c, b12, b13, b14 and b16, on the ECO's layout of b17, and on all three layouts of b22. On b08, sign-off timed scan_en into the controllers' first flops at -256.9 ps in shift, because hold cells sat on the shared scan_en stem. Since b08e those pins have a buffer of their own, given in the ECO's shift round until 621cff3 and in the tree stage since. Sign-off's setup in shift is +249.6 ps on b08e, +245.2 ps on b08c, +396.0 ps on b13 and +399.9 ps on b16.
   * - R7
     - The trial tree, b05 and b08 missed the insertion budget (b08c: 403.6 to 483.8 ps). The tree built by script since 621cff3 meets it: at the tree stage of b10, 286.3 ps in func on both domains and 314.1 ps in shift, on the final layout of b13 279.0 and 301.4 ps in func, 302.7 and 316.7 ps in shift, with skew of 44.7 and 50.4 ps, on the release run b16 279.8 and 288.5 ps in func, 301.6 and 298.4 ps in shift, with skew of 44.7 and 39.4 ps, and on the ECO's layout of b17 and the spare ECO's layout of b22 280.4 and 288.5 ps in func, 302.5 and 298.4 ps in shift, with the same skew (make clock-budget).
   * - R8
     - Run on b08, b08e, b08c, b12, b13, b14, b16, the ECO's layout of b17 and the three layouts of b22, fed at the M7 pins with each SRAM at 3 mW added: 1.25% (7.9 mV) against 2%, after denser M5 straps over the macros (b06: 2.41%).
   * - R9
     - The floorplan check passes, and global routing of b07, b08, b08e, b08c, b10, b12, b14 and b16 reports no overflow. b08, b08e and b08c route with no marker. b12 and b13 kept one M4 spacing marker beside a tck trunk at sign-off, away from the macro channels, from the trunks' double width; with every clock net at its layer's own width, b14 and b16 have none at sign-off.
   * - R10
     - Recorded in runs/first_synthesis.rst: the count stays above 50,000 at every depth, the depth is 8 and the planned size is corrected.

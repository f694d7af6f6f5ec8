Wurtzite-UBA interface
======================

Wurtzite-UBA sits between the PHY adapter of one 50G-PON port and the OLT MAC.
It takes the upstream SerDes words on rx_clk, grants from the MAC on sys_clk, and
configuration over APB on pclk. It returns time-stamp and event reports and
word-aligned burst payload on sys_clk. This note gives everything that can be
seen at the ports and registers. A testbench should need nothing else.

Ports
-----

All ports are synchronous to the clock named in the table. Resets are
asynchronous at the pin and act two cycles of their own clock later.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - rx_data
     - in
     - 64
     - rx_clk
     - SerDes word, bit 0 earliest on the line
   * - rx_phase
     - in
     - 6
     - rx_clk
     - sampling-phase code of the same word
   * - grant_tdata
     - in
     - 64
     - sys_clk
     - grant or epoch entry
   * - grant_tvalid
     - in
     - 1
     - sys_clk
     - AXI4-Stream valid
   * - grant_tready
     - out
     - 1
     - sys_clk
     - AXI4-Stream ready
   * - report_tdata
     - out
     - 64
     - sys_clk
     - report word
   * - report_tvalid
     - out
     - 1
     - sys_clk
     - AXI4-Stream valid
   * - report_tready
     - in
     - 1
     - sys_clk
     - AXI4-Stream ready
   * - payload_tdata
     - out
     - 64
     - sys_clk
     - aligned payload word
   * - payload_tvalid
     - out
     - 1
     - sys_clk
     - AXI4-Stream valid
   * - payload_tlast
     - out
     - 1
     - sys_clk
     - last word of a burst
   * - payload_tuser
     - out
     - 9
     - sys_clk
     - bits 7:0 ONU, bit 8 burst error (last word only)
   * - payload_tready
     - in
     - 1
     - sys_clk
     - AXI4-Stream ready
   * - apb_addr
     - in
     - 12
     - pclk
     - byte address
   * - apb_sel, apb_enable, apb_write
     - in
     - 1 each
     - pclk
     - APB control
   * - apb_wdata
     - in
     - 32
     - pclk
     - write data
   * - apb_rdata
     - out
     - 32
     - pclk
     - read data
   * - apb_ready
     - out
     - 1
     - pclk
     - transfer ends
   * - apb_slverr
     - out
     - 1
     - pclk
     - transfer ends with an error
   * - sys_clk
     - in
     - 1
     -
     - 1036.8 MHz system clock
   * - rx_clk
     - in
     - 1
     -
     - 777.6 MHz SerDes word clock
   * - pclk
     - in
     - 1
     -
     - 100 MHz APB clock
   * - tck
     - in
     - 1
     -
     - 100 MHz scan clock
   * - sys_rst_n, rx_rst_n, apb_rst_n
     - in
     - 1 each
     - asynchronous
     - active-low resets of the sys, rx and APB domains
   * - scan_in
     - in
     - 8
     - tck
     - scan chain inputs
   * - scan_en
     - in
     - 1
     - tck
     - scan shift enable
   * - scan_mode
     - in
     - 1
     - static
     - test mode, low in functional use
   * - scan_out
     - out
     - 8
     - tck
     - scan chain outputs

In functional use scan_mode and scan_en are low. tck may stop.

SerDes words
------------

A word is taken on every rx_clk edge while rx_rst_n is released. Bit 0 of
rx_data is the earliest bit on the line. rx_phase comes with the same word.

The burst delimiter is the 64-bit pattern in DELIMITER_HI and DELIMITER_LO.
Delimiter bit 0 is sent first. The receiver looks at the 128-bit window formed
by the current word above the previous one, so window bit 0 is the earliest. At
offset k (0 to 63) the delimiter is compared with window bits k+63 to k, so the
delimiter's first bit is bit k of the previous word. The offset matches when at
most TOLERANCE bits differ. A word pair in which some offset matches is a hit,
and the lowest matching offset is taken. The correlator finds hits only while
RX_CONTROL.enable is set.

Time base
---------

The time base T counts SerDes words in 32 bits. It lives in the sys domain and
advances by exactly 3 words every 4 sys_clk cycles, since the two clocks share a
reference. An epoch entry loads it. After sys_rst_n the time base is stopped
and not valid until the first epoch entry.

Each word read from the crossing carries the rx word count n of the receive
side. The first word taken after the release of rx_rst_n has n = 0, and n grows
by one for each later word. It is placed on the time base by the offset O, so
that the word's time is W = n + O. The offset is taken as T minus n at the first word read after each
of these events:

- the time base is loaded by an epoch entry,
- the release of rx_rst_n or sys_rst_n,
- a word whose T minus n differs from O by more than two words (rx_clk stopped
  and restarted, for example).

Each retake sends an offset report. Until the time base is valid and the offset
is taken, hits are ignored, no grant expires and no report is made.

A stop of rx_clk that leaves T minus n within two words of O is not seen. O
then stays as it was, later word times read early by the words lost, and no
offset report is sent. After a stop of rx_clk, rx_rst_n must be pulsed to take
O again.

All time comparisons are modulo 2^32. A difference a - b is read as a signed
32-bit number.

Grants
------

The MAC sends entries on the grant stream in start-time order. grant_tready is
low while sys_rst_n is active, during the 128 cycles that clear the state banks
after it, and while the grant queue holds 64 entries.

.. list-table:: Grant stream entry
   :header-rows: 1

   * - bits
     - grant (kind 01)
     - epoch (kind 10)
   * - 63:62
     - 01
     - 10
   * - 61:54
     - ONU
     - 0
   * - 51:40
     - payload length L in words (0 to 4095)
     - 0
   * - 31:0
     - start time S in words
     - new time base

Other bits are ignored. Entries of kind 00 and 11 are accepted and discarded.

An epoch entry loads T when it is accepted, ahead of any grant still queued.
Queued grants keep their start times and are compared with the new time base.
The MAC should send an epoch only while no grant is queued.

A grant's window is S - WINDOW to S + WINDOW. Consecutive grants must satisfy
S2 - S1 > 2 x WINDOW + L1 + 1, so that windows and bursts do not overlap. A
grant must be accepted at least 8 sys_clk cycles before its window opens. At
most one grant expires per word, so after an epoch entry that leaves several
queued grants far behind the time base, a hit may be reported unsolicited while
they drain.

Bursts
------

Each word read from the crossing has a time W. A hit in the window of words
W - 1 and W has its delimiter's first bit in word F = W - 1. Hits are handled
in word order, as follows.

1. The head grant (start S) expires when F - S > WINDOW for the word in hand,
   or when T - S > WINDOW + 64 (no words arrive, for example with rx_clk
   stopped). An expired grant that no burst matched gives an absent report and
   leaves the queue. This step applies to every word, also while a burst is
   open.
2. A hit while no burst is open is compared with the head grant left after step
   1. If -WINDOW <= F - S <= WINDOW it matches, the grant leaves the queue and a
   burst opens with the grant's ONU and length. Otherwise the hit gives an
   unsolicited report and opens no burst.
3. While a burst is open, hits are ignored. The burst closes with the word that
   holds its last payload bit (word F + L + 1). That word is found by counting
   the L words read after the hit, so a stop of rx_clk inside a burst does not
   move the close. A hit in the next word can open another.

Payload word j (0 to L - 1) of a burst at offset k is bits k+63 to k of the pair
formed by word F + 2 + j above word F + 1 + j. It is sent on the payload stream
with payload_tuser[7:0] set to the ONU. The last word carries payload_tlast.
A burst with L = 0 gives a time stamp and no payload. It takes no place among
the eight bursts of the payload buffer and never gives a truncated-burst report.

Time stamps
-----------

The phase table maps the phase code of the word that holds the delimiter's
first bit to a correction C (0 to 63) in 1/64 UI. A matched burst's arrival
time in 1/64 UI is

   A = ((F x 64 + k) x 64 + C) modulo 2^44

and its ranging error is D = A - S x 4096, read as a signed 44-bit number and
saturated to 32 bits. A burst one UI later reads exactly 64 more. The burst
gives a time stamp report, or a late report when F - S > LATE.

Drift loop
----------

Every matched burst updates its ONU's state word with the error
e = D saturated to 16 bits. KP and KI are signed 16-bit gains. With I the
stored integrator:

- I1 = I + KI x e, saturated to the signed 32-bit range,
- P = KP x e + I1, exact,
- if THRESHOLD is not zero and P >= THRESHOLD, a drift report carries the
  amount +THRESHOLD and the integrator is stored as I1 - THRESHOLD,
- if THRESHOLD is not zero and P <= -THRESHOLD, the amount is -THRESHOLD and
  the integrator is stored as I1 + THRESHOLD,
- otherwise I1 is stored.

The update also stores e and counts the update. A steady drift therefore gives
one report per THRESHOLD step, and the loop re-arms after each report.

The grant tracker counts absent and late bursts in the same word. The two
clients write only their own fields, through the SRAM write mask, and every
update of an ONU sees the result of every earlier update of that ONU, however
close they are.

.. list-table:: Per-ONU state word
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 31:0
     - integrator I, signed
     - drift update
   * - 47:32
     - last error e, signed
     - drift update
   * - 55:48
     - update count, saturating at 255
     - drift update
   * - 59:56
     - late count, saturating at 15
     - grant tracker
   * - 63:60
     - absent count, saturating at 15
     - grant tracker

A late burst gives one drift update and one late-count update. After sys_rst_n
every state word reads zero.

Reports
-------

.. list-table:: Report word
   :header-rows: 1

   * - type (63:60)
     - report
     - 59:52
     - 47:32
     - 31:0
   * - 1
     - time stamp
     - ONU
     - 0
     - D
   * - 2
     - late
     - ONU
     - 0
     - D
   * - 3
     - drift
     - ONU
     - 0
     - amount, signed
   * - 4
     - absent
     - ONU
     - 0
     - S
   * - 5
     - unsolicited
     - 0
     - offset k in bits 37:32
     - F
   * - 6
     - truncated burst
     - ONU
     - payload words written, in bits 43:32
     - S
   * - 7
     - offset taken
     - 0
     - new O minus old O, saturated to 16 bits, or 0 for the first take after a reset of either domain (after sys_rst_n, the take at the first epoch entry)
     - new O

Bits not listed are zero. Reports of one type leave in the order of their
events. The order between reports of different types is free, so a checker
should compare each type separately.

When the report queue is empty, a report goes straight to the output register.
When the queue holds 64 reports, new reports are dropped and counted in
REPORT_DROP_COUNT.

Payload buffer
--------------

Payload passes through a buffer of 1,024 words that holds at most 8 bursts. Up
to three more words wait in the output stage, so 1,027 words can be held while
payload_tready is low. A burst counts against the eight until its last word has
left the buffer for the output stage. A word leaves only once the next word of
its burst is in the buffer or the burst has closed, so the last word can always
carry payload_tlast. If the buffer is full, or a ninth burst starts, the rest
of the burst is dropped, the last word written carries payload_tlast and
payload_tuser[8], and a truncated-burst report is sent. If no word of the burst
could be written, nothing of it is sent. payload_tready may be held low for any
time.

Configuration registers
-----------------------

Registers are 32 bits wide at word addresses. Unlisted bits read as zero and
ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - function
   * - 0x000
     - ID
     - pclk
     - RO
     - 0x55424101
     - block identifier
   * - 0x004
     - DOMAIN_STATUS
     - pclk
     - RO
     - 0x3
     - bit 0 sys domain in reset, bit 1 rx domain in reset, bit 2 sys request outstanding, bit 3 rx request outstanding
   * - 0x100
     - DELIMITER_LO
     - rx
     - RW
     - 0
     - delimiter bits 31:0
   * - 0x104
     - DELIMITER_HI
     - rx
     - RW
     - 0
     - delimiter bits 63:32
   * - 0x108
     - TOLERANCE
     - rx
     - RW
     - 0
     - bits 6:0, mismatches allowed (0 to 64)
   * - 0x10C
     - RX_CONTROL
     - rx
     - RW
     - 0
     - bit 0 enable
   * - 0x110
     - RX_HIT_COUNT
     - rx
     - RO
     - 0
     - hits found, also in words that the crossing then drops, 16 bits, wrapping
   * - 0x114
     - RX_DROP_COUNT
     - rx
     - RO
     - 0
     - words dropped while the crossing restarts after either reset, 16 bits, wrapping
   * - 0x200
     - WINDOW
     - sys
     - RW
     - 8
     - bits 15:0, grant window half-width in words
   * - 0x204
     - LATE
     - sys
     - RW
     - 4
     - bits 15:0, late threshold in words
   * - 0x208
     - KP
     - sys
     - RW
     - 0
     - bits 15:0, proportional gain, signed
   * - 0x20C
     - KI
     - sys
     - RW
     - 0
     - bits 15:0, integral gain, signed
   * - 0x210
     - THRESHOLD
     - sys
     - RW
     - 0
     - bits 30:0, drift report threshold, 0 disables
   * - 0x214
     - STATE_ONU
     - sys
     - RW
     - 0
     - bits 7:0, ONU for STATE_COMMAND
   * - 0x218
     - STATE_COMMAND
     - sys
     - WO
     - 0
     - bits 1:0, 1 reads the ONU's state word into STATE_LO and STATE_HI, 2 clears it, 0 and 3 do nothing, bits 31:2 ignored, reads 0 without error
   * - 0x21C
     - STATE_LO
     - sys
     - RO
     - 0
     - bits 31:0 of the last state word read
   * - 0x220
     - STATE_HI
     - sys
     - RO
     - 0
     - bits 63:32 of the last state word read
   * - 0x224
     - SYS_STATUS
     - sys
     - RO
     - 0
     - bit 0 time base valid, bit 1 offset taken, bit 2 state banks clearing, bit 3 burst open
   * - 0x228
     - TIME_BASE
     - sys
     - RO
     - 0
     - T
   * - 0x22C
     - RX_OFFSET
     - sys
     - RO
     - 0
     - O
   * - 0x230
     - UNSOLICITED_COUNT
     - sys
     - RO
     - 0
     - 16 bits, wrapping
   * - 0x234
     - ABSENT_COUNT
     - sys
     - RO
     - 0
     - 16 bits, wrapping
   * - 0x238
     - LATE_COUNT
     - sys
     - RO
     - 0
     - 16 bits, wrapping
   * - 0x23C
     - TRUNCATED_COUNT
     - sys
     - RO
     - 0
     - bursts truncated or cut by a reset, 16 bits, wrapping
   * - 0x240
     - REPORT_DROP_COUNT
     - sys
     - RO
     - 0
     - 16 bits, wrapping
   * - 0x244
     - QUEUE_LEVEL
     - sys
     - RO
     - 0
     - bits 6:0 grant queue level, bits 22:16 report queue level (release 1.1)
   * - 0x300 to 0x3FC
     - PHASE_TABLE
     - sys
     - RW
     - 0
     - bits 5:0, correction for phase code (address - 0x300) / 4

UNSOLICITED_COUNT, ABSENT_COUNT, LATE_COUNT and TRUNCATED_COUNT count their
events, also when the report is dropped.

Queue levels
------------

QUEUE_LEVEL gives software the fill of the grant queue and of the report
queue. The register is present from release 1.1. In release 1.0 its address
is unmapped, so a read ends with apb_slverr.

- The grant level (bits 6:0) counts grants (kind 01) that have been accepted on
  the grant stream and have not yet left the queue by matching a burst or by
  expiring. Epoch entries and entries of kind 00 and 11 are not counted. The
  level is 64 while grant_tready is low for a full queue. Grants that wait on
  the stream at that time are not counted.
- The report level (bits 22:16) counts the reports stored in the report queue,
  0 to 64. The report in the output register (on report_tdata) is not counted.
  A single report waiting at a low report_tready therefore reads 0, and a full
  queue reads 64 with 65 reports held. A report that goes straight to the
  output register is never counted.

Both levels are sampled together in the sys_clk cycle that serves the read,
after the request has crossed from pclk. A grant or report is counted from the
cycle after it enters its queue, and is no longer counted from the cycle after
it leaves. The crossing takes a few cycles of both clocks, so on a busy stream
software can't know which cycle it sees, but both fields always describe the
same cycle. A write to QUEUE_LEVEL is ignored and ends without error, as for
the other read-only registers.

sys_rst_n empties both queues. grant_tready stays low during the 128 cycles
that clear the state banks after the release, so a read that reaches the sys
domain in that time returns 0 even when grants wait on the stream.

APB transfers
-------------

Transfers follow APB3. A transfer to a pclk register ends in its first access
cycle. A transfer to an rx or sys register is carried to that domain by a
request and acknowledge handshake with held address and data, and apb_ready
stays low until the acknowledge returns. A write takes effect in its domain
before apb_ready rises. A write to STATE_COMMAND ends once the command has
finished.

A transfer ends at once with apb_slverr in these cases:

- the address is not in the table above,
- the register's domain is in reset (DOMAIN_STATUS),
- an earlier request to that domain is still outstanding.

A transfer whose acknowledge has not come within 64 pclk cycles of its first
access cycle ends with apb_slverr. Its request stays outstanding until the late
acknowledge arrives and is discarded, so a domain with a stopped clock never
hangs the bus. A write that ended this way still takes effect when the domain's
clock runs again, unless the domain is reset first. A read that ends with
apb_slverr returns zero. A write to a read-only register is ignored and ends
without error.

While apb_rst_n is active apb_ready is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - drift update and grant-tracker update of one ONU, any distance apart
     - each writes its own fields, and each sees all earlier updates
   * - APB clear or read of an ONU during updates to it
     - taken in arrival order with the updates; a read returns the word as left by all earlier updates
   * - payload read and write on one bank in one cycle
     - the read goes first and the write waits one cycle in a holding register; the held word and the next word are written together when they fall in different banks, so no word is lost at any payload_tready pattern
   * - APB write to a register that the datapath is using
     - the new value applies from a word boundary of the domain; a burst in progress may see either value
   * - APB access to a domain in reset, or with a stopped clock
     - ends with apb_slverr, at once or after 64 pclk cycles, or, for a request already sent when the domain enters reset, when the domain's acknowledge returns one round trip later
   * - grant queue full
     - grant_tready low
   * - report queue full
     - report dropped and counted
   * - payload buffer full
     - rest of the burst dropped, last written word flagged, report sent
   * - epoch entry with grants queued
     - the time base is loaded at once and queued grants are compared with it
   * - reports of different types in one cycle
     - each is queued, order between types free
   * - QUEUE_LEVEL read in the cycle in which a grant or report enters or leaves its queue
     - the read returns the level before that change

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - sys_rst_n
     - Resets the sys domain. Both queues empty, sys registers return to their reset values, the time base stops until the next epoch entry and the state banks are cleared before grant_tready rises. The receive side drops words until the release reaches it, counting them in RX_DROP_COUNT. A burst in delivery is abandoned without payload_tlast.
   * - rx_rst_n
     - Resets the receive front end and the rx registers, and restarts the rx word count. The time base keeps running and queued grants stay. An open burst closes with payload_tuser[8] on its last written word and a truncated-burst report, or is not delivered if none of its words was written. The offset stays taken during the reset, so queued grants whose windows pass expire by the time base, and it is taken again after the release.
   * - apb_rst_n
     - Resets the APB slave and its handshakes only.

No port accepts a transfer while the logic behind it is in reset: grant_tready,
report_tvalid and payload_tvalid are low during sys_rst_n, and the APB rules
above apply to the rx and sys registers.

DOMAIN_STATUS after apb_rst_n
-----------------------------

Bits 0 and 1 follow the domain resets, and apb_rst_n does not touch them. Bit 2
compares the request toggle of the sys domain with its synchronized
acknowledge, and bit 3 does the same for the rx domain. apb_rst_n leaves the
toggle of a domain out of reset alone, so a request in flight completes and its
acknowledge is discarded. For a domain that DOMAIN_STATUS shows in reset,
apb_rst_n clears the toggle, and the acknowledge follows one round trip later.

Below, edges are rising pclk edges counted from the first one at which
apb_rst_n is sampled low (edge 1), and an access is taken, and a request
accepted, at the edge that samples its setup phase. apb_rst_n acts from edge 3.
If it is sampled low at N edges, the first access after it can be taken at edge
N + 3 at the earliest. The table gives bit 2 at the first access when the sys
domain stays in or out of reset from edge 1 to that access. Bit 3 follows the
same rules for the rx domain.

.. list-table::
   :header-rows: 1

   * - sys domain
     - access at edge 4 (N = 1)
     - access at edge 5 (N of 1 or 2)
     - access at edge 6 or later
   * - out of reset
     - 1 if a sys request was accepted at edge 2, else 0
     - 0
     - 0
   * - in reset
     - P
     - P
     - 0

P is 1 when an odd number of sys requests was accepted since the toggle was
last cleared, and 0 otherwise. The toggle is cleared at every edge at which
apb_rst_n acts while bit 0 reads 1, and at power-up it is known only after the
first such edge. Every transfer to a sys register that does not end at once
with apb_slverr is an accepted request. A request can be accepted at edge 2
only when its setup phase starts after apb_rst_n has fallen. A pulse sampled at
three or more edges therefore leaves bits 2 and 3 at 0 for the first access.

These edge counts hold because a toggle change reaches the acknowledge within
four cycles of the domain clock, which is 3.9 ns for sys_clk and 5.1 ns for
rx_clk against the 10 ns pclk period, and the acknowledge takes two more pclk
edges to reach DOMAIN_STATUS. A domain that enters reset while apb_rst_n is
active has its toggle cleared at the first edge at which apb_rst_n acts while
bit 0 or 1 reads 1, and its bit reads P at the next two edges. Two cases keep a
bit at 1 longer, as they would without apb_rst_n:

- a STATE_COMMAND accepted before apb_rst_n keeps bit 2 at 1 until the command
  has finished or the sys domain enters reset,
- a stopped rx_clk holds the rx acknowledge, so bit 3 reads 1 from the time
  the toggle differs from it until rx_clk runs again.

While bit 2 or 3 reads 1, a transfer to that domain ends at once with
apb_slverr. Software that needs both bits at 0 can poll DOMAIN_STATUS.

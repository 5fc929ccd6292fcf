=========
Interface
=========

pewaukee-rtwt is seen by the SoC through five groups of ports: the host descriptor
and retry streams on the north edge, the AXI4-Lite register file and the three quiet
element streams on the west edge, one group of MPDU event, cut command and BlockAck
ports for each link on the east edge, and clock, reset and scan on the south edge.
This document gives every port, format, register and ordering rule that is visible
at those ports. It is complete enough to build a testbench from.

Every stream uses valid/ready. A transfer completes on a rising edge of the port's
clock at which valid and ready are both high. A source keeps valid and its data
stable until the transfer completes.

1 Ports
=======

1.1 Clocks, resets and scan
---------------------------

The clock and reset ports are listed below. Every reset is active low and
asynchronous at the port. Inside the block each one is synchronized to its own
clock (asynchronous assertion, release after two edges).

=============== ===== ====== ===================================================
Port            Dir   Width  Function
=============== ===== ====== ===================================================
core_clk        in    1      core clock, 800 MHz
core_rst_n      in    1      reset of every core_clk register
ctl_clk_out     out   1      ctl_clk, core_clk divided by 2 (400 MHz), forwarded
ctl_rst_n       in    1      AXI4-Lite ARESETn, resets the register file
lnk6_clk        in    1      6 GHz link clock, 640 MHz, asynchronous
lnk5_clk        in    1      5 GHz link clock, 320 MHz, asynchronous
lnk2_clk        in    1      2.4 GHz link clock, 160 MHz, asynchronous
lnk6_rst_n      in    1      reset of the lnk6_clk side of the lnk6 crossing
lnk5_rst_n      in    1      reset of the lnk5_clk side of the lnk5 crossing
lnk2_rst_n      in    1      reset of the lnk2_clk side of the lnk2 crossing
test_mode       in    1      0 in function, 1 in scan
scan_en         in    1      scan shift enable
scan_in         in    20     scan chain inputs
scan_out        out   20     scan chain outputs (0 in function)
=============== ===== ====== ===================================================

The AXI4-Lite master is clocked by ctl_clk_out. The divider is reset with the core,
through a register on the falling edge of core_clk. ctl_clk_out can rise once more
on the first core_clk rising edge after core_rst_n asserts and is then held low
while core_rst_n is asserted. Its rising edges then fall on every second core_clk
rising edge, starting with the first edge after the core reset synchronizer
releases. An AXI4-Lite transfer can therefore complete during a core reset only on
its first core_clk edge.

1.2 Stream ports
----------------

The stream ports are listed below. N stands for 6, 5 and 2.

================== ===== ====== ========== =====================================
Port               Dir   Width  Clock      Content
================== ===== ====== ========== =====================================
desc_tdata         in    128    core_clk   host descriptor (section 3)
desc_tvalid        in    1      core_clk
desc_tready        out   1      core_clk
retry_data         out   64     core_clk   retry descriptor (section 6)
retry_valid        out   1      core_clk
retry_ready        in    1      core_clk
quietN_data        out   64     core_clk   quiet element (section 7)
quietN_valid       out   1      core_clk
quietN_ready       in    1      core_clk
lnkN_mpdu_data     in    48     lnkN_clk   MPDU event (section 4)
lnkN_mpdu_valid    in    1      lnkN_clk
lnkN_mpdu_ready    out   1      lnkN_clk
lnkN_cut_data      out   16     lnkN_clk   cut command (section 4)
lnkN_cut_valid     out   1      lnkN_clk
lnkN_cut_ready     in    1      lnkN_clk
lnkN_ba_data       in    64     lnkN_clk   BlockAck beat (section 5)
lnkN_ba_last       in    1      lnkN_clk   last beat of a record
lnkN_ba_valid      in    1      lnkN_clk
lnkN_ba_ready      out   1      lnkN_clk
================== ===== ====== ========== =====================================

1.3 AXI4-Lite
-------------

The register file is an AXI4-Lite slave with a 12-bit byte address and 32-bit data,
clocked by ctl_clk_out. It has no PROT signals. The ports are axil_awaddr[11:0],
axil_awvalid, axil_awready, axil_wdata[31:0], axil_wstrb[3:0], axil_wvalid,
axil_wready, axil_bresp[1:0], axil_bvalid, axil_bready, axil_araddr[11:0],
axil_arvalid, axil_arready, axil_rdata[31:0], axil_rresp[1:0], axil_rvalid and
axil_rready. Write strobes are honoured per byte. The address and data of a write
can arrive in either order. At most one write and one read are outstanding.

2 Links, times and flows
========================

Records name a link by a 2-bit index: lnk6 is 0, lnk5 is 1 and lnk2 is 2. Each link
has 64 flows, numbered 0 to 63, and 12-bit sequence numbers (SN), which wrap at 4096.

Each link has its own 64-bit TSF counter in microseconds, kept on core_clk. It
advances by one every TSF_PRESCALE core cycles (section 8) and is loaded through
the TSF_LO and TSF_HI registers. Every time at the ports (wake time, SP start, PPDU
start, TBTT) is a value of that link's TSF. Comparisons use modulo arithmetic on
32 bits, and the 24-bit PPDU start is first extended to 32 bits (section 4.2).

3 Host descriptors
==================

A host descriptor is one 128-bit transfer on desc_tdata. The operation code is in
bits [127:124] and the link in bits [123:122]. The operations are listed below.

================ ==== ===========================================================
Operation        Code Fields
================ ==== ===========================================================
SCHED_WRITE      0x1  [121:115] row, [63:0] data
SCHED_ENABLE     0x2  [113:108] entry, [107] enable
FLOW_SETUP       0x3  [113:108] flow, [107:96] first SN of the new flow
FLOW_TEARDOWN    0x4  [113:108] flow
================ ==== ===========================================================

Bits not listed are ignored. A descriptor with another code, or with link 3, is
accepted, has no effect, and counts in DESC_ERRORS.

3.1 Schedule table
------------------

Each link has a table of 64 schedule entries. Entry e occupies rows 2e and 2e+1.
SCHED_WRITE writes one row. The fields of an entry are given below. All times are
in microseconds.

======= ======= ================================================================
Row     Bits    Field
======= ======= ================================================================
2e      [31:0]  wake time, TSF[31:0] of the next service period (SP) start
2e      [47:32] interval between SPs (0: one SP only)
2e      [63:48] SP duration
2e+1    [63:0]  member flows, one bit per flow
======= ======= ================================================================

An entry takes part in the schedule only while its valid bit is set. SCHED_ENABLE
sets or clears it. Core reset clears every valid bit, and the table content is
undefined after power-up, so both rows of an entry must be written before it is
enabled.

An SP of an entry has ended when TSF[31:0] - (wake time + SP duration), read as a
signed 32-bit value, is 0 or more. The engine of each link walks its valid entries
and holds the next SP: among the valid entries whose SP has not ended, the one with
the smallest wake time - TSF[31:0], read as a signed 32-bit value, and the lowest
entry number on a tie. An SP in progress therefore stays the next SP until it ends.
When the SP of an entry with a non-zero interval has ended, the engine writes the
wake time of the entry's first SP that has not ended into the table, in one
write-back. An entry with interval 0 is ignored while its SP has ended. A walk
runs after every table write, valid-bit change and TSF load of the link, and when
TSF[31:0] reaches the earliest end among the SPs that have not ended.
SP_STATUS[0] is 1 while some valid entry has an SP that has not ended. SP_START
keeps its last value while SP_STATUS[0] is 0.

A TSF load ends a walk in progress at once. Nothing that walk computed is written
into the table or shown in SP_START, and the next walk starts against the new TSF.

The new next SP is visible in SP_START within 300 core cycles of the edge O of
section 4.5 for the TSF value, table write or valid-bit change that moves it,
for any number of entries behind. Table writes of the link taken in that time
delay it: the 300 cycles hold with up to 8 SCHED_WRITEs of the link in the
worst case, a table write or valid-bit change just after a TSF load that leaves
every entry more than one interval behind, and with up to 67 after a TSF load
alone (Specification, section 2.5).
Until then, SP_START, the cut commands and the quiet element can follow the
choice of a walk in progress that read some entries before the changes made
during it and others after.

The member flows of the next SP are exempt from truncation (section 4.2). Intervals
are in microseconds, so they suit the short service periods of latency-sensitive
traffic, up to 65.5 ms.

3.2 Flow set-up and tear-down
-----------------------------

FLOW_SETUP clears the flow's scoreboard row, sets its window start to the given SN,
and returns every descriptor still queued for retry on that flow to the free list.
FLOW_TEARDOWN does the same with window start 0. Every retry descriptor of the flow
that was released before the set-up or tear-down reached the reconciliation
pipeline leaves the retry port or is discarded with the list. None is delivered
after a descriptor released for the new flow.

3.3 Acceptance
--------------

desc_tready is low while core_rst_n is asserted, for about 300 core cycles after it
is released while the scoreboards and retry queue state are cleared (STATUS[0]),
and while the block's internal queues are full. A descriptor is never lost once
accepted.

A FLOW_SETUP or FLOW_TEARDOWN is carried out only in a core cycle in which no BA
or MARK can be issued, so while the links' operations wait for space in the
release queue it waits too, for as long as they do, even with retry_ready high.
A second FLOW_SETUP or FLOW_TEARDOWN behind it holds desc_tready low, and with it
every descriptor that follows. Table writes and enables sent before that second
one are not held.

4 MPDU events and cut commands
==============================

4.1 MPDU events
---------------

The link's TX controller reports each A-MPDU on lnkN_mpdu_data. The event kind is
in bits [47:46]. The kinds are listed below.

====== ==== ====================================================================
Kind   Code Fields
====== ==== ====================================================================
START  01   [45:42] tag, [41:36] flow, [35:24] SN of the first MPDU,
            [23:0] PPDU start time, TSF[23:0]
MPDU   00   [15:0] end offset of this MPDU in us from the PPDU start
END    10   [8:0] number of MPDUs transmitted (n_sent)
(none) 11   reserved: ignored and counted in EVENT_ERRORS
====== ==== ====================================================================

Bits not listed are ignored. START opens a new A-MPDU and discards the previous one, whose cut is then no longer
sent. The i-th MPDU event after START (counting from 0) describes MPDU i. End offsets
must not decrease within an A-MPDU. An A-MPDU has at most 256 MPDUs. END makes the
A-MPDU final: n_sent is the number of leading MPDUs that the TX controller actually
transmitted (0 to the number of MPDU events). MPDU and END events that arrive
before any START after a reset of either side, or after an END, are dropped and
counted in EVENT_ERRORS, and so is an MPDU event beyond the 256th. An n_sent larger
than the number of MPDU events is taken as that number. With decreasing end offsets
the cut still follows the rule of section 4.2.

The link must accept the END event of an A-MPDU at lnkN_mpdu before it sends the
first beat of that A-MPDU's BlockAck.

The block holds up to four ENDs of a link that are accepted and not yet done. An END
is done when its MARK is taken (section 5.3), or, for an END dropped as above, when
the operations before it are done. lnkN_mpdu_ready is low while four ENDs are not
done, so the port closes only on the edge after it accepts an END and never within
an A-MPDU. A MARK waits for release space while the retry port stalls, so the port
can then stay closed until retry_ready rises.

4.2 Cut index
-------------

W is the MPDU window, the parameter MPDU_WINDOW, 32 in this block. The truncation
unit holds the end offsets of MPDUs 0 to W-1 of the open A-MPDU and the end offset
of its latest MPDU, whatever its index. In every core cycle it computes

    limit = SP start - P - BA_RESPONSE

read as a signed 32-bit value, from the link's next SP, its BA_RESPONSE register
and P, the PPDU start extended to TSF[31:0] with the link's current TSF. Bits
[23:0] of P are the PPDU start. Bits [31:24] are TSF[31:24], plus 1 when PPDU
start[23:22] is 0 and TSF[23:22] is 3, and minus 1 when PPDU start[23:22] is 3
and TSF[23:22] is 0. P is the time nearest to the TSF while the PPDU start is
within 2^22 us (4.19 s) of it, so the limit is exact for every SP start up to
2^31 us ahead. MPDU i fits when limit is not negative and its end offset is at
most limit. Every MPDU fits when no SP is scheduled (SP_STATUS[0] = 0), or when
the A-MPDU's flow is a member flow of the next SP.

The cut value has a count k and a no-cut flag:

- no-cut is 1 when the latest MPDU of the A-MPDU fits. k is then the number of
  MPDUs received, at most W.
- Otherwise k is one more than the highest index i < W whose MPDU fits, or 0 when
  none of MPDUs 0 to W-1 fits.

A new MPDU event, or a change of the SP start, changes the cut register in the
next core cycle after the event leaves the crossing or the SP start register
changes.

4.3 Cut commands
----------------

lnkN_cut_data carries the cut value. Its fields are listed below.

======= =========================================================================
Bits    Field
======= =========================================================================
[6:0]   k, the number of leading MPDUs that may be sent
[7]     no-cut, the whole A-MPDU fits
[11:8]  tag of the A-MPDU, from its START event
[15:12] zero
======= =========================================================================

A command is made after the first MPDU event of every A-MPDU, and after every
later change of the cut value while the A-MPDU is open (up to its END). CUT_COUNT
counts the commands made. Commands enter a crossing queue of four entries and every
command in the queue is delivered, in order, with valid and data held until the
link accepts it. While the queue is full, the newest command waits in the
truncation unit and replaces an older waiting command of the same A-MPDU, so
intermediate values can be lost but the last value of every A-MPDU is delivered.
A START drops a waiting command of the previous A-MPDU. Commands caused by MPDU
events taken before a START are still made, counted and tagged with the previous
A-MPDU. If one of them waits because the queue is full, the first command of the
new A-MPDU can replace it.

4.4 Cut command latency
-----------------------

The cycles from an MPDU event to its command are fixed when the cut path is
idle. Let an MPDU event of an open A-MPDU be accepted at lnkN_mpdu on lnkN_clk
rising edge L0, and let it change the cut value or be the first MPDU event of
its A-MPDU, so that it makes a command. If, at L0, lnkN_cut_valid is low, no
earlier command is in the crossing queue or waiting in the truncation unit and
no earlier event is still in the event crossing, and if the SP start and
BA_RESPONSE do not change before K3 and no reset or reset handshake of the link
or the core is under way, then:

- C1 is the first core_clk rising edge after L0, and C2 to C6 the five core_clk
  rising edges that follow it;
- K1 is the first lnkN_clk rising edge after C6, and K2 and K3 the two lnkN_clk
  rising edges that follow it;
- lnkN_cut_valid rises with K3, carrying the event's command on
  lnkN_cut_data, and is low from L0 up to K3.

"After" means strictly later: an edge at the same instant as the one before it
in this list does not count. The six core cycles are two for the
synchronizer, one to take the event from the crossing, one for the cut
register, one to make the command and one to write it into the crossing
queue; the three link cycles are two for the synchronizer and one for the
output register. At 800 MHz and a lnkN_clk period T, the time from L0 to K3 is
therefore more than 6.25 ns + 2T and at most 7.5 ns + 3T. The retry port has no
effect on these edges.

4.5 Cut command latency from an SP start change
-----------------------------------------------

A change of the next SP start also reaches the cut port on fixed edges when the
link's schedule engine and cut path are idle. The events that move the next SP
start are listed below, with the core_clk edge O from which the latency is
counted and the number of edges D from O to the first edge at which the walk
can start.

============ ====================================================== ===
Event        Edge O                                                 D
============ ====================================================== ===
Descriptor   the core_clk edge that takes a SCHED_WRITE or          1
             SCHED_ENABLE for the link on desc_tdata
TSF load     the first core_clk edge after the ctl_clk_out edge at  1
             which axil_bvalid rises for a TSF_HI write
SP end       the core_clk edge at which TSF[31:0] takes the value   2
             wake time + SP duration of the SP in force, when no
             other valid entry's SP ends earlier
============ ====================================================== ===

The TSF holds a loaded value from the edge O of its load and takes the loaded
value plus m at edge O + m x TSF_PRESCALE, so the edge at which it reaches an
SP end can be counted from the write response of the last load.

Let an A-MPDU be open on lnkN with at least one MPDU event taken, on a flow that
is a member flow of the next SP neither before nor after the change, and let the
change alter its cut value. At O the cut path must be idle as in section 4.4,
and the link's engine must be at rest, with no other table write, valid-bit
change, TSF load or SP end of any valid entry of the link in the 300 core cycles
before O. No valid entry with a non-zero interval may be an interval or more past
the end of its SP, so that each is advanced by a single add (section 3.1). From O
up to K3 nothing else may change (no other descriptor, MPDU event on the link,
TSF_HI or BA_RESPONSE write for the link, reset or reset handshake). Then:

- W is the first core_clk rising edge from O + D on at which desc_tready is
  high. desc_tready is low while the clock gate of the shared region, which
  holds the engine, is closed, so W is O + D when that region is clocked and
  one edge later when its gate has closed.
- S is W + 66 + n, where n is the number of valid entries with a non-zero
  interval whose SP has ended when the walk starts. This holds when every
  valid entry of the link is numbered 60 or lower. The SP start register,
  read as SP_START, and the cut limit take the new start at S.
- C1, C2 and C3 are the three core_clk rising edges after S. The cut register
  takes the new value at C1, the command is made at C2 and written into the
  crossing queue at C3.
- K1 is the first lnkN_clk rising edge after C3, and K2 and K3 the two
  lnkN_clk rising edges that follow it.
- lnkN_cut_valid rises with K3, carrying the new command on lnkN_cut_data, and
  is low from O up to K3.

"After" has the meaning of section 4.4. The 66 edges are one for each of the 64
entries that the walk scans, one to read the member flows of the chosen entry
and one to load the next SP. Each entry written back takes the table port for
one edge and holds the scan, which adds one edge. A valid entry numbered above
60 is still being read and compared when the scan ends, so S can then fall up
to three edges later, at most W + 69 + n.

The edges from O to C3 in the common cases are listed below. A descriptor is
taken only while the shared region is clocked, so it has no gated case.

=================================== === ============ ===============
Event                               n   C3, clocked  C3, gate closed
=================================== === ============ ===============
Descriptor, no SP ended             0   O + 70
TSF load past one repeating SP end  1   O + 71       O + 72
SP end of a repeating entry         1   O + 72       O + 73
=================================== === ============ ===============

Under these conditions, also with valid entries above 60, C3 is at most
O + 75 + n. n is at most 64, so the command enters the crossing queue within
139 core_clk edges of O. At 800 MHz and a lnkN_clk period T, the time from O to
K3 is more than 1.25 ns x (C3 - O) + 2T and at most 1.25 ns x (C3 - O) + 3T.

5 BlockAck records and reconciliation
=====================================

5.1 Beats
---------

A BlockAck record is five 64-bit beats on lnkN_ba_data, with lnkN_ba_last high on
the fifth. Beat 0 carries the flow in [5:0] and the starting sequence number SSN in
[27:16]. Beats 1 to 4 carry the bitmap, beat k holding bitmap bits 64(k-1) to
64k-1. Bitmap bit j acknowledges SN (SSN + j) mod 4096. Bits not listed are
ignored. Bits [63:59] of beat 0 and bits [45:41] of an END event are ignored
even where a later release lists them, because the block writes its own order
stamps there. A record whose last beat is
not its fifth, or whose fifth beat does not have lnkN_ba_last, is dropped up to and
including the next beat with lnkN_ba_last, and counted in BA_DROPS. The dropped
record keeps its place in the order of section 5.3, so lnkN_ba_ready can stay low
after it until the link's earlier ENDs are done.

5.2 Scoreboard
--------------

The block keeps, for each link and flow, a window start SN and a 256-bit
scoreboard row. Bit (SN mod 256) of the row is set while MPDU SN has been sent and
is waiting for its BlockAck. Three operations change a row.

- MARK is made from the END event. It sets the bits of the sent MPDUs, SN to
  SN + n_sent - 1, and releases the MPDUs that were cut, SN + n_sent to
  SN + total - 1 (total being the number of MPDU events), to retry at once. An
  A-MPDU that was cut completely is therefore released whole.
- BA is made from a BlockAck record. A set bit at position p stands for the SN s
  from the window start ws to ws + 255 with s mod 256 = p. With
  d = (SSN - ws) mod 4096, a BlockAck with d of 2048 or more is older than the
  window and changes nothing. Otherwise each set bit is released as
  unacknowledged when (s - ws) mod 4096 is less than d, is cleared when bitmap
  bit (s - SSN) mod 4096 is 1, and is released when that bit is 0. The window
  start becomes SSN, and the row is left empty. A BlockAck for a flow with nothing
  outstanding releases nothing.
- SETUP is made from FLOW_SETUP or FLOW_TEARDOWN (section 3.2).

A released MPDU's bit is cleared in the same operation, so an MPDU is released at
most once for each time it is marked. Every SN of an A-MPDU must lie within the
256 SNs from its flow's window start. The result of a MARK for other SNs is not
defined.

5.3 Order and latency
---------------------

Operations on one link take effect in this order:

- MARK of an A-MPDU before any BlockAck of that link whose first beat was sent
  after that A-MPDU's END was accepted.
- BlockAcks of one link in arrival order, and MARKs of one link in END order.
- SETUP operations in descriptor order. A SETUP and a BA or MARK of the same flow
  that are waiting together may be taken in either order. The host must not set
  up a flow while its traffic is in flight if it needs a defined result.

A dropped END (section 4.1) and a dropped record (section 5.1) keep their place in
this order without an operation of their own. Any number of them may arrive while
an operation waits.

Operations on one flow are never merged or lost, however close together they
arrive. A BA record is written to its scoreboard at most 7 core cycles after its
crossing output, the first cycle in which the record is complete and in order,
counted as cycle 1. This holds while the release queue has room, because a
stalled retry port stops reconciliation. The reconciliation pipeline sustains
one BlockAck every 4 core cycles over all links.

6 Retry descriptors
===================

Every released MPDU becomes one retry descriptor on retry_data. Its fields are
listed below.

======== ========================================================================
Bits     Field
======== ========================================================================
[11:0]   SN
[17:12]  flow
[19:18]  link
[31:20]  zero
[63:32]  TSF[31:0] of the link when the MPDU was released
======== ========================================================================

Descriptors of one link and flow leave in release order, and within one operation
in increasing SN order from the window start (BA) or the first cut SN (MARK). The
list of a link and flow has index 64 x link + flow. Non-empty lists are served
round-robin in increasing index, starting after the list served last. The retry
queue manager holds 256 descriptors. While it is full, releases wait and the
reconciliation pipeline stops taking operations, even those that release nothing,
so no descriptor is lost. The TSF in a descriptor is taken when it enters its list.
The port sustains one descriptor every 4 core cycles while retry_ready is high.

7 Quiet elements
================

For each link the block offers a quiet element for that link's next beacon on
quietN_data. Its fields are listed below.

======== ========================================================================
Bits     Field
======== ========================================================================
[7:0]    quiet count
[15:8]   quiet period
[31:16]  quiet duration, TU
[47:32]  quiet offset, TU
[63:48]  TBTT[25:10] of the next beacon
======== ========================================================================

A TU is 1024 us. Let T_b be the next TBTT, S the next SP start, D its duration and
B the beacon interval in us (BEACON_INT x 1024). The element is sent in the beacon
at T_b. With k = floor((S - T_b) / B) the SP starts in the beacon interval that
begins at T_b + k B, and the fields are

- count = k,
- offset = floor((S - T_b - k B) / 1024), counted from T_b + k B,
- duration = ceil((S + D - T_b - k B - 1024 offset) / 1024),
- period = interval / B when the SP's interval is a non-zero multiple of B and the
  quotient is at most 255, else 0.

A count of 0 is reserved, so the beacon at T_b cannot name an SP that starts
before T_b + B (k = 0). The element then announces the SP's repetition one period
later, with count = period and the offset and duration above.

No element is offered when QUIET_CTRL[0] is 0, when BEACON_INT is 0, when no SP
is scheduled, when S is before T_b, when k exceeds 255, or when k and the period
are both 0. The next TBTT is loaded by NEXT_TBTT. While TSF[31:0] - T_b, read as
a signed 32-bit value, is 0 or more, T_b advances by B once per core cycle, so
after core reset (TSF and T_b both 0) it reads B. After a TSF load forward or a
NEXT_TBTT write in the past, T_b takes one core cycle for each beacon interval
that it is behind, and NEXT_TBTT and the elements offered meanwhile show TBTTs
that have passed. NEXT_TBTT is therefore to be written after a TSF load. T_b
does not advance while the register file is in reset, so it takes the beacon
interval that the reset gives. An element is offered when it differs from the
last one offered, or when no element was due since that one.
Unlike the other output streams, quietN_data can change while quietN_valid is
high, because a newer element replaces one that has not been accepted, and
quietN_valid falls when no element is due.

8 Registers
===========

Addresses are byte offsets, and address bits [1:0] are ignored. A mapped address
answers OKAY, and an unmapped one answers SLVERR with read data 0. Writes to
read-only registers are ignored with OKAY. Bits not listed read 0. A byte without
its write strobe keeps its previous value (for NEXT_TBTT, TSF_LO and TSF_HI, the
value last written). The global registers are listed below.

====== ============== ==== =========== ==============================================
Offset Name           Type Reset       Content
====== ============== ==== =========== ==============================================
0x000  ID             RO   0x52545701  block identifier
0x004  TSF_PRESCALE   RW   800         [15:0] core cycles per TSF us (0 acts as 1)
0x008  GATE_HOLD      RW   16          [7:0] idle core cycles before a gate closes
0x00C  STATUS         RO               [0] clearing done, [3:1] reset handshake
                                       busy on lnk6, lnk5, lnk2
0x010  DESC_ERRORS    RO   0           descriptors with an unknown code or link 3
0x014  SETUP_COUNT    RO   0           SETUP operations done
0x018  RELEASE_COUNT  RO   0           descriptors released to retry lists
0x01C  RETRY_COUNT    RO   0           descriptors sent on the retry port
====== ============== ==== =========== ==============================================

Each link has the registers below at base 0x100 (lnk6), 0x200 (lnk5) and 0x300
(lnk2).

====== ============== ==== ======= ==================================================
Offset Name           Type Reset   Content
====== ============== ==== ======= ==================================================
0x00   BA_RESPONSE    RW   48      [15:0] BlockAck response time, us
0x04   BEACON_INT     RW   100     [15:0] beacon interval, TU
0x08   NEXT_TBTT      RW   0       write loads the next TBTT, read returns it
0x0C   TSF_LO         RW   0       write stages TSF[31:0], read returns TSF[31:0]
                                   and takes a snapshot of TSF[63:32]
0x10   TSF_HI         RW   0       write loads the TSF with the staged low word,
                                   read returns the snapshot, which ctl_rst_n
                                   clears to 0
0x14   QUIET_CTRL     RW   1       [0] quiet element output enable
0x18   SP_START       RO   0       TSF[31:0] of the next SP start
0x1C   SP_STATUS      RO   0       [0] an SP is scheduled
0x20   BA_COUNT       RO   0       BA operations done
0x24   MARK_COUNT     RO   0       MARK operations done
0x28   CUT_COUNT      RO   0       cut commands written
0x2C   BA_DROPS       RO   0       BlockAck records dropped
0x30   EVENT_ERRORS   RO   0       MPDU events dropped or reserved
====== ============== ==== ======= ==================================================

Counters are 32 bits wide and wrap. They count on core_clk next to their events, so
an event of one core cycle is never missed. ctl_rst_n returns every RW register to
its reset value and changes neither the counters, the TSF nor the next TBTT.
core_rst_n clears the counters, the TSF and the next TBTT and leaves the RW
registers as they are. A TSF load restarts the prescaler. STATUS[0] is 0 from core
reset until the clearing is done.

9 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one address or
resource.

================================== ==============================================
Requests                           Outcome
================================== ==============================================
BA, MARK and SETUP on one flow     Taken one at a time in the order of section
                                   5.3. Each sees the row left by the one before,
                                   however close together they arrive.
Enqueue and dequeue on one retry   The dequeue returns the oldest descriptor. An
list in one slot                   empty list that receives one returns it on the
                                   next dequeue. Nothing is lost or repeated.
Host SCHED_WRITE and the engine's  The host write wins. The engine's update of
update of one row                  that entry is cancelled and the entry keeps
                                   the host's value. The walk runs on, and the
                                   next walk evaluates the entry.
AXI4-Lite write and read of one    When both are accepted in the same ctl_clk
register                           cycle the read returns the value before the
                                   write.
Counter read while its event fires The read returns the count before or after the
                                   event, never a mixture.
TSF_LO read while TSF carries      TSF_LO and TSF_HI together give one TSF value.
Descriptor, BlockAck or MPDU event The region wakes and the transfer completes
arriving while its region's clock  exactly once. desc_tready is low until the
gate is closed                     region is clocked again.
Two links' BlockAcks completing in All are reconciled, each within 7 core cycles
the same cycle                     of its crossing output.
================================== ==============================================

10 Resets of one domain
=======================

Each domain can be reset alone. The table below gives what each reset does.

============ ===================================================================
Reset        Effect
============ ===================================================================
core_rst_n   Clears every core_clk register, the TSFs, counters, schedule valid
             bits, window starts and the retry lists. After release every
             scoreboard row and queue-state word is cleared before desc_tready
             rises (STATUS[0]). Each link crossing is emptied through its reset
             handshake. The link side then drops a cut command not yet accepted.
             lnkN_mpdu_ready, lnkN_ba_ready and lnkN_cut_valid are low from the
             assertion until the handshake ends.
ctl_rst_n    Returns the RW registers to their reset values and clears the TSF_HI
             snapshot. The TSFs and next TBTTs keep running. Core traffic goes
             on.
lnkN_rst_n   Clears the lnkN_clk side of that link's crossing. The core side
             drops that link's partial BlockAck beats, every MARK of the link
             that reconciliation has not taken (the open A-MPDU's and those of
             A-MPDUs that ended before the reset), and every event and beat in
             the crossing. The MPDUs of those A-MPDUs are neither marked nor
             released, so the host sets the link's flows up again after a link
             reset. Other links go on.
============ ===================================================================

While a reset is asserted, no port behind it completes a transfer: ready and valid
outputs are low from the first edge. While a link crossing's reset handshake runs
(STATUS[3:1]), lnkN_mpdu_ready, lnkN_ba_ready and lnkN_cut_valid are low. The first
transfer after a reset can complete on the first edge at which the outputs are high
again. After a reset of either side, MPDU events are dropped until the next START,
and a BlockAck record that was cut short is dropped by the five-beat rule of
section 5.1. Only records dropped by that rule count in BA_DROPS, and beats
dropped by the reset handshake do not. A complete record that starts after the
reset is reconciled.

At power-up, core_rst_n and every lnkN_rst_n are held asserted together for at
least four cycles of the slowest link clock. Every crossing then starts from its
reset state, as described in the pewaukee-rtwt Specification, section 4.4.

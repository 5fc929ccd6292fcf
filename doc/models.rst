======
Models
======

The BlockAck reconciliation and retry protocol is checked with two Murphi models
before the RTL of ba_recon and retry_mgr. The message model follows one flow's
MARK, BA, SETUP, release and retry messages through one link crossing, with the
crossing's reset handshake. The pipeline model follows ba_recon cycle by cycle,
with its scoreboards, window-start table and release-space reservation. Both are
written for rumur and run by ``make model``, which generates each verifier,
compiles it with ``cc -O2 -mcx16`` and fails on any failed property, deadlock,
cover that is never hit, or a run longer than five minutes.

A second pipeline model, ``model/murphi/recon_pipe.m``, is described in Pipeline
Model of the Implemented Arbiter. It holds the arbiter as the RTL implements it
(BAs ahead of MARKs, the longest wait first, ties round-robin, four release
credits) at two links, with the stamp order of MARK and BA and the data path.
The pipeline model below counts the latency of a BA from the cycle in which its
record is complete, also while it waits behind a MARK of its link, and that MARK
carries its wait. ba_recon sees a record only once it is in stamp order, so the
RTL and the second model count from the first cycle in which the record is
complete and in order, and place every MARK after the waiting BAs. Counterexample
5 below is removed in the RTL by the oldest-first arbiter. Counterexample 1 is
listed with its state in Design Review.

Both models use the smallest sizes at which requests collide, and idle fields are
undefined so that they do not multiply the states. In the message model every path
of the environment is finite, so a state without a move is reported as a deadlock.
The pipeline model's clock never stops, so it checks progress with a bound instead.

1 Message model
===============

``model/murphi/messages.m`` holds the MAC and its peer on the link side, the
link's MPDU event and BlockAck crossings, trunc_unit, ba_assembler, ba_recon,
retry_mgr and the host. ba_recon and retry_mgr act in whole steps here; their
timing is the subject of the pipeline model.

trunc_unit takes every MPDU event at once. An END takes the MARK register, and an
END with no A-MPDU open takes it as a no-op entry, which trunc_unit finishes in
its turn without an operation. The finished END count crosses back to the link
side through its own synchronized copy, and the MAC pushes an event only while
that copy shows a free MARK place, as the link port's credit does in the RTL.

1.1 Sizes
---------

The sizes below scale the design down so that an SN and one four positions away
share a scoreboard position, and two A-MPDUs fill the window. Each is set by the
constant named in the table.

==================== ================ ============ ===============================
Quantity             Constant         Model        Design
==================== ================ ============ ===============================
SN space             SN_SPACE         8            4096
Row and bitmap       ROW              4            256
MPDUs per A-MPDU     AMPDU_MAX        1 or 2       up to 256
Crossing depth       FIFO_DEPTH       2 entries    set in link_cdc
BlockAck beats                        2            5
Retry list           POOL             3 entries    256 descriptors
Release records      RECORDS          2            4
Order stamps         STAMP_SPACE      modulo 4     modulo 32
MARK places          MARK_PLACES      1            4
First set-up SSN     SETUP_SSN_WRAP   6            any
Later set-up SSN     SETUP_SSN_ALIAS  2            any
==================== ================ ============ ===============================

ORDER_BY_STAMP and POINTER_CHECK are true. Section 3 gives the counterexample
that each of them removes.

Four start states give the environment one budget each, so that every path ends.
Once a budget is spent the peer may still send BlockAcks and the host may still
set the flow up again, as long as an SN is waiting for them. The budgets are
bounded by AMPDUS (2), BLOCKACKS (1), SETUPS (2), LINK_RESETS (2) and CORE_RESETS
(1).

==================== ======== ========== ======== =========== ===========
Start state          A-MPDUs  BlockAcks  Set-ups  Link resets Core resets
==================== ======== ========== ======== =========== ===========
two A-MPDUs          2        0          1        0           0
flow set up again    1        1          2        0           0
link and core reset  1        1          1        1           1
link reset twice     1        0          1        2           0
==================== ======== ========== ======== =========== ===========

The two-A-MPDU run has no BlockAck of its own, so the peer answers only after both
A-MPDUs are sent. With one BlockAck the run did not finish within five minutes on
four threads. Section 1.5 gives what this leaves out.

1.2 Properties
--------------

Each SN carries a ghost custody (idle, in flight, being marked, outstanding,
released) and the model keeps the order in which SNs were released. The
properties below are checked in every state or at every step.

=============== ===================================================================
Property        Check
=============== ===================================================================
Ownership       A scoreboard bit is set exactly when one outstanding SN maps to it,
                and every outstanding SN lies in the window [ws, ws + row).
Data            A MARK marks only SNs in flight and releases only its cut SNs. A BA
                finds an outstanding SN behind every set bit. The serializer, the
                flush and the retry port find every SN released and not yet
                delivered, so no SN is released twice or delivered twice.
Order           Retry descriptors leave in release order. An END is joined only to
                its own START, and a BlockAck only to its own header beat.
Crossing        No entry is read before it is written or written twice. Once both
                sides run again after a handshake, the pointers agree with the
                entries held.
Unexpected      A START inside an open A-MPDU, a header beat inside a record, an END
message         that meets a taken MARK register, a MARK outside the window or on an
                outstanding position, and a release of an SN that is not
                outstanding are errors.
Progress        Every path ends with every SN back with the MAC, the release
                records, list and MARK register empty (deadlock on stuck states).
=============== ===================================================================

1.3 Results
-----------

The verifier runs on four threads. The runs below were measured with the constants
of section 1.1 on a machine shared with other jobs, so the times can vary by some
tens of percent. The full run is that of ``make model`` on the models of commit 0f8915a, and the
last two set one constant each to false in a copy of the same file.

==================== ============ ============ ======== ============================
Run                  States       Rules fired  Time (s) Result
==================== ============ ============ ======== ============================
messages.m           10,382,134   50,536,140   192      no error
ORDER_BY_STAMP false 23,041       48,298       0        MARK outside the scoreboard
                                                        window (counterexample 1)
POINTER_CHECK false  101,681      263,262      1        stale MPDU event read
                                                        (counterexample 2)
==================== ============ ============ ======== ============================

The earlier budget, with one BlockAck in the two-A-MPDU run, is compared below.
On four threads its full run was stopped at the five-minute limit with 11.9
million states explored and about 350,000 still queued. The single-start runs
were made with the other three start states removed. The two earlier rows were
measured before the model had no-op MARK entries and the MARK place credit, and
the last row on the model of the table above.

========================== ============ ============ ======== ========
Run                        States       Rules fired  Time (s) Threads
========================== ============ ============ ======== ========
earlier budget, full       13,214,756   52,300,803   77       15
two A-MPDUs alone, earlier 8,255,065    29,589,992   199      4
two A-MPDUs alone, now     1,562,899    6,078,217    31       4
========================== ============ ============ ======== ========

Every cover is hit, among them a BA releasing SNs before its SSN and inside its
window, a flush dropping listed SNs, a SETUP dropping outstanding SNs, a MARK
waiting for an earlier BlockAck and a BlockAck waiting for an earlier MARK, an
issue waiting for release space, and a handshake ending while a pointer copy is
still stale.

1.4 Decisions
-------------

The model needed the rules below, which the specification did not give.

- MARK and BA of one link are ordered by stamps. At the link port, link_cdc
  counts ENDs and BlockAck header beats (two bits each here, cleared by the
  handshake). An END carries the count of headers accepted before it, and a
  BlockAck record the count of ENDs accepted before its header. ba_recon issues a
  MARK only when the link's finished BlockAcks equal its stamp, and a BA only when
  the link's finished ENDs equal its stamp. An END dropped by trunc_unit is a
  no-op entry of the MARK register and is finished under the same rule as a MARK,
  so no count runs ahead of a waiting stamp. A tail without its header is not
  counted, because its header was counted before the handshake cleared the
  counts.
- The link side stops taking events while its synchronized copy of the finished
  END count shows every MARK place taken, so an END never waits in the crossing
  ahead of later events. The copy must read zero, like the pointer copies, before
  the link side ends its part of a handshake.
- The request of the side in reset rises only when it sees the acknowledge of the
  previous handshake low. Each side ends its part of the handshake (request or
  acknowledge falls) only when its synchronized copy of the other side's pointer
  reads zero.
- A SETUP of link N takes effect only while link N's crossing is out of its
  handshake. After a core reset or a reset of link N, the flows of link N are set
  up again before the MAC sends on them, because the MARKs and BlockAcks in flight
  are lost.
- Every SETUP, set-up and tear-down alike, returns the flow's retry list to the
  free list after the releases issued ahead of it. A descriptor already at the
  retry port still leaves.
- The MAC sends an SN only within [S, S + 256), S being the SSN of the latest
  BlockAck that it passed to the block for that flow, or the SETUP's SSN. The peer
  answers only between A-MPDUs and acknowledges only MPDUs that were sent.
- The host sets a flow up only while nothing of the flow is in flight.

1.5 Left out
------------

The cut crossing and its commands, the MPDU events between START and END (the
count of MPDUs travels in END), BlockAck records that ba_assembler drops as
malformed, the TSF fields of descriptors, the other links and flows, Gray-code
values seen during a pointer jump (a copy is always an old or the current value),
and BlockAck SSNs more than one row ahead of the window or behind it. At SN space 8
with a row of 4 there is no room between "ahead of the window" and "behind it", so
the rule for d of 256 or more is not exercised.

Compared with the earlier budget, no run has two A-MPDUs with a BlockAck before
or between them. The second A-MPDU is therefore never sent into a window that the
peer moved while SNs of the first were still outstanding, marked or queued, and the
stamp order of END, BlockAck and a second END on one link is not checked. A
BlockAck ahead of a single A-MPDU is still checked in the other start states.

The MAC sends only SNs that are not outstanding, so no MARK meets the bit of a cut
SN that an earlier A-MPDU left set. That clear is checked in the pipeline model of
the implemented arbiter.

2 Pipeline model
================

``model/murphi/recon_pipeline.m`` holds ba_recon cycle by cycle: the arbiter, the
C1 to C4 stage registers, the bypass, the scoreboards, the window-start table and
the release-space reservation of retry_mgr. One core cycle is an arrival step for
each link, one for desc_ingress, and the clock edge.

2.1 Stages
----------

The model does the work below in each cycle.

===== ===========================================================================
Cycle Work in the model
===== ===========================================================================
C1    arbitration, window-start lookup, hazard compare, scoreboard read, place in
      the release queue taken
C2    read data registered, or, when an operation on the same scoreboard and flow
      was issued two cycles earlier, the row being written in this cycle
C3    row and window start from the C4 register when an operation on the same
      scoreboard and flow was issued one cycle earlier, merge
C4    scoreboard and window-start write, release record queued or its place
      returned
===== ===========================================================================

2.2 Sizes and abstraction
-------------------------

The model keeps three links with two flows on lnk6 and one on lnk5 and lnk2, and
three places in the release queue. A row or window start is held as the number of
operations on its link and flow issued after the one that wrote it. A value is
current when it reads zero at issue, and an operation in C3 must see exactly its
own count plus one. Since every result is a function of its input row and the
operation's own fields, this checks the data of every operation for any contents.
The merge itself is checked with real rows in the message model.

The environment below is the one under which the bound is claimed.

==================================== ===============================================
Assumption                           Value
==================================== ===============================================
BlockAck records of one link         at most one every 5 cycles, grant to next
                                     record (five beats)
MARKs of one link                    at most one every 5 cycles
MARK ordered before a BA             its END reached the core before the record's
                                     header, so it has waited 4 cycles or more
                                     when the record completes
SETUP                                any cycle, lnk6
retry_mgr frees a record             any cycle
==================================== ===============================================

2.3 Properties
--------------

The properties below are checked in every state.

=============== ===================================================================
Property        Check
=============== ===================================================================
Data            The row and window start used in C3 are those left by the
                previous operation on that link and flow, and every table is
                current whenever the pipeline is empty.
Scoreboard port No read is issued to the scoreboard being written in C4.
Reservation     Free places, queued records and operations in flight always add up
                to the queue depth.
Latency         A BA is issued by the fourth cycle in which its record is complete
                at the crossing output, so it is written by the seventh. A BA is
                exempt when a release record waited in retry_mgr during its wait or
                the wait of the MARK ahead of it.
Progress        Every waiting request is issued within 12 cycles once arrivals
                stop and retry_mgr frees its records.
=============== ===================================================================

2.4 Results
-----------

The run below is that of ``make model`` on the models of commit 0f8915a, on four threads, with
the machine shared with other jobs.

============================== ============ =============== ========
Model                          States       Rules fired     Time (s)
============================== ============ =============== ========
recon_pipeline.m               46,306,931   94,862,776      200
============================== ============ =============== ========

Every cover is hit, among them the bypass from the C4 register, the capture of
the row being written in C2, both in one operation, an issue held by the collision
rule, three BAs waiting in one cycle, and a BA written in its seventh cycle.

2.5 Decisions
-------------

- The latency is counted from the first cycle in which the record is complete at
  the crossing output, not from its pop, so the wait for a grant counts against
  the limit of seven.
- BAs, and MARKs that a BA of their link waits for, share the top priority. Among
  them the BA that has waited longest goes first, and a MARK carries the wait of
  the BA behind it. Ties go round-robin. Other MARKs come next and SETUP last.
- An operation on the same scoreboard and flow two cycles ahead is taken in C2
  from the row being written, into the read register beside the macro. A register
  holding the previous cycle's write, selected in C3, gives the same value.
- Each issue takes a place in the release queue, which returns at C4 when the
  operation releases nothing. Three places keep one issue per cycle.

2.6 Left out
------------

The data path of the merge (checked in the message model), SETUPs on lnk5 and
lnk2, a second flow on lnk5 and lnk2, the order of SETUP against BA and MARK of
the same flow, and the ba_assembler and trunc_unit timing that brings records and
MARKs to the arbiter, which is replaced by the assumptions of section 2.2. With
MARKs allowed in every cycle the bound is not met, and the model does not claim it
there.

3 Counterexamples
=================

The counterexamples found are listed below. Numbers 1, 2 and 5 come back when the
constant named is set to false, and number 6 when CREDITS is set to 2. Numbers 3
and 4 were removed by the handshake and SETUP rules of section 1.4.

=== ============== ==================================================================
No  Model, setting Failing sequence
=== ============== ==================================================================
1   messages,      The flow is set up at SN 2. The peer's BlockAck (SSN 5) has its
    ORDER_BY_STAMP header in the crossing. The MAC sends SN 5 and 6, inside its new
    false          window. The END reaches the core first, and ba_recon, taking the
                   waiting MARK first, marks SN 6 outside the scoreboard window
                   [2, 5]. The same happens when the pipeline stalls on release space
                   long enough for the next A-MPDU's END to arrive.
2   messages,      A link reset with a START still unread. The core clears its read
    POINTER_CHECK  pointer and acknowledges, the link clears its write pointer and
    false          drops its request. The core sees the request fall while its copy
                   of the write pointer still reads 1, drops its acknowledge and
                   reads the START a second time.
3   messages,      A second link reset asserted before the core's acknowledge of the
    request rises  first has fallen. The link takes the old acknowledge for the new
    on stale ack   one, clears its pointers and resumes, and the core's late
                   acknowledge then clears the read pointer under new entries.
4   messages,      Core reset, and the host's SETUP (SSN 6) is taken while the link
    SETUP during   has not yet seen the core's request. The MAC's next BlockAck (SSN
    handshake      1) is accepted and then discarded by the handshake, so the MAC's
                   window is [1, 4] and the scoreboard's [6, 9]. The next A-MPDU at
                   SN 1 and 2 is marked outside the window.
5   pipeline,      A lnk5 BA held one cycle by the collision rule loses its next two
    ORDER_BY_WAIT  turns to MARK and BA pairs of lnk2 and lnk6 and is issued in its
    false          fifth cycle, so it is written in its eighth.
6   pipeline,      With two places, at most two issues fit in three cycles. Three
    CREDITS 2      links complete together with a MARK ahead of the lnk2 BA, which
                   is issued in its fifth cycle.
=== ============== ==================================================================

4 Testbench cases
=================

Each counterexample becomes the testbench case below. Flows are set up with
FLOW_SETUP before the case starts, and retry_ready is high unless stated.

=== ================================================ ==================================
No  Stimulus at the ports                            Expected at the ports
=== ================================================ ==================================
1   Set up lnk6 flows 1 to 6 at SN 0 and lnk5 flow   256 descriptors for lnk6 flow 1
    9 at SN 100. Hold retry_ready low. On lnk6 send  (SN 0 to 255), one for each of
    an A-MPDU of 256 MPDU events on flow 1 with END  lnk6 flows 2 to 6 (SN 0), and
    n_sent 0, then one A-MPDU of one MPDU with       none for lnk5 flow 9. SN 104 to
    n_sent 0 on each of flows 2 to 6. On lnk5 send   107 are acknowledged by the last
    START flow 9 SSN 100, four MPDU                  BlockAck and never released.
    events, END n_sent 4, then a BlockAck flow 9
    SSN 100 with bitmap bits 0 to 3 set, then 2 us
    later START flow 9 SSN 104, four MPDU events,
    END n_sent 4. Raise retry_ready, wait for the
    port to drain, then send a BlockAck flow 9 SSN
    104 with bits 0 to 3 set.
2   With lnk2 flow 3 set up, push START flow 3 SSN   No cut command with the tag of
    10 and assert lnk2_rst_n for 2 lnk2 cycles in    the START sent before the reset,
    the same lnk2 cycle. Repeat over 50 phases of    and EVENT_ERRORS unchanged. The
    lnk2_clk against core_clk, with the              case needs a synchronizer model
    synchronizer models adding a destination cycle   that can add a cycle, or it
    at random to each crossing signal.               cannot show the fault.
3   Pulse lnk6_rst_n low for 2 lnk6 cycles, and      lnk6_ba_ready and lnk6_mpdu_ready
    again for 2 lnk6 cycles 4 core cycles after      low until both handshakes end.
    the first request falls. Then send an A-MPDU     Four descriptors SN 20 to 23,
    (START flow 5 SSN 20, four MPDU events, END      each exactly once, and BA_DROPS
    n_sent 4) and a BlockAck flow 5 SSN 24 with      and EVENT_ERRORS unchanged.
    bitmap 0.
4   Stop lnk5_clk, pulse core_rst_n, and send        Four descriptors, lnk5 flow 2,
    FLOW_SETUP lnk5 flow 2 SSN 6 as soon as          SN 300 to 303. A wrong result
    desc_tready rises. Restart lnk5_clk and, in the  shows SN 44 to 47 instead.
    first cycle with lnk5_ba_ready high, send a
    BlockAck flow 2 SSN 206 with bitmap 0. Then
    START flow 2 SSN 300, four MPDU events, END
    n_sent 4, and a BlockAck flow 2 SSN 300 with
    bitmap 0. The MAC side of the testbench sends
    only after the SETUP has taken effect, as the
    specification defines it.
5   On all three links, BlockAcks back to back at    The ba_recon latency assertion
    each link's highest rate, an END about 1 us      never fires, and every
    before each BlockAck header, and FLOW_SETUP on   descriptor appears exactly once.
    lnk6 flows at random, for 10,000 BlockAcks.
    Bitmaps release nothing, except every 50th.
5b  On lnk5, START flow 54, four MPDU events, END    Every BA is written within seven
    n_sent 4, and from the next lnk5 cycle its       cycles of its record's completion
    BlockAck with a bitmap that cycles through 0     (latency assertion silent). Each
    to 15. FLOW_SETUP of idle lnk5 flow 63. On lnk2  lnk5 BlockAck releases the SNs
    and lnk6, an A-MPDU of three MPDUs, its          that its bitmap leaves clear. lnk2
    BlockAck with every bit set from the next link   and lnk6 release nothing until a
    cycle, and the END of the next A-MPDU, on the    last BlockAck with bitmap 0
    other of flows 54 and 55, between header and     releases their trailing A-MPDUs
    last beat. The lnk5 last beat is swept over 7    whole.
    lnk5 cycles around the lnk2 and lnk6 last
    beats, lnk6 over 4 lnk6 cycles and the SETUP
    over 7 core cycles or left out, 224 runs.
6   The three links' last beats reach the crossing   Every BA is written within seven
    outputs in one core cycle, with a MARK of lnk2   cycles of its record's completion
    queued and an operation on lnk5 issued three     (latency assertion silent).
    cycles before.
=== ================================================ ==================================

5 Running the models
====================

``make model`` writes the generated verifiers and logs to ``build/model`` (set
``MODEL_BUILD`` to move them) and stops at the first model that fails. A
counterexample is printed as the sequence of rules with the state changes of each
step. Setting one of the constants in section 3 reproduces its counterexample.
One model is run alone with its log target, for example ``make
build/model/messages.log``.

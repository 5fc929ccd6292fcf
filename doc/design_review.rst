=============
Design Review
=============

The plan of pewaukee-rtwt was reviewed before any design work by reviewers who had
no part in it and who were given only the requirements and the plan. They worked
concrete cases through it, recomputed its budgets, and reported only faults that
they could show with a failing case. Findings D1 to D12 come from that review. The
plan was then fixed, and the fixed plan was reviewed again in the same way. The
second review gave cases S1 to S5, which were fixed in turn. The pewaukee-rtwt
Specification describes the design with every fix in place.

1 Findings
==========

Each finding is listed below with its failing case, severity, fix and the test or
run that covers it. Test names are runs of the testbench (``+test=NAME``) and cases
within them (``run/case``). The Murphi models are described in Models.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - W = 48 and a 64-MPDU A-MPDU. With the SP far away, and with the SP start
       just after MPDU 47 (the 48th), the unit registers 48 both times, so the TX
       controller cannot tell no cut from a cut after the 48th MPDU.
     - high
     - trunc_unit also keeps the end offset of the latest MPDU, beyond W too, and
       sets a separate no-cut bit when it fits.
     - ``trunc/beyond_window``, ``trunc/cut_at_window``, ``trunc/arriving``
   * - D2
     - The shared gate is closed with desc_tready registered high. A descriptor
       completes at the port on an edge that never reaches the register, so it is
       lost, and a held output valid repeats on every edge.
     - high
     - Ready and valid at a gated region's ports are ANDed with its registered
       enable. An arriving valid wakes the region and a pending output valid keeps
       it awake.
     - ``gating/desc_wake``, ``gating/ba_wake``, ``gating/quiet_stall``
   * - D3
     - lnk5 flow 9 leaves with SN 1,000 to 1,047 outstanding and is set up again at
       SN 0. Its first BlockAck releases SN 232 to 255, which the new flow never
       sent. After a core reset the rows keep old or unknown contents.
     - high
     - SETUP writes a zero row and the new window start through the same pipeline,
       and frees the flow's retry list in order. After a core reset every row and
       queue-state word is cleared before the feeding ports raise ready. Schedule
       entries count only through a valid map in flops.
     - message model, ``recon/flow_reuse``, ``recon/ba_nothing_outstanding``,
       ``retry/teardown_flush``, ``reset_core/after_clear``, four-state reset
       simulation, netlist runs with SRAM models started from random contents
   * - D4
     - With seven fixed stages and reads on one parity per scoreboard, a lone
       BlockAck on the wrong parity writes in cycle 8, and back-to-back records on
       one flow or two links on one parity take 9 or 10.
     - high
     - Four stages with the read requested in the cycle of the last beat. A record
       leaves its crossing only when granted, no issue goes to a scoreboard three
       cycles after the previous one, and the bypass covers issues one and two
       cycles apart.
     - pipeline model, RTL assertion that every BA writes within 7 cycles of
       leaving the crossing, ``recon/back_to_back_flow``,
       ``recon/ba_against_mark``, ``recon/three_links``
   * - D5
     - A one-cycle core strobe launched on a ctl_clk edge is gone by the next
       ctl_clk edge, so a ctl_clk retry counter counts all or none of the
       descriptors, depending on the divider phase.
     - medium
     - Counters and sticky bits are kept on core_clk beside their sources and read
       over the synchronous path.
     - ``+test=workload``, ``axil/counters_both_phases``
   * - D6
     - The lnk2 cut crossing is empty at pointer 5. core_rst_n alone clears the
       write pointer to 0, and lnk2 sees the change before any request, finds the
       FIFO not empty and sends a stale cut.
     - high
     - The side in reset freezes its pointer and requests. The other side drops its
       state, clears its pointer and acknowledges, and the side in reset clears its
       pointer on the acknowledge.
     - message model, ``reset_links/full_crossings``,
       ``reset_core/full_crossings``
   * - D7
     - lnk5 has delivered beats 1 to 3 of a BlockAck when lnk5_rst_n is asserted.
       ba_assembler then builds a record from old and new beats, and trunc_unit
       keeps the offsets of an A-MPDU that was cut short.
     - high
     - The handshake clears the link's ba_assembler, trunc_unit window and queued
       MARK. MPDU events are dropped up to the next START, and a record whose last
       beat is not its fifth is dropped.
     - message model, ``reset_links/mid_blockack``, ``reset_links/mid_ampdu``,
       ``reset_core/mid_blockack``, ``reset_core/mid_ampdu``
   * - D8
     - core_rst_n falls with desc_tvalid high, and desc_tready, a register with
       synchronous reset, is still high on the next edge, so the host retires a
       descriptor that is discarded.
     - medium
     - Every ready and valid output is the AND of its register and the
       synchronized reset, which asserts at once.
     - ``reset_core/valid_held``, ``reset_ctl/valid_held``,
       ``reset_links/valid_held``, ``reset_core/first_cycle``,
       ``reset_ctl/first_cycle``, ``reset_links/first_cycle``
   * - D9
     - The east column, 22 x 151 um, would be 81% full with link_cdc and
       trunc_unit before buffers and trees, and the north-centre zone leaves about
       1,150 um2 for a retry_mgr of 1,574 um2.
     - high
     - Zones are sized from the estimate at no more than 60% local use, with a
       34 um east column and a full-height retry and ingress zone.
     - first placement, with utilization per zone and the layout picture
   * - D10
     - Enable registers on the ungated spine see the clock at about 135 ps and the
       leaves at 325 ps, a skew of about 190 ps against 80 ps, and the TSF
       counters and synchronizers show the same spread.
     - high
     - Ungated registers hang on ungated branches balanced to the leaf latency.
       The enable path then keeps about 824 ps of slack at SS with no exception.
     - first clock tree run, skew over every core_clk sink including ungated ones,
       and the enable paths in its slack report
   * - D11
     - The link gates cannot sit west of the scoreboards, so the trunk is 250 to
       300 um. That gives 353 to 381 ps of insertion delay, and 371 to 400 ps with
       the 5% late derate, against 350 ps.
     - high
     - The three link gates sit together at the east end of the spine, the trunk
       rate is taken from the library, and the budget carries the derate (320 of
       350 ps).
     - first clock tree run, insertion delay per region at SS with derates
   * - D12
     - 1,127 SRAM inputs at five hold buffers each and about 4,900 buffers on shift
       paths add about 26% to 45,100 cells, so the block lands near 57,000
       instances.
     - medium
     - The HB delay cells are freed for hold repair, the estimate carries hold
       buffers on their own line, and W is set from the measured growth.
     - first placement and first clock tree run, placed instances and hold
       buffers by kind
   * - S1
     - Every MPDU of an A-MPDU is cut (n_sent = 0). MARK set the bits of sent and
       cut MPDUs alike and left their release to the BlockAck. No BlockAck comes
       for an A-MPDU that was not sent, so its MPDUs are never released.
     - high
     - MARK sets only the sent MPDUs' bits and releases the cut ones at once
       through its reserved release record.
     - message model, ``recon/full_cut``
   * - S2
     - The retry port stalls and the pipeline stops issuing. When it resumes, the
       BA has priority over the waiting MARK of its own A-MPDU and finds the bits
       not yet set. An unacknowledged MPDU is then not released with its
       BlockAck, and is lost when the flow sends no further BlockAck.
     - high
     - A link's waiting MARK is issued before that link's BA, with the BA's
       priority, and a BA waits while its link has a MARK queued.
     - message model, pipeline model, ``retry/stall_mark_order``
   * - S3
     - Two successive A-MPDUs have the same cut value. No command is sent for the
       second one, so the TX controller has no cut for it.
     - high
     - A command is sent after the first MPDU event of every A-MPDU, whatever the
       previous value, and carries the A-MPDU's 4-bit tag.
     - ``trunc/same_index``
   * - S4
     - lnk6_rst_n is asserted while the link and shared regions are gated off. The
       core side never sees a clock edge to drop its state and acknowledge, so the
       link hangs.
     - high
     - A synchronized reset request wakes the link region and the shared region
       and keeps both clocked until request and acknowledge have fallen.
     - ``reset_links/gated_region``
   * - S5
     - After a reset handshake the core side dropped beats up to the next
       lnkN_ba_last. When the link side was reset between records, that drop took
       the first complete BlockAck after the reset.
     - medium
     - Only a partial record (fewer than five beats) is dropped, by the five-beat
       rule. The unconditional drop up to the next lnkN_ba_last is removed.
     - message model, ``reset_links/first_blockack``,
       ``reset_core/first_blockack``

2 Findings after the review
===========================

The rows below were found after the plan was fixed, by the Murphi models, by
reading the RTL and by the first placement. They are listed with their state.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The retry port stalls for longer than SIFS and one PPDU. The MARK of the
       next A-MPDU is issued before the BlockAck of the previous one, whose zero
       bits then release the new SNs.
     - high
     - Fixed. link_cdc stamps each END with the count of BlockAck headers
       before it and each header with the count of ENDs before it, in
       reserved bits. A MARK or BA is offered to the arbiter only once the
       link's finished records or ENDs have reached its stamp, and the
       ``mark_pending`` hold is removed. The MARK queue grows from two to four.
       Every END takes a place in it, and lnkN_mpdu_ready closes after the END
       that takes the last place, so no END waits in the crossing ahead of the
       next A-MPDU's events.
     - ``retry/stall_next_ampdu``. With the order stamps bypassed in the RTL
       it fails, because the first BlockAck releases SN 12 to 20 of the
       second A-MPDU. ``+test=models`` counterexample 5 now passes. Before
       the fix it released lnk6 flow 1 SN 3 onward against an empty list.
       The pipeline model still describes the earlier rule.
   * - L2
     - The shared gate is closed while a link region is clocked. ba_recon grants
       a record combinationally, the crossing pops it, and ba_recon does not
       capture it.
     - high
     - Fixed. Record and MARK requests reach ba_recon only while the shared
       region's registered enable is set.
     - ``gating/ba_wake``
   * - L3
     - lnk5_clk is stopped through a core reset, and a SETUP of lnk5 is taken
       while the crossing handshake is still open. The first BlockAck after
       the clock starts is lost, so SN 300 to 303 are later released as 44
       to 47.
     - medium
     - Fixed. The link side saw the core reset and request only through
       two-flop synchronizers, which kept their old values while the clock
       was stopped, so lnk5_ba_ready was high on the first edges back and
       took the BlockAck header that the handshake then dropped. The core
       reset now reaches the link side through a reset synchronizer, which
       asserts without a clock edge, and the link ports are held while it is
       seen.
     - ``models/counterexample_4``. With the two-flop synchronizer it fails,
       releasing lnk5 flow 2 SN 44 in place of 300.
   * - L4
     - Counted from the cycle in which a record is complete, rather than from
       its grant, round-robin arbitration lets one BA wait so that it is written
       in its eighth cycle.
     - medium
     - Fixed after RTL freeze. The arbiter serves BAs ahead of MARKs and the
       longest-waiting BA first, with ties round-robin. The wait of each link's
       BA is counted from the cycle in which its record_valid rises, and the
       order of each pair of BAs is registered a cycle ahead. A BA that waits
       behind its own link's MARK is counted from the cycle after that MARK
       is taken, because ba_recon sees the record only once it is in stamp
       order. A BA held for release space or the clearing after reset is
       outside the bound, because the retry port may stall for any time.
     - pipeline model counterexample 5; ``recon_pipe.m`` with the implemented
       arbiter; the assertion in ba_recon that every BA is written within 7
       cycles of its record_valid, which fails on the round-robin arbiter in
       the ``models`` run (at 14.1 us, in ``models/counterexample_5``);
       ``models/counterexample_5_wait``, whose sweep reaches the
       sequence's timing at the ports but cannot show from them that the
       collision occurred
   * - L5
     - The first synthesis gives about 122,000 cells at W = 32 against the
       planned 50,000 placed instances. ASAP7 has no enable flop, so each of
       the 17,500 flops carries its own load multiplexer, and synthesis adds
       about 14,000 buffers.
     - medium
     - Open. W is set to 32, the value nearest the plan. Clock gating at
       synthesis was tried (Yosys clockgate after the enable flops are made
       explicit): with at least 8 flops a gate it gave 617 ICGx1 and 106,217
       cells, with at least 32 it gave 60 gates and 116,363 cells, against
       122,328 without. It was not taken, because several hundred fine gates
       below the four regional ones add a level to the tree, whose insertion
       delay and skew were then over their limits (run6). The planned tree
       has met them since run10 (release database, run12: 319.2 ps and
       50.4 ps at SS). The plan's size is corrected to about 125,000 cells;
       the locked limit of 100,000 cells still holds the first estimate, so
       the item stays on the project's pending list.
     - first placement (runs/)

   * - L6
     - Simulator seeds 5 to 9 of ``+test=reset_links`` stop with the lnk6
       BlockAck that follows the reset never reconciled (record 22 of seed 7).
       The default seed passes.
     - high
     - Fixed, in the testbench. The RTL reconciles the record. With seed 7 the
       lnk6 BA_COUNT reaches 22 at 4,625 ns, but the last register read of
       the run is at 4,251 ns. The BA_COUNT poller stops when the scenario of
       the reset link (lnk2) ends, while the lnk6 traffic still waits in
       ``wait_blockack_done`` for a count that only the poller updates. Seeds
       5, 6, 8 and 9 show the same, with the awaited count reached 40 to
       370 ns after the last read. The lnk6 record is late because its MARKs
       go first and the retry port drains one release every four cycles. The
       poller now runs until every traffic task has returned.
     - ``+test=reset_links +verilator+seed+1`` to ``+12``, all passing (not
       among the signed-off runs). With the order stamps bypassed in the RTL,
       so that the record waits behind MARKs again, the earlier testbench
       times out with 9 of these seeds and the fixed one passes all 12.
   * - L7
     - From an all-ones start both sides of a link crossing wait for each
       other's pointers to read zero, so the reset handshake never ends and
       STATUS[3:1] stays set.
     - high
     - Fixed. Each side clears its pointers whenever it sees the far
       acknowledge or is answering a request.
     - reset runs from zero, random and all-ones starts, and
       ``reset_start/link_before_core`` from all ones. With the clears
       limited to the handshake steps in the RTL, that case fails with
       STATUS at 0x5 after 3,000 cycles, while ``reset_links`` and
       ``reset_core`` from all ones still pass.
   * - L8
     - A cut command made on the edge that takes the next START is dropped, and
       the command of the last MPDU before that START is never made, so
       CUT_COUNT is one short.
     - medium
     - Fixed. The cut value and its tag are registered together, and a START
       drops only a command that is waiting.
     - ``trunc/event_errors``

   * - L9
     - In a four-state simulation of the synthesized netlist, started with
       every register unknown and every reset asserted for 40 core cycles, the
       link crossings' handshake states and pointers stay unknown, because they
       carry no reset. desc_tready, retry_valid and every link port's ready and
       valid then stay unknown too. Two-state starts from random values and from
       all ones recover.
     - high
     - Fixed. Each side samples the other side's reset through two flops.
       While both resets are seen asserted, it holds its request raised, its
       answer in the drop step and its pointers at zero, which is where the
       handshake would stand anyway. A reset of one side alone clears no
       pointer, and the L7 clears are kept.
     - ``scripts/xcheck.sh`` on a netlist of the fixed RTL: XCHECK PASS (a
       netlist of the previous RTL gave XCHECK FAIL, 400 cycles with an
       unknown control output). ``reset_core``, ``reset_links``, ``gating``
       and ``workload`` pass from zero, random and all-ones starts, run with
       assertions off because a ba_recon assertion fires before the first
       reset in the last two, as it did before the fix. Since the RTL
       assertions wait for each unit's first reset, the four runs also pass
       with assertions on from all ones and from one random start.

2.1 Review of the clock tree and zone plan
------------------------------------------

The tree and zone plan of section 5 of Physical Design changes the clock
architecture after freeze, so it was reviewed in the same way before its first
full run, by a reviewer who had no part in it, against the requirements and a
trial of the plan at placement. The findings below were reported with their
failing cases, computed from the library at SS and the trial's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The trial's latest sink arrives at 375 ps at SS with placement
       parasitics, 394 ps with the 5% late derate. Trunk stages of 55 to 74 um
       cost about 0.63 ps/um, not the 0.43 of the budget.
     - high
     - Trunk stages are now at most 115 um apart, one for each segment, and
       the SRAMs and the balance are changed as in T6 and T8. The limit is
       still missed (Runs, run9).
     - clock report on run9
   * - T2
     - The far corners of the lnk6 and lnk2 zones lie 141 um from the link
       gates at the spine's east end, so a link subtree needs 4 levels and
       about 140 um of wire after a gate input at 193 ps.
     - high
     - Not changed in run9. The gates stay where the plan places them, and a
       gate at the centre of each link's band, fed by a short branch, is the
       next attempt if the link regions set the insertion delay.
     - clock report on run9, per region
   * - T3
     - Each zone holds 1,630 um2 of members in 2,918 um2, and global placement
       raised its density target to 0.61 for two of them, before port,
       repair and clock buffers, which join no group.
     - medium
     - Not changed. The zones constrain global placement only, and the
       buffers added later are placed freely around them.
     - placement and layout picture of run9
   * - T4
     - The regions are removed before legalization and repair, so repair
       buffers and legalization may move link logic out of its zone.
     - low
     - Not changed. The first legalization moved cells 24.6 um at most in the
       trial, and the layout picture shows each zone's cells after routing.
     - layout picture of run9
   * - T5
     - The enable of each gate is driven through an inverter, and the script
       followed only buffers back to the register, so it moved the inverter
       and left the register where placement put it.
     - medium
     - Fixed. The script follows buffers and inverters back to the register
       and places all of them beside the gate.
     - tree stage log of run9
   * - T6
     - Each SRAM's clock pin (25 fF) joined to a 20-sink leaf raises that
       leaf's delay from 47 to 72 ps at SS and its slew over 60 ps at TT.
     - high
     - Fixed. Each SRAM gets its own SLVT BUFx12f beside its clock pin, fed
       from the net above the nearest register leaf.
     - clock report and sign-off clocks check on run9
   * - T7
     - With the SRAM clock at 394 ps and the earliest shared launch at 288 ps,
       an SRAM input needs up to 164 ps of launch path for its 50 ps hold.
     - medium
     - Follows from T6. Hold at the SRAM inputs is repaired after the tree
       and checked by sign-off at every corner.
     - sign-off hold on run9
   * - T8
     - Balancing by the middle of each region's spread, with a delay step of
       about 19 ps against an 8 ps window, overshoots, and it raises every
       region towards the slowest. It is done at SS only.
     - high
     - Fixed at SS. The latest sink sets the insertion delay and is not
       delayed. A gated region gets delay buffers only while its earliest
       sink is more than 70 ps before that sink and its latest stays within
       4 ps of it. The ungated branches are delayed up to that sink, because
       with the first rule alone the shared gate's enable register was
       clocked at 242 ps against a port budget taken from the mean arrival
       of 318 ps, and the wake path from desc_tvalid missed setup by 130 ps
       after the tree's repair. FF is not balanced separately and is judged
       by the clock report.
     - clock report on run9 at SS and FF
   * - T9
     - The trunk's end and the east ungated root stood at x = 189.4 um, inside
       the scoreboards' halo, where the rows are cut.
     - low
     - Fixed. They stand at 2.3 um east of the scoreboards' edge, and the
       gates 1 um further east.
     - tree stage log of run9
   * - T10
     - The trunk's end also fed the three link clock muxes' test-mode inputs
       along the east edge, about 174 um of wire at double width.
     - low
     - Fixed. The test-mode inputs have their own BUFx4f at the trunk's end,
       without the wide rule.
     - tree stage log of run9

3 Model coverage
================

The two Murphi models cover the findings below. Each counterexample that they find
also becomes a testbench case, listed in Models.

=============== ==========================================================
Model           Findings covered
=============== ==========================================================
message model   D3, D6, D7, S1, S2, S5
pipeline model  D4, S2
=============== ==========================================================

4 Testbench cases
=================

The cases named above are listed below with what each one drives and checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Stimulus and check
   * - ``trunc/beyond_window``
     - A-MPDU of 64 MPDUs with the SP far away. The cut shows no-cut with count W.
   * - ``trunc/cut_at_window``
     - A-MPDU of 64 MPDUs with the SP start such that MPDU W-1 fits and MPDU W
       does not. The cut shows count W with no-cut clear.
   * - ``trunc/arriving``
     - Cut values checked after every MPDU event while an A-MPDU longer than W is
       still arriving, with the SP start moved in between.
   * - ``trunc/same_index``
     - Two successive A-MPDUs with equal cut values and different tags. One
       command arrives for each, with its own tag.
   * - ``trunc/every_cycle``
     - Three A-MPDUs of 40 MPDUs on all three links at once, with bursts of
       MPDU events between moves of the SP start and lnkN_cut_ready at random.
       The limit is placed on and just below every slot boundary of the window
       and on the latest end offset. In every link cycle a command at the port
       must be the next cut value due, in order. With none due, the value last
       taken must be the cut of the open A-MPDU. Every count from 0 to W with
       no-cut clear, and no-cut, must be compared on every link.
   * - ``gating/desc_wake``
     - Idle until every gate has closed, then a descriptor in the first cycle.
       It is taken exactly once.
   * - ``gating/ba_wake``
     - Idle until every gate has closed, then a BlockAck in the first cycle. It
       is reconciled exactly once.
   * - ``gating/quiet_stall``
     - quietN_ready held low across the idle time after an element is offered.
       The element is delivered exactly once when ready rises.
   * - ``gate_idle/hold_16``, ``gate_idle/hold_1``
     - An A-MPDU and its BlockAck on every link with GATE_HOLD at 16, then at 1.
       A probe bound into each gate cell counts its edges. Every region is
       clocked by the traffic and then has no edge in 600 cycles that end more
       than 255 idle cycles after it. Extra bench only.
   * - ``mark_carry/lnk5``
     - 65,536 empty A-MPDUs (START and END) on lnk5. MARK_COUNT must advance by
       exactly 0x00010000, which needs the carry out of its low half. Extra
       bench only.
   * - ``recon/flow_reuse``
     - A flow torn down with MPDUs outstanding and set up again at SN 0. Its first
       BlockAck releases nothing of the old flow.
   * - ``recon/ba_nothing_outstanding``
     - A BlockAck for a flow with nothing outstanding releases nothing.
   * - ``recon/back_to_back_flow``
     - BlockAcks back to back on one flow. Each is written within 7 cycles of
       leaving its crossing and sees the row left by the one before.
   * - ``recon/ba_against_mark``
     - A BlockAck and a MARK of one link ready in the same cycle.
   * - ``recon/three_links``
     - BlockAcks of all three links complete in the same cycle.
   * - ``recon/full_cut``
     - An A-MPDU with n_sent = 0. Every MPDU is released at once, and none is
       released again by a later BlockAck.
   * - ``recon/oldest_ba_first``
     - BlockAcks of two links wait through a retry stall made by MARKs of the
       third, their last beats swept over a few cycles apart. After a lnk2
       stall lnk6 must be served before lnk5, and after a lnk5 stall lnk2
       before lnk6, read from BA_COUNT in the reverse order.
   * - ``retry/stall_mark_order``
     - retry_ready held low until the pipeline stops, then the END and BlockAck
       of one A-MPDU, then retry_ready raised. Every unacknowledged MPDU leaves
       exactly once.
   * - ``retry/stall_next_ampdu``
     - retry_ready held low until the pipeline stops. On each link an A-MPDU
       ends, its BlockAck follows with zero bits over the next SNs, and the
       next A-MPDU of the flow ends behind it while BA_COUNT shows the
       BlockAck still waiting. No SN of the second A-MPDU leaves before its
       own BlockAck.
   * - ``retry/teardown_flush``
     - Tear-down of a flow with descriptors queued. No descriptor of the old flow
       leaves after one of the new flow.
   * - ``reset_core/after_clear``
     - Descriptors and BlockAcks from the first cycle in which desc_tready rises
       after a core reset.
   * - ``reset_core/full_crossings``
     - core_rst_n alone with every crossing of every link non-empty. No stale
       event, beat or cut appears.
   * - ``reset_core/mid_blockack``
     - core_rst_n alone in the middle of a BlockAck. The partial record is
       dropped.
   * - ``reset_core/mid_ampdu``
     - core_rst_n alone in the middle of an A-MPDU. Events are dropped up to the
       next START, and the next A-MPDU is cut correctly.
   * - ``reset_core/valid_held``
     - core_rst_n asserted with every core_clk input valid held high. Nothing is
       accepted from that edge on.
   * - ``reset_core/first_cycle``
     - An access at every core_clk port in the first cycle after the reset and the
       clearing end.
   * - ``reset_core/first_blockack``
     - A complete BlockAck sent right after the handshake of a core reset is
       reconciled.
   * - ``reset_ctl/valid_held``
     - ctl_rst_n asserted with axil_awvalid, axil_wvalid and axil_arvalid held
       high. Nothing is accepted from that edge on.
   * - ``reset_ctl/first_cycle``
     - An AXI4-Lite access in the first cycle after ctl_rst_n ends. RW registers
       read their reset values, and the TSF keeps counting without a load.
   * - ``reset_links/full_crossings``
     - Each lnkN_rst_n alone with every crossing of that link non-empty. No stale
       event, beat or cut appears, and the other links go on.
   * - ``reset_links/mid_blockack``
     - Each lnkN_rst_n alone in the middle of a BlockAck. The partial record is
       dropped and the next one is reconciled.
   * - ``reset_links/mid_ampdu``
     - Each lnkN_rst_n alone in the middle of an A-MPDU. Its window and queued
       MARK are dropped, and no cut is sent until the next A-MPDU.
   * - ``reset_links/valid_held``
     - Each lnkN_rst_n asserted with lnkN_mpdu_valid and lnkN_ba_valid held high.
       Nothing is accepted from that edge on.
   * - ``reset_links/first_cycle``
     - An access at every port of the link in the first cycle after the reset and
       its handshake end.
   * - ``reset_links/gated_region``
     - Each lnkN_rst_n asserted after every gate has closed. The handshake ends
       and the link carries traffic again.
   * - ``reset_links/first_blockack``
     - A complete BlockAck sent right after the handshake of a link reset is
       reconciled.
   * - ``reset_start/link_before_core``
     - Power-up with every register at one. lnk5_rst_n is released before
       core_rst_n is asserted, and the other resets overlap the core reset.
       STATUS[3:1] clears within 3,000 cycles, and an A-MPDU and its
       BlockAck on every link are reconciled. RTL assertions stay on for the
       whole run, and each unit checks its own only after its reset has been
       applied once. With the checks guarded by the unit's reset alone, the
       run fails at 0 ns on the credit bound in ba_recon.
   * - ``axil/counters_both_phases``
     - Every counter compared with the bench's own count, with the divider
       started in each of its two phases.

``trunc/every_cycle`` checks the cut values at the link port but not the timing
of the cut register. The one-cycle update of Interface, section 4.2, is counted
from the crossing output and from the SP start register, and neither is visible
at the ports. The port carries commands through the cut crossing rather than
the register itself. A slot compare that excludes an end offset equal to the
limit, or a cut value one cycle behind its tag, fails the case.

Interface, section 4.4, now gives the edges from an MPDU event accepted at
lnkN_mpdu to its command on lnkN_cut_valid when the path is idle: six core_clk
edges, then three lnkN_clk edges. ``trunc/latency`` checks 39 events a link
against it. Two scratch mutants of the cut crossing were built with the bench
and both failed the case: a register between the truncation unit and the queue
(one core cycle, 29 lnk6 events fail, at three of lnk6's four phases) and a
one-cycle hold of the output (one link cycle, all 117 events fail). The core
cycle delay is not seen on lnk5 or lnk2, whose clock ratios leave K3 in place.

Interface, section 4.5, gives the edges from a change of the next SP start to
its command. The walk starts on the first edge from O + D at which desc_tready
is high, the SP start register loads 66 edges later plus one for each entry
written back, and the command enters the crossing queue three edges after
that. ``trunc/sp_latency`` checks 36 changes a link against it. Scratch mutants
that register the SP start into the truncation unit for one core cycle were
built with the bench, one for each link alone and one for all three, and each
failed the case. The lnk6 mutant failed 30 of the 36 changes on lnk6, the lnk5
mutant 14 and the lnk2 mutant 7, and the three-link mutant 51. The failures
fall on the phases at which one more core cycle before the queue write moves
K1, four of five on lnk6, two on lnk5 and one on lnk2. Unlike a delay on the
MPDU event path, this one is seen on every link, because an SP start change
can begin on any core_clk edge.

5 Mutants
=========

The sign-off's mutant check draws 30 mutants over every module and 20 more in
control logic. Nine cases were added for the eleven survivors of its first run,
and two more for the two new survivors after the L4 change of ba_recon, as
listed below.

================================== =================================================
Case                               Survivor it answers
================================== =================================================
``retry/tsf_stamp``                pool word bit 33 stuck at 1
``retry/mark_backpressure``        event store clear value stuck at 1 (lnk2)
``recon/window_every_flow``        window start reset inverted
``recon/link_rotation``            round-robin pointer update inverted
``sched_quiet/duration_only``      stale test on the SP duration stuck at 0 (lnk2)
``sched_quiet/same_element``       remembered element stuck at 0 (lnk2)
``sched_quiet/tbtt_twice``         TBTT start condition inverted (lnk6)
``sched_quiet/beacon_during_tbtt`` beacon interval start condition stuck at 1 (lnk2)
``gating/long_idle``               none, the same fault on the shared region
``recon/oldest_ba_first``          BA wait count bit 0 stuck at 1 in its increment
``trunc/full_mark_queue``          END wait condition stuck at 1 (lnk6)
================================== =================================================

On the RTL of commit 93b79dc with these cases the check caught 28 of 30 over
all modules and 18 of 20 in control logic. The four survivors of that run and
the answer to each are listed below.

========================================== ================================ ======
Survivor                                   Case                             Bench
========================================== ================================ ======
BA wait count bit 0 stuck at 1 in its      ``recon/oldest_ba_first``        main
increment (lnk2)
idle count step condition stuck at 0       ``gate_idle/hold_16`` and        extra
(lnk2 region)                              ``gate_idle/hold_1``
event read pointer term of                 none, the term is redundant
core_pointers_clear stuck at 1 (lnk5)
carry out of the low half of the lnk5      ``mark_carry/lnk5``              extra
MARK counter stuck at 0
========================================== ================================ ======

The check plants each mutant in one cell of the elaborated design, and a loop
over the links or regions is unrolled there, so a mutant in a loop body affects
one link or region only. The wait count mutant sits in the adder of lnk2. The
earlier hand-planted fault changed the addition for all three links, which is
why ``recon/oldest_ba_first`` failed on it but not on the check's mutant, because
that race sets lnk6 against lnk5 only. With the fault the lnk2 count runs 0, 2,
4, 6 and wraps, so it never reaches the 7 at which lnk6 holds. The case now runs
a second race, stalled by lnk5, in which lnk2 and lnk6 wait with equal counts
and the round-robin tie must go to lnk2. The second race sweeps the gap between
the two last beats over four core cycles, so the fault in all three adders also
fails it.

The idle count mutant was described before as a gate that reopens every 256
idle cycles. Stuck at 0, the step condition holds the count instead, so after
any wake the count stays at 0 and the lnk2 gate never closes while GATE_HOLD is
not zero. The lnk2 region then only answers its wakes a cycle sooner. Interface
gives no cycle count from a link port to a cut command, a MARK or a retry
stamp, and no port shows a link region's gate, so no port check can tell the
two apart. ``gate_idle`` therefore binds a probe into every gate cell and
counts gate edges. The cell keeps its instance name in the flattened netlist
that the mutant check simulates, so the probe works there as on the RTL. Each
region must be clocked by traffic and then stay closed for 600 cycles that end
more than 255 idle cycles after the traffic. The case runs with GATE_HOLD at 16
and at 1.

The MARK counter needs 65,536 MARKs on lnk5 before its low half carries.
MARK_COUNT is read-only, is cleared only by core_rst_n and wraps at 2^32, and
each MARK needs its own START and END at the lnk5 port, one event per lnk5
cycle. ``mark_carry/lnk5`` sends 65,536 empty A-MPDUs in 131,072 lnk5 cycles
(410 us simulated, 3.0 s on the RTL) and reads MARK_COUNT as 0x00010000. A
power-up state does not help, because the counter is cleared before any read
is possible.

The extra bench is the main bench with ``tb/rtwt_gate_probe.sv`` added and the
runs ``gate_idle`` and ``mark_carry``. It counts for the mutant and coverage
checks and is not repeated on the netlists. The main bench cannot bind a probe,
because it also runs on gate-level netlists, and its runs are held to twelve.

The event read pointer term of core_pointers_clear is redundant. The link side
reads it only in the CLEARED state of its request and the ACKNOWLEDGE state of
its answer. In both, the three core pointers were cleared together by
core_clear at least one core cycle before the acknowledge or the request fall
that let the link side reach that state, and they stay cleared while the core
side is held. The three pointers then cross through synchronizers of equal
depth on one clock, so the event pointer is zero at the link side whenever the
beat and cut pointers are. The mutant was planted by hand in lnk5 and run with
every main and extra run, with a sweep of 82 core and lnk5 resets overlapping
at offsets from -13 ns to 39 ns and of two lengths after event-only traffic,
and with ``reset_start`` from 30 random power-up states. All passed. A monitor
of the condition under which the term alone decides, added to the clean RTL,
never fired in the main runs, ``gate_idle``, the sweep or the 30 random
starts. The difference can only come from a power-up
state with the pointers unequal and the resets not overlapping, which the
Interface, section 10, rules out.

With these cases the check catches 30 of 30 over all modules and 19 of 20 in
control logic, with the pointer term as the only survivor. The main bench
alone catches 29 of 30 and 18 of 20, which is what binds at a release. The
results of both runs are given below.

================= ============== ============== ==========================
Run               All modules    Control logic  Survivors
================= ============== ============== ==========================
before the cases  28 of 30       18 of 20       11, 29, 92, 95
with the cases    30 of 30       19 of 20       92
================= ============== ============== ==========================

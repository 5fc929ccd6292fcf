===========================
pewaukee-rtwt Specification
===========================

pewaukee-rtwt is the restricted-TWT and quieting controller of a tri-band Wi-Fi 7
access point. It serves the 6, 5 and 2.4 GHz links in multi-link operation from one
800 MHz core clock. For each link it walks the R-TWT schedule against the link's
TSF, cuts the A-MPDU in flight so that it ends with its BlockAck before the next
service period (SP) starts, and offers a quiet element for the next beacon. For all
links together it reconciles every BlockAck with the MPDUs that were sent and cut,
and returns unacknowledged and unsent MPDUs to the host as retry descriptors.

The block is one flat level, ``pewaukee_rtwt``, in ASAP7 with about 50,000 placed
instances and eight SRAMs. Ports, formats, registers and ordering rules at the ports
are given in Interface, and the floorplan and the sizes measured from layout in
Physical Design.

1 Design
========

1.1 Units
---------

The block is built from the units below. Each is one module file. The three copies
of a per-link unit are instances of one module, named ``u_<unit>_lnk6``,
``u_<unit>_lnk5`` and ``u_<unit>_lnk2``. W is the parameter ``MPDU_WINDOW``, accepted
from 32 to 64. It is 32 in this block, because the first synthesis came out well
above the planned size at every W (runs/ records the count).

============= ====== ================ ========= ==========================================
Unit          Copies Clock            Region    Function
============= ====== ================ ========= ==========================================
link_cdc      3      lnkN_clk,        link N    MPDU event, BlockAck and cut crossings,
                     core_clk                   reset handshake
ba_assembler  3      core_clk         link N    five beats into one BlockAck record
trunc_unit    3      core_clk         link N    window of end offsets, cut index every
                                                cycle, MARK at the end of an A-MPDU
sched_engine  3      core_clk         shared    schedule walk, next SP, TSF counter
                                                (TSF ungated)
quiet_arm     3      core_clk         shared    quiet element for the next beacon
ba_recon      1      core_clk         shared    scoreboard pipeline, release credits
retry_mgr     1      core_clk         shared    release serializer, retry lists, retry
                                                port
desc_ingress  1      core_clk         shared    host descriptors
axil_regs     1      ctl_clk          none      AXI4-Lite register file
clk_rst       1      all              ungated   divider, test clock muxes, regional
                                                gates and enables, reset synchronizers
============= ====== ================ ========= ==========================================

SRAMs, clock gates, clock muxes, the divider and synchronizers are used only through
the wrappers ``sram_*``, ``clk_gate``, ``clk_mux``, ``clk_div2``, ``sync_2ff`` and
``rst_sync``.

1.2 Data flow
-------------

MPDU events enter on the east edge at each link's clock and cross to core_clk in
link_cdc. The link's trunc_unit keeps the end offsets of the open A-MPDU and compares
them in every cycle with the next SP start from the link's sched_engine. The
resulting cut command crosses back to the link clock. At the END event trunc_unit
queues a MARK for the A-MPDU.

BlockAck beats enter on the east edge, cross in link_cdc and are assembled by
ba_assembler into records of flow, SSN and a 256-bit bitmap. ba_recon takes BA and
MARK operations from the three links and SETUP operations from desc_ingress through
one arbiter into a four-stage read-modify-write of the link's scoreboard. Each
operation leaves a release record, which retry_mgr turns into one retry descriptor
per released MPDU. The descriptors leave on the north edge.

Host descriptors enter on the north edge. desc_ingress writes schedule rows and
valid bits to the sched_engines and sends SETUP operations to ba_recon. The
sched_engines feed the next SP to trunc_unit and quiet_arm, and quiet_arm offers
the quiet elements on the west edge. axil_regs on ctl_clk holds the configuration
and reads the counters and status that are kept on core_clk.

2 Units
=======

2.1 link_cdc and ba_assembler
-----------------------------

Each link_cdc contains three asynchronous FIFOs with Gray-coded pointers and
two-flop synchronizers, and the reset handshake of section 4.4. The MPDU event and
BlockAck FIFOs are eight entries deep and are written on the link clock. The cut
FIFO is four entries deep and is written on core_clk. The count of finished ENDs
(section 2.3) is returned to the link clock in Gray code through a two-flop
synchronizer, and lnkN_mpdu_ready is held low while the ENDs accepted at the port
and not yet finished fill the four places of the MARK queue. The count is cleared
with the read pointers, and a handshake ends only once the link reads it as zero.
Schemes, depths and constraints of every crossing are in Clock-Domain Crossings.

ba_assembler takes beats 0 to 3 of a record into registers as they arrive. When
beats 0 to 3 are held and the fifth beat is at the crossing output, it presents the
record to ba_recon with the fifth beat still in the FIFO. The beat is popped only in
the cycle in which ba_recon grants the record. A record whose lnkN_ba_last does not
come exactly on its fifth beat is dropped as described in Interface, section 5.1,
and counted in BA_DROPS when the beat that ends it is taken. It is finished in its
turn (section 2.3), and the beats behind it wait in the FIFO until then.

2.2 trunc_unit
--------------

For the open A-MPDU of its link, trunc_unit holds the registers below.

=================== ======== ====================================================
Register            Bits     Content
=================== ======== ====================================================
offset[0..W-1]      16 each  end offset of MPDU i, with a valid bit
latest_end          16       end offset of the latest MPDU, whatever its index
total               9        number of MPDU events since START
ppdu_start          24       PPDU start time from START
tag, flow, ssn      4, 6, 12 from START
open                1        START seen and END not yet taken
=================== ======== ====================================================

An event is decoded at the crossing output and written into these registers on the
edge that pops it. START clears the valid bits and loads the other fields. An MPDU
event with index below W writes its slot, and every MPDU event writes latest_end
and increments total. END clears ``open`` and queues the MARK (flow, SSN, n_sent,
total). An n_sent above total is taken as total. Events that arrive while ``open``
is clear, other than START, are dropped and counted in EVENT_ERRORS.

Every END is taken from the crossing in the cycle in which it arrives and takes one
of the four places of the MARK queue. An END dropped because ``open`` is clear is
queued as a no-op entry. trunc_unit removes it from the head of the queue in its
turn (section 2.3), and it is never offered to ba_recon or counted in MARK_COUNT.
The queue cannot overflow, because link_cdc closes the link port while four ENDs
are accepted and not finished (section 2.1).

The cut register is computed in one cycle. The limit of Interface, section 4.2,
is kept in a 32-bit register of its own, loaded on the same edge as sched_engine's
SP start register from the value that register takes (sched_engine's
sp_start_next) less fit_base. fit_base is registered a cycle ahead from
ppdu_start, extended to 32 bits with the link's TSF as Interface, section 4.2,
gives, plus BA_RESPONSE, so the extension and the addition stay off the cut path.
Bit 31 of the limit is its sign, and bits 30 to 16 are ORed into one bit that
makes every offset fit. All W slots and latest_end are compared with the limit
in parallel, a priority encoder picks the highest fitting slot, and the cut
register takes the result on the next edge. The path runs from the slots and the
limit register to the cut register with no exception, so a new offset or SP start
is in the cut register one cycle after it is registered. A change of BA_RESPONSE
takes one cycle more. While a link region is gated no A-MPDU is open, so a limit
that is stale during gating is reloaded on the first clocked edge before any cut
is made from it. An MPDU event that follows a START waits one cycle, so that the
PPDU start of the new A-MPDU is in a register before its first offset is
compared.

Bit 7 of the cut value is the no-cut code. It is set when latest_end fits, and the
count then holds the number of MPDUs received, at most W. When latest_end does not
fit, bit 7 is clear and the count is one more than the highest fitting slot, or 0.
A cut after MPDU W-1 (count W, bit 7 clear) is therefore never confused with an
A-MPDU that needs no cut (count W, bit 7 set), also while the A-MPDU is still
arriving or is longer than W.

A command (cut value and tag) is placed in a pending register after the first MPDU
event of every A-MPDU, even when the cut value equals the last command of the
previous A-MPDU, and after every later change of the cut value until END. A newer
command overwrites the pending register until the cut crossing takes it, so the
link always receives the latest command. CUT_COUNT counts the commands placed,
which depend only on the events and the SP start, not on when the link accepts
them.

2.3 ba_recon
------------

ba_recon keeps three scoreboards (one 64 x 256 SRAM per link) and a 12-bit window
start for each of the 192 link and flow pairs in flops. A row is circular and is
indexed by SN modulo 256. Three operations use the pipeline:

- BA merges a BlockAck record. Each outstanding SN within [SSN, SSN+255] follows its
  bitmap bit (1 clears it, 0 releases it), every other outstanding SN is released,
  and the window start becomes SSN. This is the rule of Interface, section 5.2, and
  it also gives a defined result for a record whose SSN is behind the window start.
- MARK sets the bits of the sent MPDUs [SSN, SSN+n_sent) and releases the cut MPDUs
  [SSN+n_sent, SSN+total) at once through its own release record. It clears the
  bits of the cut MPDUs in the same write, so a cut MPDU that was still
  outstanding from an earlier A-MPDU is released once, by the MARK. An A-MPDU that
  was cut completely is therefore released whole, and nothing is left without a
  BlockAck to release it.
- SETUP writes a zero row and the new window start, and sends a flush record.

The pipeline stages are counted from the grant. The header beat carries flow and
SSN, so the read is requested in the cycle in which the last beat is popped.

===== ==========================================================================
Cycle Work
===== ==========================================================================
C1    grant, last beat popped, window start lookup, hazard compare, read request
C2    read data registered beside the macro, bitmap rotated by SSN[7:0]
C3    bypass select, range mask from the window start, cut mask of a MARK, merge,
      release vector and new window start, merged row registered beside the macro
C4    scoreboard write, release record into the release queue
===== ==========================================================================

A BA is written in C4, the fourth cycle counted from its grant. A complete record
can wait at the crossing output for its grant, because the beat is popped only
then, and that wait counts against the limit of section 8.3.

Each scoreboard is single-ported. The read of an operation and its write are three
cycles apart, so an operation is never issued to a scoreboard three cycles after the
previous issue to that scoreboard. An operation in C3 takes its row and window start
from the bypass when an operation on the same scoreboard and flow was issued one or
two cycles earlier. The bypass has two sources: the row in C4 (issued one cycle
earlier) and a register that holds the row written in the previous cycle (issued
two cycles earlier). The younger source wins when both match.

The arbiter serves BAs ahead of MARKs, and SETUP only in a cycle in which no link
operation can be issued, so a SETUP also waits while link operations wait for
release space. Among the BAs the one that has waited longest goes first.
Equal waits, and MARKs among themselves, go round-robin, starting after the link
served last. Each link has a 3-bit wait count that runs from the first cycle in
which its record is valid at ba_recon and holds at 7. The counts are compared one
cycle ahead and the order of each pair of links is kept in a register, so the
grant sees only those registers, the requests and the round-robin pointer.

Within a link, MARKs and BAs are issued in the order in which their END and
BlockAck header were accepted at the link port. link_cdc counts ENDs and headers on
the link clock and writes a 5-bit stamp into reserved bits of each: an END carries
the count of headers accepted before it (bits [45:41]) and a header the count of
ENDs (bits [63:59]). A header accepted in the same cycle as an END counts as the
earlier one, because the END of an A-MPDU precedes its BlockAck. Both counts are
cleared by the reset handshake.

On core_clk, trunc_unit counts finished ENDs (ends_done) and ba_assembler finished
records (records_done). An END is finished when it leaves the head of the MARK
queue, taken by ba_recon as a MARK or removed by trunc_unit as a no-op entry. A
record is finished when ba_recon takes it or, for a malformed record, when
ba_assembler drops it after its last beat. Either item leaves only once the other
count has reached its stamp, so both counts advance strictly in link port order.
A MARK is offered to the arbiter once the finished records have reached its stamp,
and a BA once the finished ENDs have reached its stamp. At most one of a link's MARK
and BA is in order at a time, and neither waits for the other out of turn, also
while the retry port stalls the pipeline.

A count therefore never passes a waiting stamp, and its lead (count less stamp) is
never positive. It is bounded below by the items of the other kind that can be
accepted at the link port and not yet finished. The bounds are given below.

====================================== =========== ===============================
Compare                                Lead        Items not yet finished
====================================== =========== ===============================
records_done, MARK at the queue head   -9 to 0     eight beats in the FIFO and one
                                                   record in ba_assembler
ends_done, record in ba_assembler      -4 to 0     four places of the MARK queue
====================================== =========== ===============================

Both ranges are within the 16 values that a modulo-32 compare can tell apart, so an
operation is in order when the 5-bit difference of count and stamp is not negative.
Assertions in trunc_unit and ba_assembler check both ranges in simulation.

The release queue holds four records. It is built in retry_mgr, at the input of
the serializer, and ba_recon keeps one credit for each place. An operation is
issued only when a place in the queue is reserved for its record, so nothing stalls
after C1. A record with an empty mask, other than a flush, frees its place at C4
and is not queued. The pipeline Murphi model (Models) checks the issue rule, the
bypass and the order of MARK and BA.

After a core reset ba_recon writes a zero row to every scoreboard row, 64 cycles
with the three scoreboards in parallel, before it grants any operation.

2.4 retry_mgr
-------------

retry_mgr keeps one list per link and flow, index ``{link, flow}``, 192 of 256 used.
The descriptor pool (256 x 64 SRAM) holds the descriptors and the queue-state SRAM
(256 x 32) holds head, tail and count of each list. The next pointers (256 x 8) and
the free list are flops. The free list is linked through the next pointers, and
reset loads it with every pool entry.

The serializer takes the record at the head of the release queue and turns its
lowest set mask bit into one descriptor per frame. The SN is the base SN plus the
bit index modulo 4096, and the link's TSF[31:0] is stamped when the descriptor is
entered into its list. A flush record splices the whole list ``{link, flow}`` onto
the free list in one frame and clears its queue-state word. Because records are
serialized in order, every release of the old flow that was ahead of the SETUP has
been entered before the flush frees the list.

A fixed frame of four cycles serves one enqueue and one dequeue. The slots are
given below.

===== ===================== ==============================
Cycle Queue-state SRAM      Descriptor pool
===== ===================== ==============================
0     enqueue read          enqueue write (free entry)
1     dequeue read
2     enqueue write
3     dequeue write         dequeue read (head)
===== ===================== ==============================

The dequeue picks the next list round-robin from a 256-bit non-empty map in flops,
among lists that were non-empty when the frame began. When the enqueue and the
dequeue of one frame use the same list, the dequeue read sees the word before the
enqueue write, so the dequeue write takes tail and count from the enqueue's new
word. A flush takes the enqueue slots of its frame, and the dequeue of that frame
skips the flushed list. A dequeue starts only when the two-entry output buffer has
room for its descriptor. When the free list is empty the serializer waits, the
release queue fills, and ba_recon stops issuing.

After a core reset retry_mgr clears every queue-state word, one per cycle, 256
cycles in all. desc_tready stays low, and ba_recon grants nothing, until both
clearings are done (STATUS[0]).

2.5 sched_engine
----------------

Each sched_engine keeps its link's 64-bit TSF on the ungated clock. A prescaler
advances it once every TSF_PRESCALE core cycles. A write of TSF_HI loads it with
the written word and the staged TSF_LO.

The schedule table (128 x 64 SRAM) holds 64 entries of two words, and a 64-bit valid
map in flops marks the entries in use. Core reset clears the map, so stale or
unknown table contents are never used. A walk steps through the 64 entries, one
per cycle, and reads word 0 of each valid one. An entry whose SP has ended (TSF[31:0] at
or past wake time plus duration, compared modulo 2^32 as a signed difference) and
whose interval I is not 0 is written back once, at its first SP that has not
ended. With x = walk time - (wake time + duration), the interval is added once
when x < I. Otherwise the new wake time is walk time - duration + I - (x mod I),
formed by one of three remainder units. A unit takes bits 30 to 27 of x at
dispatch as their remainder (the bits themselves when I is 16 or more), then
one radix-8 digit a cycle: r becomes 8r plus three bits of x, less the largest
multiple kI (k from 0 to 7) that it holds. The seven differences are formed side
by side from multiples of I that take one addition each, so a cycle holds two
additions in series. x and r share one 31-bit register, since x leaves it three
bits a cycle as r grows into the bits that x has left; a unit holds 76 flops.
The walk goes on while a unit works, and the unit's result rejoins the walk in
a cycle that the read pipeline leaves free. An entry with
interval 0 is left as it is and ignored while its SP has ended. Among the valid
entries whose SP has not ended, the one with the smallest wake time, taken
relative to TSF[31:0], becomes the next SP: start, duration, interval and a valid
flag. These registers feed trunc_unit, quiet_arm and the SP_START and SP_STATUS
registers. The walk also keeps the earliest end among the SPs of all these
entries.

A walk starts after reset, after a table write or valid-map change on the link,
after a TSF load, and when the TSF reaches that earliest end. The last condition
is compared on the ungated clock and wakes the shared region. Because every
entry is walked at the end of each of its SPs, a repeating entry falls more than
one interval behind only after a TSF load, after a write of a wake time in the
past, or when its interval is shorter than a walk.

A table write or valid-map change during a walk asks for one more walk, which
starts on the edge at which the walk in progress loads the next SP. A TSF load
during a walk ends it on the next edge instead. Its pipeline and remainder
units are cleared, its write-backs and its result are dropped, and the next
walk starts one edge later with the new walk time, because every figure of the
old walk was taken against the TSF before the load. A host write has priority
on the table port. When it hits word 0 of an entry that the walk has already
read or handed to a remainder unit, that entry's write-back is cancelled, the
host's value is kept, and the next walk evaluates it. During a walk a
SCHED_WRITE is held for one cycle after each write taken and in a write-back
cycle, so host writes can take at most every second cycle of the walk.

Entries leave the remainder units out of order, so the choice of the next SP
breaks a tie of wake times on the entry number. When every unit is busy, an
entry more than one interval behind waits in the word stage, and the read
behind it is dropped and issued again.

The walk length and the bound after a change are given below. n is the number of
entries written back with one add, f the number that pass through a remainder
unit, and h the number of SCHED_WRITEs of the link taken during the walk.

================================= =================================================
Quantity                          Core cycles
================================= =================================================
Walk, start to SP start register  66 + n + h with no entry through a unit; with
                                  every one of 64 entries through a unit, 225 + h
Entry through a remainder unit    dispatch, then 9 steps of three bits; the result
                                  leaves in the first cycle that the word stage
                                  leaves free, and the unit takes the next entry
                                  in that cycle
TSF load to SP_START              the walk after the load plus 8, from the edge O
                                  of Interface, section 4.5
Table change to SP_START          the rest of the walk in progress and the next,
                                  plus 8, from the edge O
================================= =================================================

With all three units busy, the units finish three entries every 10 cycles, so
an entry far behind costs about 3.3 cycles and 64 of them set the 225 cycles of
a walk. After a TSF load only one walk counts: 233 + h cycles with every entry
far behind. After a table write or valid-map change two walks count, and the
longest case is a change just after the walk that follows such a TSF load has
passed the changed entry: the rest of that walk, 66 + h of the next, in which
no entry is behind, and 8. The bench measures at most 291 core cycles there
(63 entries far behind, no SCHED_WRITE), so the 300 cycles of Interface,
section 3.1, hold with up to 8 SCHED_WRITEs of the link during the two walks.
The second walk has entries far behind only when the TSF has advanced by more
than an interval during the first.

2.6 quiet_arm
-------------

quiet_arm keeps the link's next TBTT. NEXT_TBTT loads it, and it advances by the
beacon interval each time TSF[31:0] reaches it, once the register file is out of
reset (config_valid). A core reset that ends while ctl_clk has not yet clocked the
register file's reset would otherwise step T_b by the interval written before. The fields of the element follow
Interface, section 7. With x = S - T_b in microseconds, the fields come from two
divisions by BEACON_INT and one shift:

- x shifted right by 10 bits, divided by BEACON_INT, gives k as the quotient and
  the offset as the remainder, and the count is k,
- the low 10 bits of x plus D, divided by 1024 and rounded up, give the duration,
- the interval shifted right by 10 bits, divided by BEACON_INT, gives the period
  when the low 10 bits of the interval and the remainder are both zero, and the
  period is 0 otherwise.

A quotient of 0 takes the period as the count, so the element names the SP's
repetition one period later, and a period of 0 then gives no element.

A restoring divider produces one quotient bit per cycle. It needs only nine bits
of k, because a count above 255 gives no element, and it forms the period quotient
in the same steps. An element is therefore ready within 16 cycles of a change of
S, D, the interval, T_b, BEACON_INT or QUIET_CTRL. An element is offered when it
differs from the last one offered, or when no element was due since that one. An element still pending at the port keeps
the shared region clocked.

2.7 desc_ingress
----------------

desc_ingress takes one host descriptor into a one-entry register and dispatches it.
SCHED_WRITE is written into the table of its link in the next cycle, or one cycle
later while a walk of that link runs. SCHED_ENABLE sets or clears a valid bit in
one cycle. A FLOW_SETUP or FLOW_TEARDOWN moves into a SETUP register of its own
to wait for ba_recon's grant, and the table writes and enables behind it go on to
the engines. A second FLOW_SETUP or FLOW_TEARDOWN waits in the one-entry register,
with desc_tready low, until the first is granted, so SETUPs keep descriptor order
among themselves (Interface, section 5.3). Descriptors with an unknown code or
link 3 are counted in DESC_ERRORS and dropped. desc_tready is high when the register is free or is being
emptied in the same cycle.

2.8 axil_regs
-------------

axil_regs is the AXI4-Lite slave on ctl_clk. It holds the RW registers of Interface,
section 8, and one outstanding write and one outstanding read. Counters and status
are kept on core_clk beside their sources and are read over the synchronous
core-to-ctl path. A ctl_clk counter would miss events of one core cycle. Each
counter is an event_counter: it registers its event and then counts in two 16-bit
halves that change on the same edge, so it lags its event by one core cycle and a
read never sees a torn value.

The RW registers reach core_clk logic over the synchronous ctl-to-core path as
static values. TSF and NEXT_TBTT loads are toggles on ctl_clk that the core side
detects as a change of its own copy. A reset of either domain alone must never load
the TSF or the TBTT. The core side therefore ignores a toggle change in the first
cycle after its own reset, while its copy catches up, and ignores every change
while the synchronized ctl_rst_n is asserted, because that reset clears the
toggles.

3 Memories
==========

The eight SRAMs are the platform's single-port fakeram macros. They have typical
views only, so every figure that rests on them is an estimate, and they are timed
with a 10% derate. The project writes their behavioural models. The four kinds are
listed below.

=========================== ====== ================= ======== ============= =======
Role                        Copies Macro             Words x  Size (um)     Region
                                                     bits
=========================== ====== ================= ======== ============= =======
R-TWT schedule table        3      fakeram7_128x64   128 x 64 16.72 x 21.60 shared
BlockAck scoreboard         3      fakeram7_64x256   64 x 256 33.25 x 46.80 shared
retry descriptor pool       1      fakeram_256x64    256 x 64 16.72 x 42.00 shared
retry queue state           1      fakeram7_256x32   256 x 32 8.36 x 42.00  shared
=========================== ====== ================= ======== ============= =======

Macro area is 6,805 um2. Read data arrives 218 ps after the clock, 240 ps with the
derate, and is registered beside the macro before any wide logic. Pins are on M4
along one vertical edge, so only R0 and MY are used.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 3% of each period, rounded up to
the picosecond, and hold uncertainty is 8 ps. The SDC uses these names in every mode.

=========== ================================= =========== =========== =============
Clock       Source                            Period (ns) Setup unc.  Relation
                                                          (ps)
=========== ================================= =========== =========== =============
core_clk    port core_clk, southwest corner   1.25        38          main
ctl_clk     divide-by-2 of core_clk, on the   2.5         75          synchronous
            divider's output cell
ctl_clk_out ctl_clk on port ctl_clk_out       2.5         75          synchronous
lnk6_clk    port lnk6_clk                     1.5625      47          asynchronous
lnk5_clk    port lnk5_clk                     3.125       94          asynchronous
lnk2_clk    port lnk2_clk                     6.25        188         asynchronous
=========== ================================= =========== =========== =============

The divider takes the core reset through a register of its own on the falling edge
of core_clk, so the input of the register that makes ctl_clk changes only half a
cycle before that register's edge, although the core reset synchronizer asserts
between edges. ctl_clk therefore restarts on the same edge as without the copy,
before the units' registered reset copies release, and the register file is reset
before any unit reads it. ctl_clk can rise once more on
the first core_clk edge of a core reset, is held low from the second until the
release and restarts in a known phase, so a four-state simulation sees no unknown
clock. A reset of ctl, lnk6, lnk5 or lnk2 leaves it running.

4.2 Modes
---------

Two modes are signed off. In ``func``, test_mode and scan_en are 0. In ``shift``,
both are 1 and core_clk runs at 5.0 ns (setup uncertainty 150 ps). Test clock muxes
bypass the divider and the three link clocks, so that every register runs from the
core_clk pin, and the four regional gates are held open through their test enable.

4.3 Resets
----------

Each domain has its own active-low reset input (core_rst_n, ctl_rst_n, lnk6_rst_n,
lnk5_rst_n, lnk2_rst_n) and a reset synchronizer that asserts at once and releases
after two edges of the domain's clock. Every other register takes a synchronous reset
from its domain's synchronizer, because ASAP7 has no scan flop with an asynchronous
reset. Inside the core, each unit takes the synchronized core reset through a
register of its own, so no reset net reaches more than a few thousand flops. The
units therefore leave and enter reset one cycle after the synchronizer, while the
port gating uses the synchronizer's output directly. The copies for link_cdc are on
the ungated core_clk, so they follow the synchronizer by one edge also while a link
region is gated. Every ready and valid output is the AND of its register and the
synchronized reset, so no transfer completes on the first edge of a reset. The link
ports are held from the assertion itself (section 4.4).

The effect of a reset of one domain alone is given below.

=========== ======================================================================
Reset       Effect inside the block
=========== ======================================================================
core_rst_n  Clears every core_clk register, including the TSFs, counters, valid
            maps, window starts, MARK queues and retry lists, and forces every
            gate enable on. Each link_cdc raises its request toward the link side.
            After release, ba_recon zeroes the scoreboards (64 cycles) and
            retry_mgr clears the queue state (256 cycles) before desc_tready rises
            or ba_recon grants an operation. The RW registers are kept.
ctl_rst_n   Returns the RW registers to their reset values and ends any AXI4-Lite
            access in progress. Core and link traffic goes on with the new values.
            No TSF or TBTT load takes place.
lnkN_rst_n  Clears the link side of that link_cdc and raises its request toward
            core_clk. The core side drops the link's partial beats in
            ba_assembler, the open A-MPDU in trunc_unit and every MARK in the
            link's MARK queue that ba_recon has not taken, and empties the
            crossing. The MPDUs of those A-MPDUs are neither marked nor
            released. The other links, the scoreboards and the retry lists are
            not touched.
=========== ======================================================================

4.4 Crossing reset handshake
----------------------------

A reset of one side never clears a crossing pointer directly, because the other
side would see the pointer move and read stale entries. The handshake runs as
follows:

1. The side in reset freezes its pointers and raises its request.
2. The other side, on the synchronized request, drops its partial state for that
   link (beats held in ba_assembler, the trunc_unit window and every MARK queued
   on the core side, a cut command not yet accepted on the link side), clears its own
   pointers and raises its acknowledge.
3. The side that was reset clears its pointers on the synchronized acknowledge,
   once its own reset has been released, and drops its request.
4. The other side drops its acknowledge when it sees the request fall.

Both sides hold their valid and ready outputs low from the request until request
and acknowledge have both fallen. A synchronized link request wakes the link region
and the shared region and keeps both clocked until request and acknowledge have
fallen. The core side can then drop state and acknowledge even when both regions
were gated off.

The link side also holds its ports low while it sees the core reset. The core reset
reaches it through a reset synchronizer on the link clock, which asserts without a
link clock edge and releases after two. Its clear is the AND of the core reset
synchronizer's output and the copy that link_cdc takes (section 4.3), so
lnkN_mpdu_ready, lnkN_ba_ready and lnkN_cut_valid are low from the assertion of
core_rst_n, whatever the link region's gate does and also while the link clock is
stopped. The clear is released with the copy, one core_clk edge after the
synchronizer. The core side raises its request on the first edge of the link
region's clock after the copy asserts. That is at most two core_clk edges after the
assertion, because reset forces the gate enable on, and the synchronizer output
stays low across at least two edges. The request therefore leaves at least one core
cycle ahead of the release, passes its two flops no later than the release and
keeps the ports low until the handshake ends. Only a request that the acknowledge
of an earlier handshake held back until the last cycle of the reset can arrive one
link edge after the release.

The handshake states and the crossing pointers have no reset of their own. The core
side samples the link reset through two flops, and the link side takes the core
reset from the synchronizer above. While a side sees both
resets asserted, it holds its request raised, holds its answer in the drop step and
clears its pointers. This is the state that the handshake itself reaches with both
sides in reset, so a reset of one side alone still clears no pointer. When the
resets overlap by at least four cycles of the slower clock, every handshake and
pointer flop leaves that overlap with a known value, and the handshake then ends as
described above. A start without such an overlap still ends, because each side
clears its pointers whenever it sees the far acknowledge or answers a request.

After the handshake the core side drops MPDU events until the next START. A
BlockAck record that was cut short by the reset has fewer than five beats and is
dropped by the five-beat rule of ba_assembler. A complete record that starts after
the handshake is reconciled. No beats are discarded up to the next lnkN_ba_last.

5 Regional clock gating
=======================

core_clk is gated in four regions: shared, link6, link5 and link2. At least 85% of
core_clk flops are behind a gate. The ungated registers are the TSF counters and
their prescalers, the core-side synchronizers, the core reset copies of sched_engine
and link_cdc, the gate enable registers and the wake comparators, about 3% of
core_clk registers. The wake sources of each region
are listed below.

========== ======================================================================
Region     Wake and keep-awake sources
========== ======================================================================
link N     crossing not empty (synchronized pointers), link request, beats held
           in ba_assembler, open A-MPDU or pending cut command in trunc_unit
shared     desc_tvalid, a complete record or a queued MARK, a link request, the
           TSF reaching the end of an SP or a TBTT, a walk in progress, a pending
           quiet element, any operation in ba_recon, any record or descriptor in
           retry_mgr, a descriptor in desc_ingress
========== ======================================================================

An enable register falls after GATE_HOLD consecutive idle cycles (16 after reset)
and rises on the edge after any wake source is seen. Core reset forces every enable
on, and test_mode holds every gate open.

A port register of a gated region completes a handshake only on an edge that clocks
it. desc_tready, retry_valid and quietN_valid at the port are therefore ANDed with
the shared region's registered enable and with the synchronized core reset. An
arriving desc_tvalid wakes the region, and a pending retry_valid or quietN_valid
keeps it awake. The link ports are on the link clocks, which are not gated.

6 Scan
======

The block has 20 scan chains of at most 1,000 flops, each within one clock domain,
so no lockup latch is needed. Chains are given to domains in proportion to their
scan flops, one at least to each. With the size estimate of about 15,000 scan
flops on core_clk, about 900 on each link clock and about 600 on ctl_clk, that is
16 chains on core_clk and one on each other domain. The final split follows the
synthesized counts.

Flops are swapped to SDFHx1 by the project's own odb script after floorplan,
because scan_replace crashes on ASAP7, and are stitched by location after global
placement. Reset and crossing synchronizers are not scan flops. A chain passes
through each SDFHx1 on its QN output, so it inverts once per flop, and the shift
test expects that. The RTL declares test_mode, scan_en, scan_in[19:0] and
scan_out[19:0] and ties scan_out low. Stitching connects the chains.

7 Power grid and threshold voltages
===================================

M1 and M2 carry the rails, M5 and M6 the lower straps, M7 sparse straps, and M8
and M9 the upper mesh. The supply pins are on M9, and signals use M1 to M7. Each
SRAM gets M5 straps over its M4 supply stripes. Static IR drop is held to 2% of
0.7 V per rail with each SRAM taken at 2 mW.

LVT is the base threshold for flops and leaf clock buffers. SLVT is used on the
clock trunk and on critical paths, at most 35% of cells.

8 Derived sizes and margins
===========================

The figures in this section are computed here from the budgets and library figures
named with them. They depend on no layout. Figures measured on layout are in
Physical Design.

8.1 Enable register slack
-------------------------

Each gate enable register is placed beside its gate and clocked from an ungated
branch that is balanced to the leaf latency (about 325 ps). The gate's clock pin
sits at about 135 ps. At SS with 5% OCV the enable path has the period less the
difference, less clock-to-output (80 ps), gate setup (95 ps) and uncertainty
(38 ps):

    1250 + 0.95 x 135 - 1.05 x 325 - 80 - 95 - 38 = 824 ps

The path closes with no exception.

8.2 Insertion delay
-------------------

The core_clk insertion delay budget at SS is given below. Buffered trunk wire costs
about 0.43 ps/um (SLVT BUFx12 stages of about 100 um on M6), so 240 um of trunk to
the link gates costs 103 ps, budgeted at 105 ps.

================================== =========== ===========
Segment                            Length (um) Budget (ps)
================================== =========== ===========
pin and root buffer                            25
trunk and spine to the link gates  240         105
regional gate                                  45
subtree to the farthest leaf       115         130
total                                          305
with the 5% late derate                        320
================================== =========== ===========

The margin to the specification's 350 ps is 30 ps. ctl_clk is divided beside the
root and must reach axil_regs within 420 ps. Skew over every core_clk sink, across
the four gates and the ungated branches, is held to 80 ps.

8.3 Reconciliation latency and issue rate
-----------------------------------------

A BA is written at most 7 core cycles after its crossing output, the first cycle
in which its record is valid at ba_recon, which counts as cycle 1. The write is
in C4, the fourth cycle from the grant, so the grant must come by the fourth
cycle. A waiting BA is held only by its scoreboard port, written for an operation
issued before the record was valid, or by a BA of another link that has waited at
least as long, because no MARK goes ahead of it. A record that follows a MARK of
its link in stamp order is valid at ba_recon only once that MARK is taken. The
pipeline Murphi models (Models) check the bound. Back-to-back operations on one flow take the same four cycles
through the bypass. The bound does not hold for a BA that waits for release
space, since the retry port can stall for any time, nor while the scoreboards
are cleared after reset.

The issue rule allows at most three issues in any six cycles to one scoreboard, a
rate of 0.5 per cycle. The highest load on one scoreboard is lnk6 with a BlockAck
every 6.25 core cycles and a MARK at most every three link events (START, one MPDU
and END), every 3.75 core cycles, which is 0.43 operations per cycle. Over all links
the BA load is at most 0.28 and the MARK load at most 0.47 per cycle, which leaves
0.25 of the issue slots for SETUP while release space is free. A stream of empty A-MPDUs (START and END only)
on lnk6 would offer 0.4 MARKs per cycle. The link port then closes after an END
while the four places of the MARK queue are taken, and nothing is lost. A MARK also
waits for the link's earlier BlockAcks and for release space, so the port can stay
closed for as long as the retry port stalls. It closes only between A-MPDUs, and an
MPDU event that it has accepted still gets its cut command within the latency of
Interface, section 4.4.

8.4 Throughput
--------------

A BlockAck is five beats at one beat per link cycle. The highest BlockAck rate of
each link, in core cycles per BlockAck, is given below.

====== =========== ================ ================
Link   Clock (MHz) BlockAcks (M/s)  Core cycles each
====== =========== ================ ================
lnk6   640         128              6.25
lnk5   320         64               12.5
lnk2   160         32               25.0
all                224              3.57
====== =========== ================ ================

With every link at its full beat rate the block receives one BlockAck per 3.57
core cycles. The specification's one per 4 core cycles therefore needs the links
together to run at 89% or more of their full beat rate (3.57 / 4), and the
workload run must drive them that hard. The pipeline issues one operation per cycle
and is not the limit. The BlockAck interval is measured with bitmaps that release
nothing, and the retry interval separately.

The retry port sustains one descriptor per four-cycle frame, which meets the
specification's figure with no margin.

A crossing FIFO passes one item per link cycle when its depth covers the pointer
round trip: one link cycle to write, up to three core cycles to synchronize and pop,
and up to three link cycles to return the read pointer. For lnk6 that is
1 + (3 x 1.25 + 3 x 1.5625) / 1.5625 = 6.4 link cycles, so eight entries suffice
for every link.

8.5 SRAM read path
------------------

Read data arrives 240 ps after the clock with the derate. The register beside the
macro leaves 1250 - 240 - 38 = 972 ps less its setup, so the wide logic is placed
after that register.

9 Verification
==============

The testbench drives the block through its ports only, with a link agent on
each link and a reference scoreboard, and every run keeps the RTL assertions
on from power-up. Its tests are listed below, and every case is described in
the Design Review, section 4.

============ ==================================================================
Test         Content
============ ==================================================================
workload     sustained BlockAck and retry traffic on all links, which gives the
             two throughput figures
reset_core   core reset during traffic
reset_ctl    control reset alone
reset_links  each link reset alone
reset_start  power-up with every register at one and a link before the core
gating       regional gates opening and closing under traffic
trunc        cut commands, MARKs and END handling on every link
recon        BlockAck reconciliation, window starts and the arbiter
retry        release records and retry descriptors
sched_quiet  schedule walking and quiet elements
axil         register access
models       the model counterexamples replayed on the RTL
============ ==================================================================

The sign-off configuration adds an extra bench, which is the same testbench
with a probe bound into the gate cells. It counts for the coverage and mutant
checks and is not run on the netlists. Its tests are listed below.

============ ==================================================================
Test         Content
============ ==================================================================
gate_idle    every regional gate closed through a long idle time, seen by
             the probe, because no port shows a link region's gate
mark_carry   65,536 MARKs on lnk5, the carry of the MARK_COUNT low half
============ ==================================================================

The cut index is checked by ``trunc/every_cycle``. It runs all three links
at once, with MPDU bursts and SP start moves mixed, puts the limit on and one
below every slot boundary of the 32-slot window, and compares every command
at each link's cut port, every link cycle, with the value that the cut rule
gives. It catches an off-by-one at a slot boundary and a cut value one cycle
late. The timing of the whole cut path is checked by ``trunc/latency``, which
sends 39 MPDU events on each link one at a time, each changing the cut value,
and requires every command to rise on lnkN_cut_valid exactly at the link edge
K3 of Interface, section 4.4. L0 is moved through every phase against core_clk
that the bench's clock ratios allow (four on lnk6, two on lnk5, one on lnk2),
and the case fails when fewer events or phases are checked. A delay of one core
cycle in the cut path fails it on lnk6 only, because at the lnk5 and lnk2
ratios no K3 moves, and a delay of one link cycle fails it on every link.

The path from a change of the next SP start is checked by ``trunc/sp_latency``.
On each link in turn it opens an A-MPDU of four MPDUs before every change, and
moves the SP start by table writes and valid-bit changes, by TSF loads just
past the end of a repeating SP, and by the TSF reaching the end of one. Each
first command must rise exactly at K3 of Interface, section 4.5, with the walk
start found from desc_tready and the SP end counted from the write response
of the last load. These origins can fall on any core_clk edge, so the queue
write is moved through all five of its phases against each link clock for
every kind of change. The case fails when a phase is missed, or when a TSF
change has not been seen with the shared region both clocked and gated. Two
loads write back 60 entries each, and four writes of entry 63 are held to the
bound for entries above 60, which makes 36 changes a link. A delay of one core
cycle on the SP start path fails the case on every link.

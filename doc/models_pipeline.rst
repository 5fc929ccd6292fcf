=========================================
Pipeline Model of the Implemented Arbiter
=========================================

The pipeline model, ``model/murphi/recon_pipe.m``, describes ba_recon cycle by
cycle at a reduced size and checks it against reference tables that take each
operation whole at its grant. One rule is the core_clk edge. Before every edge the
environment chooses, in three phases, what arrives on each link, whether the host
sends a SETUP and whether retry_mgr frees its head record. The model is checked
with rumur by ``make -f model/murphi/recon_pipe.mk model-recon``.

1 Coverage
==========

1.1 Stages
----------

The model holds the stage registers of the RTL and does the work below in each
cycle.

===== ==========================================================================
Cycle Work in the model
===== ==========================================================================
C1    grant to the BA with the longest wait, then MARKs, ties round-robin, SETUP
      when no link can issue, scoreboard read, credit taken, reference updated
C2    read data registered, bitmap rotated by SSN or MARK span from thermometer
      codes, window start read from the flops, compare with C3 and C4
C3    row and window start from C4, from the write of the cycle before or from
      the read, merge, release vector, new window start
C4    row and window start written, release record sent or its credit returned
===== ==========================================================================

A MARK sets the positions of its sent MPDUs and clears those of its cut MPDUs,
whatever an earlier A-MPDU left there. The cut span, taken from the cut base (SSN
plus sent), is also its release vector, which C4 rotates down by the cut base as
it rotates a BA's by the window start.

1.2 Properties
--------------

The properties below are checked in every reached state or at every edge.

======================= ========================================================
Property                Check
======================= ========================================================
Data                    The row and window start written in C4 equal the
                        reference after that operation, and every table equals
                        the reference whenever the pipeline is empty.
Release                 Presence, base and SN-ordered mask of every release
                        record equal the reference. The reference decides each
                        SN once per operation, so no SN is lost or released
                        twice.
Order                   Records leave in grant order. No BA is granted while a
                        MARK of its link whose END came before the record is
                        waiting, and no MARK while a BA whose header came
                        before its END is waiting.
Scoreboard port         No scoreboard is read and written in one cycle.
Credits                 No issue without a credit, and the release queue never
                        overflows. Credits, queued records, operations in flight
                        and a pending release_pop always add up to the queue
                        depth.
Latency                 A BA is written by the seventh cycle counted from the
                        first in which the arbiter sees its record, unless it
                        waited for a credit. MARK and SETUP are written in the
                        fourth cycle from their grant.
Progress                Requests never wait 3 cycles without an issue, while
                        retry_mgr frees its head record within 2 cycles.
Datapath sweep          At the start state, C2 to C4 against the reference for
                        every row, window start, SSN and bitmap (BA) and every
                        row, SSN, sent and total up to a full row (MARK).
======================= ========================================================

The progress property takes the place of deadlock detection, because the edge
rule is always enabled. Rumur's liveness check was tried and did not finish within
5 minutes.

2 Sizes
=======

The sizes of the model and of the block are compared below.

========================= ============ ==========
Quantity                  Model        Block
========================= ============ ==========
Links                     2            3
Flows per link            2            64
SN space                  16           4096
Row bits                  4            256
Stale BA from distance    8            2048
Whole row released from   4            256
Release queue records     3            4
Operations per run        3            no limit
BA bitmap                 alternate    any
MARK total                2            0 to 256
MARK MPDUs sent           1 or 2       0 to total
========================= ============ ==========

The row and SN space keep the block's ratios, so all four BA cases (equal, inside
the row, past the row, stale) are reached. Two flows on two links give both a
same-scoreboard collision with another flow and one across scoreboards. Three
records are the fewest that let the near and far bypass act together. The run
starts with 0, 1 or 2 records already queued in retry_mgr, so three operations
also exhaust the credits. BA SSNs are drawn at distance 0, 1, 5 or 9 from the
reference window start with alternate positions acknowledged (bitmap 0101). A
MARK covers two MPDUs, one or both of them sent, and starts at the window start
or at its last row position, so it wraps the row. SETUP moves the window start
by 6. A link's next record arrives no earlier than the second cycle after the
grant of its previous one, because a record is five beats. The datapath sweep covers the values that the run does not draw, among
them the empty bitmap and MARKs with nothing sent or a total of one.

3 Results
=========

The full run below is that of ``make model`` on the models of commit 0f8915a, and each run with
a rule removed sets one constant in a copy of the same file. Rumur 2025.02.02 was
run on four threads of the 15-core build machine while other jobs shared it, so
the times can vary by some tens of percent. The state of the model is 507 bits.
Every removed rule still gives its error.

====================== ============ ============ ======= ===========================
Run                    States       Rules fired  Time    Result
====================== ============ ============ ======= ===========================
recon_pipe.m           20,708,507   24,861,582   86 s    no error
PORT_RULE false        125,670      127,278      1 s     read meets write
PORT_ANY_WRITE false   51,978       52,587       1 s     read meets write
BYPASS_NEAR false      499,013      546,060      2 s     window start differs
BYPASS_FAR false       452,500      489,410      2 s     window start differs
MARK_FIRST false       12,129       12,250       1 s     BA overtakes a MARK
CREDIT_RULE false      384,538      412,953      2 s     issue without a credit
STALL_LIMIT 2          4,655,375    5,344,340    18 s    stall limit reached
====================== ============ ============ ======= ===========================

A run with a rule removed stops at the first error that any thread finds, so its
counts change from run to run, by up to 30% in a repeat of the runs above.

The stall run shows that 3 cycles is the tight bound. In the longest wait found,
a SETUP waits one cycle for the credit of the registered release_pop and two for
its scoreboard port. With C1 replaced by plain round-robin over the links, the
run also ends without error (21,504,895 states), so at two links the model does
not tell the two orders apart. Counterexample 5 of Models needs the third link.

Before the cut, the run also drew BAs with an empty bitmap and MARKs of one MPDU
or with nothing sent. That run is compared with the cut one below, both on four
threads and both with the earlier round-robin arbiter. It took 474 s, over the five-minute limit of the models, at which
``make model-recon`` stops the verifier. On 15 threads it had taken 213 s.

=============== ============ ============ ======= ==========
Run             States       Rules fired  Time    With build
=============== ============ ============ ======= ==========
before the cut  68,136,021   85,347,878   474 s   485 s
after the cut   15,661,555   19,317,218   49 s    56 s
=============== ============ ============ ======= ==========

At the rate of the earlier run, 7 s for every million states, the cut run would
take about 110 s.

4 Not Modelled
==============

The model leaves out the items below.

- The clearing of the scoreboards after reset, ``ready``, ``busy`` and the
  counters.
- The third link. The order of two links is checked, not of three.
- BAs with an empty bitmap, and MARKs with nothing sent or with a total of one,
  in the run. The sweep takes them through C2 to C4 with the row and window start
  read from the scoreboard, but not from the bypass or behind a port or credit
  wait. They were left out to bring the run under five minutes.
- The MARK queue of four in trunc_unit, which is one entry here, and its no-op
  entries for dropped ENDs, which never reach ba_recon.
- The stamps themselves. Each record carries the number of its link's ENDs that
  were accepted before its header and are not yet taken as MARKs, which is what
  the stamp compare of the RTL decides.
- retry_mgr beyond its record count and its registered ``release_pop``.
- A SETUP for link 3, and a MARK with more sent than total.
- Gate enables. The model assumes that ba_recon and the link regions are clocked
  in every cycle in which a request is granted.

5 Decisions
===========

The model fixed the points below, and the RTL follows them.

- A scoreboard takes no issue while an operation for it is in C4. Blocking only
  three cycles after the latest issue is not enough (section 6, case 2).
- The window start is read from the flops in C2 and written in C4. C3 takes it
  from the same two bypass sources as the row.
- The row stays indexed by SN modulo 256. The release vector of a BA is in row
  positions and is rotated down by the window start's low byte in C4, because
  retry_mgr takes the SN as base plus bit index.
- A record with an empty mask, other than a flush, returns its credit in C4 and
  is not sent.
- Each scoreboard's read register is cleared unless its scoreboard was read, so
  C3 takes the read row as the OR of the three.
- Stale and past-the-row tests use the upper four SN bits less the borrow of the
  low byte compare that also selects the wrapped range.
- A link's wait count is not cleared at the grant. The popped record's valid
  stays low while beats 0 to 3 of the next record arrive, so the count is zero
  again before the next record is seen, and the grant stays out of the count
  and its compare.

6 Counterexamples as Testbench Cases
====================================

Each case below reproduces a counterexample of section 3 at the block size.
Cycles are counted at the ba_recon ports, t being the grant cycle of the first
operation.

==== ==================================== ============================================
Case Stimulus                             Expected outcome
==== ==================================== ============================================
1    FLOW_SETUP on lnk5 granted at t,     mark_ready_lnk5 low at t+3 and high at t+4.
     MARK of lnk5 valid from t+3.         The MARK's bits are released by a later
                                          BlockAck with an empty bitmap.
2    BA on lnk6 flow 0 granted at t,      mark_ready_lnk6 low at t+3 and t+4, high at
     FLOW_SETUP lnk6 flow 0 at t+1, MARK  t+5.
     of lnk6 valid from t+3.
3    FLOW_SETUP lnk5 flow 2 SSN 3000 at   Exactly one retry descriptor, SN 3100, flow
     t, BA flow 2 SSN 3100 empty bitmap   2, link 1. Without the C4 bypass the second
     at t+1, MARK SSN 3100 sent 1 of 1,   BA is taken as stale and nothing is
     BA SSN 1011 empty bitmap.            released.
4    FLOW_SETUP lnk6 flow 3 SSN 1000,     Retry descriptors SN 1002 and 1003, then
     MARK SSN 1000 sent 4 of 4, BA SSN    3000 and 3001, all flow 3 link 0.
     1000 bitmap 0x3 at t, an operation
     of another link at t+1, BA SSN 3000
     empty bitmap at t+2, MARK SSN 3000
     sent 2 of 2, BA SSN 3002 empty
     bitmap.
5    END of an A-MPDU on lnk5 still in    record_ready_lnk5 low until mark_ready_lnk5
     the crossing (mark_pending_lnk5      has been high. The BlockAck releases every
     high, no MARK queued) while the      sent MPDU that its bitmap does not
     BlockAck record answering it is      acknowledge.
     complete.
6    Four records waiting in retry_mgr    No grant until release_pop. At the block
     (release_pop low), then a BA for a   ports, a stalled retry port stops
     flow with nothing outstanding.       reconciliation and no BlockAck is lost.
==== ==================================== ============================================

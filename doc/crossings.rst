======================
Clock-Domain Crossings
======================

pewaukee-rtwt runs on core_clk (800 MHz), on ctl_clk (core_clk divided by 2) and on
three link clocks that are asynchronous to core_clk and to each other: lnk6_clk
(640 MHz), lnk5_clk (320 MHz) and lnk2_clk (160 MHz). Each link meets core_clk only
inside its own link_cdc instance. ctl_clk is derived from core_clk on the block, so
paths between them are timed as ordinary synchronous paths. Each reset input is
asynchronous and enters its domain through a reset synchronizer.

1 Crossings
===========

Every crossing of the block is listed below. N stands for 6, 5 and 2, and each
link crossing exists once per link.

===================== ============ ============================== ======== ==============
Crossing              Direction    Scheme                         Depth    Synchronized
===================== ============ ============================== ======== ==============
lnkN MPDU events      lnkN to core asynchronous FIFO, memory      8 x 48   4-bit Gray
                                   written on lnkN_clk                     pointer each
                                                                           way
lnkN BlockAck beats   lnkN to core asynchronous FIFO, memory      8 x 65   4-bit Gray
                                   written on lnkN_clk, data               pointer each
                                   and lnkN_ba_last                        way
lnkN cut commands     core to lnkN asynchronous FIFO, memory      4 x 16   3-bit Gray
                                   written on core_clk                     pointer each
                                                                           way
lnkN finished ENDs    core to lnkN count of ENDs finished on the  5 bits   5-bit Gray
                                   core side, which closes                 count
                                   lnkN_mpdu_ready while the
                                   MARK queue is full
lnkN FIFO words       both         read only behind the           none     none
                                   synchronized write pointer
lnkN reset handshake  both         four-phase request and         1 bit    two levels
                                   acknowledge, levels, and the   each     each way, and
                                   link reset level                        the link
                                                                           reset level
core reset at lnkN    core to lnkN reset synchronizer cleared by  1 bit    release only
                                   the AND of the core reset
                                   synchronizer's output and
                                   link_cdc's core_clk copy,
                                   asynchronous assertion,
                                   release after two edges
core and ctl          both         synchronous, timed by STA,     none     none
                                   no synchronizer
reset inputs          port to      reset synchronizer,            1 bit    release only
                      domain       asynchronous assertion,
                                   release after two edges
===================== ============ ============================== ======== ==============

Every synchronizer is a ``sync_2ff`` or ``rst_sync`` wrapper of two flops, and is
kept out of the scan chains. In run9's synthesized netlist the ``sync_2ff`` stages
are DFFHQNx1_ASAP7_75t_L and the ``rst_sync`` stages DFFASRHQNx1_ASAP7_75t_L, all
LVT, with an INVx1_ASAP7_75t_R between the QN of the first stage and the D of the
second. On core_clk the synchronizers hang on the ungated branch, so a closed
regional gate never stops a pointer from being seen, and a non-empty crossing wakes
its region. The flow places the two stages freely. Their path is an ordinary setup
path of the receiving clock, and its slack is the resolution time of section 2.

1.1 FIFOs
---------

The writing side never announces an entry before it is written, and the reading
side reads the entry only after the synchronized pointer shows it. The entry is
therefore stable when it is read, and only the pointers are synchronized. On the
link side the reset hold asserts with no relation to the link clock. The MPDU event
and BlockAck FIFOs therefore write the entry at their Gray pointer, with its order
stamp, in every cycle in which they have data and room, and only the pointer
advance, which changes one bit, waits on the hold. A push that races the hold
announces a whole entry or none. The cut FIFO is written on core_clk, where the
hold comes from registers, so it writes and advances together.

Eight entries cover the pointer round trip at the full beat rate of every link, as
derived in the pewaukee-rtwt Specification, section 8.4. The cut FIFO is four
entries deep. trunc_unit keeps the latest command in a pending register in front
of it, which a newer command overwrites until the FIFO takes it, so the link always
receives the latest command.

1.2 Finished END count
----------------------

Each link_cdc keeps on core_clk a 5-bit Gray count (ends_done_gray) of the ENDs
that trunc_unit has finished, a MARK when ba_recon takes it and a dropped END in
its turn. The count crosses to the link clock through a two-flop
synchronizer, u_sync_ends_done. The link side subtracts the synchronized count
from its own count of accepted ENDs, and closes lnkN_mpdu_ready on the edge that
takes the END filling the last of the MARK queue's four places. The port opens a
link cycle after the synchronized count shows a finished END. At most four ENDs are
outstanding, so five bits never alias, and a count that arrives late only keeps
the port closed longer.

The count is cleared with the read pointers by the core side of a reset handshake,
and the link side waits for its synchronized copy to read zero, as it does for the
read pointers, before it ends its part of the handshake.

1.3 Reset handshake
-------------------

Each link_cdc has a request and an acknowledge in each direction, one pair for a
reset of the link side and one for a reset of the core side. The sequence, and what
each side drops, is given in the pewaukee-rtwt Specification, section 4.4. The
request and acknowledge are levels and are synchronized by two flops. A request
stays high through its side's reset, so the handshake ends after the release
whatever the length of the reset. The core side receives the link reset as a level
through two flops, and uses it only to place both sides in a known handshake state
while both resets are asserted. The link side receives the core reset through a
reset synchronizer, which asserts without a link clock edge and releases after two.
It serves the same purpose, and the link side also holds its ports while it sees
the core reset. Its clear asserts with the core reset synchronizer's output, so the
ports close at the assertion whatever the link region's gate does, and releases with
link_cdc's copy on the ungated core_clk, one edge later. The core request is raised
from that copy at least one core cycle before the release, so a link clock that was
stopped through a core reset takes nothing on its first edges back, before the core
request has passed its two flops.

1.4 core_clk and ctl_clk
------------------------

ctl_clk is a generated clock on the output of its test clock mux, behind the
divider register, so paths between core_clk and ctl_clk are timed with one core_clk
period in the worst alignment and need no exception. The divider takes the core
reset through a register on the falling edge of core_clk, so its input changes only
half a cycle before the divider's edge and
a core reset never shortens a ctl_clk phase. The RW registers of axil_regs
reach core_clk logic as static values. TSF and TBTT loads are toggles detected by
change on core_clk, and counters and status are read from core_clk registers in one
piece. Because the paths are synchronous, a counter read never returns a torn value.

1.5 Constraints
---------------

The asynchronous clocks are never grouped or falsely pathed as a whole. Each
crossing gets ``set_max_delay -ignore_clock_latency`` of one period of the faster
clock and ``set_false_path -hold``, on the pins listed below. The faster clock is
core_clk for every link, so every link bound is 1,250 ps.

================================ ==================================================== ==========
Paths                            From and to                                          Bound (ps)
================================ ==================================================== ==========
Gray pointers, finished END      anything into a first stage ``u_sync_*.stage1`` of   1,250
count and handshake levels       a link_cdc
Core reset at the link           core_clk into both stages of ``u_sync_core_reset``   1,250
                                 (clear pins)
MPDU and beat words              ``event_store`` and ``beat_store`` to the core_clk   1,250
                                 registers that they reach through logic
Cut words                        ``cut_store`` to the link clock registers that they  1,250
                                 reach through logic
Reset inputs                     each reset port to its synchronizer's clear pins and one period
                                 on through them                                      of its own
                                                                                      clock
================================ ==================================================== ==========

The bound on the pointers and the finished END count keeps every bit within one
core_clk period of the others, so each arrives at most one code late. The bound on
the FIFO words keeps a word settled before the pointer that announces it is seen.
The exceptions on the words name only the registers that each store feeds, so no
other path of the receiving clock is relaxed. The reset ports are bounded to 1,250 ps
(core_rst_n), 2,500 ps (ctl_rst_n), 1,562.5 ps (lnk6_rst_n), 3,125 ps (lnk5_rst_n)
and 6,250 ps (lnk2_rst_n). Their release is timed from the synchronizer onward.

2 Synchronizer failure rate
===========================

The failure rates below are computed by ``scripts/mtbf.py``, which simulates the
kit's synchronizer flops, reads the rest of its figures from the kit's SS Liberty
and prints every table of this section. It needs ngspice with OSDI and the ASAP7
PDK's BSIM-CMG model and cell netlists, and takes about seven minutes on eight
idle cores.

2.1 Failure model
-----------------

The failure model is that of Asynchronous Circuit Design, Lecture 9: Applications,
slides "Probability of Synchronization Failure", "Synchronization Error" and "Mean
Time Between Failure". A flop that samples a signal changing at an average rate
lambda, on a clock of period T, fails to resolve within a time t_a of its clock
edge with a mean time between failures of

    MTBF = T e^(t_a / tau) / (T_0 lambda)

where tau is the resolution time constant and T_0 folds the flop's aperture and
its normal clock-to-QN delay t_pd into one constant (equation (6) of the lecture).
Here t_pd is taken to the point where QN has settled to 10% of the supply (section
2.2).
The tables also give the equivalent form of equation (5), which keeps t_pd in the
exponent: the resolution time beyond the normal delay is t_r = t_a - t_pd, and the
window that goes with it is W = T_0 e^(-t_pd / tau).

In a two-flop synchronizer the first stage's QN must have settled by the time the
second stage needs its data, so

    t_a = T - u - t_inv - t_su

with u the setup uncertainty of the receiving clock in the func SDC (jitter and
the skew between the two stages), t_inv the inverter between the stages and t_su
the second stage's setup time. A bus of Gray pointer bits fails when any of its
flops fails, so its rate lambda is the sum of its bits' rates.

2.2 Flop constants
------------------

The kit's Liberty gives no tau or T_0, so both are estimated by transistor-level
simulation. The script takes each cell's extracted netlist from the PDK and runs
it in ngspice with the SS model cards at 0.63 V and 100 C, a 40 ps clock edge, a
20 ps data edge and 1.44 fF on QN. It finds by bisection the data edge time at
which the flop balances, samples the clock-to-QN time for data edges d from
1e-14 s to 1e-17 s ahead of that point, and fits t = a - tau ln(d + d_0). The
offset d_0 absorbs the error that time-step noise leaves in the bisection (0 for
DFFHQNx1 and 2.5e-17 s for DFFASRHQNx1). Both sides of the balance point are taken
as equal, so T_0 = 2 e^(a / tau). The time is taken where QN has
fallen to 10% of the supply, because DFFASRHQNx1 takes QN past half supply while
its latch still hangs.

The constants that the script printed are given below. At half supply the
simulated clock-to-QN is 67.1 ps and 75.9 ps, against 66.1 ps and 72.9 ps in the
SS Liberty for the same clock edge and load, which checks the corner of the
simulation.

========================= ================== ======== ========= ============ ======== ==========
Flop                      Used in            tau (ps) T_0 (ps)  t_pd to 10%  W (ps)   Fit error
                                                                (ps)                  (ps)
========================= ================== ======== ========= ============ ======== ==========
DFFHQNx1_ASAP7_75t_L      ``sync_2ff``       12.29    1,752.7   83.2         2.00     0.44
DFFASRHQNx1_ASAP7_75t_L   ``rst_sync``       10.27    120,672   93.4         13.55    0.51
========================= ================== ======== ========= ============ ======== ==========

These are estimates. The PDK's models are predictive, and the cell netlists carry
parasitics extracted at the typical corner. The reset synchronizer's constants come
from a race of its D input against the clock, with RESETN and SETN high. A race of
RESETN released against the clock, which is how that flop fails in the block, gave
a clock-to-QN that stops growing near the balance point instead of a clean
exponential, so its constants are taken from the D race of the same latch. The
figures hold for the LVT cells of run9's netlist. A threshold-voltage swap of a
synchronizer stage by the ECO changes them.

2.3 Resolution time
-------------------

The available time of each receiving clock and flop is given below. T and u are
from the func SDC. t_inv is the INVx1_ASAP7_75t_R between the stages at SS for a
40 ps input edge and 1.44 fF, and t_su is the largest setup of the second stage in
the SS Liberty for data and clock edges up to 80 ps. Skew between the two stages
is taken as covered by u.

========= ======== ======= ====== ======= ======= ====== ========= =======
Clock     Flop     T (ps)  u (ps) t_pd    t_inv   t_su   t_r (ps)  t_r/tau
                                  (ps)    (ps)    (ps)
========= ======== ======= ====== ======= ======= ====== ========= =======
core_clk  sync_2ff 1,250.0 38.0   83.2    26.8    21.4   1,080.5   87.94
core_clk  rst_sync 1,250.0 38.0   93.4    26.8    29.3   1,062.5   103.50
ctl_clk   rst_sync 2,500.0 75.0   93.4    26.8    29.3   2,275.5   221.67
lnk6_clk  sync_2ff 1,562.5 47.0   83.2    26.8    21.4   1,384.0   112.64
lnk6_clk  rst_sync 1,562.5 47.0   93.4    26.8    29.3   1,366.0   133.07
lnk5_clk  sync_2ff 3,125.0 94.0   83.2    26.8    21.4   2,899.5   235.98
lnk5_clk  rst_sync 3,125.0 94.0   93.4    26.8    29.3   2,881.5   280.70
lnk2_clk  sync_2ff 6,250.0 188.0  83.2    26.8    21.4   5,930.5   482.65
lnk2_clk  rst_sync 6,250.0 188.0  93.4    26.8    29.3   5,912.5   575.96
========= ======== ======= ====== ======= ======= ====== ========= =======

On the routed database, t_r of each synchronizer is the setup slack of its path
from the first stage to the second with u, t_inv and t_su as built, and the
estimate above is checked against it below: the worst setup slack at SS from a
first synchronizer stage to its second stage, per receiving clock, from a timing
session of run11's final database (the release database) with its extracted
parasitics.

========= ========== ============ ==============================================
Clock     t_r (ps)   Estimate     Path
          measured   (sync_2ff)
========= ========== ============ ==============================================
core_clk  1,091.7    1,080.5      u_link_cdc_lnk5.u_sync_cut_read, bit 2
lnk6_clk  1,322.9    1,384.0      u_link_cdc_lnk6.u_sync_core_handshake, bit 1
lnk5_clk  2,829.6    2,899.5      u_link_cdc_lnk5.u_sync_event_read, bit 2
lnk2_clk  5,845.3    5,930.5      u_link_cdc_lnk2.u_sync_beat_read, bit 1
========= ========== ============ ==============================================

Each MTBF scales by exp((measured - estimate) / tau), with tau = 12.29 ps for
sync_2ff: by 2.5 for the crossings sampled on core_clk, and down by 144, 296 and
1,024 for those sampled on lnk6_clk, lnk5_clk and lnk2_clk. The block figure of
section 2.5 is set by the pointers sampled on core_clk, whose resolution time is
11 ps longer than estimated, so it stands as a lower bound; the link-side rows,
at 3.19e+35 years and more before the scaling, stay above 3e+32 years.

2.4 Rates
---------

A Gray pointer changes exactly one bit per item, so its bus changes at the item
rate. A link side writes or reads at most one item per link cycle, and the core
side can take no more items than were written, so every pointer is taken at
lambda equal to the link clock frequency (640, 320 and 160 million per second), in
both directions. The finished END count changes one bit per END. It can step in
consecutive core cycles, but on average no faster than the link accepts ENDs, at
most one per link cycle, so it is taken at the same rate. No reset rate is
specified, so every reset input is taken at 1,000 resets per second, far above any
real rate. Each reset makes its request rise and fall, and the answer of the other
side rise and fall, which gives the rates below.

=============================== ===================== ================================
Crossing                        lambda (1/s)          Reason
=============================== ===================== ================================
Gray pointers and finished END  link clock frequency  one item per link cycle at most
count
Request and answer, each way    4,000                 two edges of each level per core
                                                      reset and per link reset
Link reset level                2,000                 two edges per link reset
Reset synchronizer release      1,000                 one release per reset
=============================== ===================== ================================

2.5 Results
-----------

The MTBF of every link crossing at SS is given below, in years, as printed by
``scripts/mtbf.py``. Each signal is sampled on the clock of the side that receives
it.

============================ ==== ========= ========== ========== ========== ==========
Crossing                     Bits Sampled   lambda     lnk6       lnk5       lnk2
                                  on        (1/s)
============================ ==== ========= ========== ========== ========== ==========
MPDU event write pointer     4    core_clk  link clock 4.79e+24   9.58e+24   1.92e+25
MPDU event read pointer      4    lnkN_clk  link clock 3.19e+35   4.70e+89   2.54e+197
BlockAck beat write pointer  4    core_clk  link clock 4.79e+24   9.58e+24   1.92e+25
BlockAck beat read pointer   4    lnkN_clk  link clock 3.19e+35   4.70e+89   2.54e+197
cut write pointer            3    lnkN_clk  link clock 3.19e+35   4.70e+89   2.54e+197
cut read pointer             3    core_clk  link clock 4.79e+24   9.58e+24   1.92e+25
finished END count           5    lnkN_clk  link clock 3.19e+35   4.70e+89   2.54e+197
link request and answer      2    core_clk  4,000      7.66e+29   7.66e+29   7.66e+29
core request and answer      2    lnkN_clk  4,000      5.11e+40   3.76e+94   1.02e+202
link reset level             1    core_clk  2,000      1.53e+30   1.53e+30   1.53e+30
core reset release           1    lnkN_clk  1,000      2.26e+49   5.89e+113  2.00e+242
============================ ==== ========= ========== ========== ========== ==========

The release of each reset input's own synchronizer is given below, also in years.

============= ========= ============
Reset input   Sampled   MTBF (years)
              on
============= ========= ============
core_rst_n    core_clk  2.61e+36
ctl_rst_n     ctl_clk   1.09e+88
lnk6_rst_n    lnk6_clk  2.26e+49
lnk5_rst_n    lnk5_clk  5.89e+113
lnk2_rst_n    lnk2_clk  2.00e+242
============= ========= ============

The block MTBF over all 38 rows is 9.12e+23 years. It is set by the pointers
sampled on core_clk, which has the shortest period and samples all three links,
and the lnk6 pointers, which change fastest, take the largest share. The result
rests mainly on tau. With T_0 held, the block figure falls to 1,000 years only
when tau grows by a factor of 2.04, to 25.1 ps for the ``sync_2ff`` flop. Should the
routed figures or a better model come near that, a third stage on the core side
adds T - t_pd to t_a, as given on the slide "Reducing the Probability of Failure"
of the same lecture.

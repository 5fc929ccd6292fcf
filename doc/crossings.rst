======================
Clock-Domain Crossings
======================

pewaukee-rtwt runs on core_clk (800 MHz), on ctl_clk (core_clk divided by 2) and on
three link clocks that are asynchronous to core_clk and to each other: lnk6_clk
(640 MHz), lnk5_clk (320 MHz) and lnk2_clk (160 MHz). Each link meets core_clk only
inside its own link_cdc instance. ctl_clk is derived from core_clk on the block, so
paths between them are timed as ordinary synchronous paths.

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
lnkN reset handshake  both         four-phase request and         1 bit    five 1-bit
                                   acknowledge, levels, and the   each     levels
                                   link reset level
core reset at lnkN    core to lnkN reset synchronizer,            1 bit    release only
                                   asynchronous assertion,
                                   release after two edges
core and ctl          both         synchronous, timed by STA,     none     none
                                   no synchronizer
reset inputs          port to      reset synchronizer,            2 flops  release only
                      domain       asynchronous assertion,
                                   release after two edges
===================== ============ ============================== ======== ==============

Every synchronizer is a ``sync_2ff`` or ``rst_sync`` wrapper of two flops, placed
next to each other and kept out of the scan chains. On core_clk they hang on the
ungated branch, so a closed regional gate never stops a pointer from being seen,
and a non-empty crossing wakes its region.

1.1 FIFOs
---------

The writing side writes the entry before it advances its Gray pointer, and the
reading side reads the entry only after the synchronized pointer shows it. The
entry is therefore stable when it is read, and only the pointers are synchronized.
Eight entries cover the pointer round trip at the full beat rate of every link, as
derived in the pewaukee-rtwt Specification, section 8.4. The cut FIFO is four
entries deep. trunc_unit keeps the latest command in a pending register in front
of it, which a newer command overwrites until the FIFO takes it, so the link always
receives the latest command.

1.2 Reset handshake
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
the core reset. A link clock that was stopped through a core reset therefore takes
nothing on its first edges back, before the core request has passed its two flops.

1.3 core_clk and ctl_clk
------------------------

ctl_clk is a generated clock on the divider's output cell, so paths between
core_clk and ctl_clk are timed with one core_clk period in the worst alignment and
need no exception. The RW registers of axil_regs reach core_clk logic as static
values. TSF and TBTT loads are toggles detected by change on core_clk, and
counters and status are read from core_clk registers in one piece. Because the
paths are synchronous, a counter read never returns a torn value.

1.4 Constraints
---------------

The asynchronous clocks are never grouped or falsely pathed as a whole. Each link
crossing gets ``set_max_delay -ignore_clock_latency`` of one period of the faster
clock, which is core_clk (1.25 ns) for every link, and ``set_false_path -hold``.
The maximum delay covers the Gray pointer bits and the FIFO entry read, so pointer
bits arrive within one core_clk period of each other and an entry is settled before
its pointer is seen. The reset inputs drive only the asynchronous pins of their
synchronizers, and the release is timed from the synchronizer onward. The core
reset of each link_cdc comes from a core_clk register and clears both stages of the
link side's reset synchronizer. Those clear pins get the same maximum delay of one
core_clk period and no removal check.

2 Synchronizer failure rate
===========================

2.1 Failure model
-----------------

The failure model is that of Asynchronous Circuit Design, Lecture 9: Applications,
slides "Probability of Synchronization Failure" and "Mean Time Between Failure":

    MTBF = T e^(t_a / tau) / (T_0 lambda)

T is the period of the receiving clock, t_a the time that the first flop has to
resolve, tau the resolution time constant, T_0 the constant that folds the flop's
aperture into the probability, and lambda the average rate of change of the
sampled signal.

2.2 Flop values
---------------

The PDK gives no metastability data, so the values below are assumptions. Every
synchronizer flop is taken as DFFHQNx1_ASAP7_75t_L at SS (0.63 V, 100 C).

===== ======== =========================================================================
Value Assumed  Reason
===== ======== =========================================================================
tau   20 ps    Regeneration slows at low supply and high temperature, so the value is
               taken several times larger than the few picoseconds that the lecture
               quotes for modern processes.
T_0   100 ps   About five times the setup-and-hold window of the cell in the SS LVT
               Liberty, to cover the factor that the lecture folds into T_0.
t_pd  70 ps    Clock-to-QN in the SS LVT Liberty is 66 ps at 40 ps clock slew and
               1.44 fF, rounded up.
setup 25 ps    Setup in the same Liberty is at most 21.4 ps for data and clock slews
               up to 80 ps, rounded up.
===== ======== =========================================================================

The resolution time of a two-flop synchronizer is taken as t_a = T - t_pd - setup.
This counts the first flop's full propagation delay against the resolution time and
gives no credit for the second flop, so it is pessimistic.

2.3 Rates
---------

A Gray pointer changes exactly one bit per item, so the rate of change of the
synchronized bus is the item rate. No crossing carries more than one item per link
cycle on average, because a link side writes or reads at most one item per cycle
and the core side can take no more items than were written. Every pointer crossing
is therefore taken at lambda equal to the link clock frequency, in both directions.
The reset handshake is taken at 1,000 resets per second, two edges per direction
each, far above any real reset rate. The reset level is a third level in each
direction that changes at the same rate. It can raise the handshake's failure rate
by half at most, which leaves that crossing above 1.5e+15 years and does not change
the block figure.

2.4 Results
-----------

The table below is the output of ``scripts/mtbf.py``. Times are in years. The
columns "to core" and "to link" are the pointers sampled on core_clk and on the link
clock, and the crossing column combines both.

======== ======== ======== =======
Clock    T (ps)   t_a (ps) t_a/tau
======== ======== ======== =======
core_clk 1250.0   1155.0   57.75
lnk6_clk 1562.5   1467.5   73.38
lnk5_clk 3125.0   3030.0   151.50
lnk2_clk 6250.0   6155.0   307.75
======== ======== ======== =======

==== ================ ============ ============ ============ ============
Link Crossing         lambda (1/s) to core      to link      crossing
==== ================ ============ ============ ============ ============
lnk6 MPDU events      6.40e+08     7.45e+09     5.69e+16     7.45e+09
lnk6 BlockAck beats   6.40e+08     7.45e+09     5.69e+16     7.45e+09
lnk6 cut commands     6.40e+08     7.45e+09     5.69e+16     7.45e+09
lnk6 reset handshake  2.00e+03     2.38e+15     1.82e+22     2.38e+15
lnk5 MPDU events      3.20e+08     1.49e+10     1.93e+51     1.49e+10
lnk5 BlockAck beats   3.20e+08     1.49e+10     1.93e+51     1.49e+10
lnk5 cut commands     3.20e+08     1.49e+10     1.93e+51     1.49e+10
lnk5 reset handshake  2.00e+03     2.38e+15     3.09e+56     2.38e+15
lnk2 MPDU events      1.60e+08     2.98e+10     5.58e+119    2.98e+10
lnk2 BlockAck beats   1.60e+08     2.98e+10     5.58e+119    2.98e+10
lnk2 cut commands     1.60e+08     2.98e+10     5.58e+119    2.98e+10
lnk2 reset handshake  2.00e+03     2.38e+15     4.47e+124    2.38e+15
==== ================ ============ ============ ============ ============

The block MTBF is 1.42e+09 years. It is set by the pointers sampled on core_clk,
which has the shortest period and samples all three links. The core_clk side falls
to 1,000 years only when tau reaches 26.5 ps, so the result holds for a tau up to
about a third above the assumed value. The release of a reset synchronizer is one
asynchronous event per reset and does not change the block figure.

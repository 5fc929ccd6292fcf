==================================================
run6: frozen RTL through routing and sign-off
==================================================

run6 takes the frozen RTL (commit e984084) through every stage of the flow to
GDS, and runs the whole sign-off once on it. The flow is that of commit
3abf851 with the changes of this run's commit: the tree stage removes the
builder's branch that was left without a load when ctl_clk_out moved to a
leaf, detailed routing runs on 14 threads, and an ECO stage repairs timing on
the routed database.

1 Results by stage
==================

The table below gives each stage's summary (func mode, setup at SS and hold at
FF, placement or global-route parasitics, propagated clocks from the tree on).

=================== ========== ============ ========== ============ ===========
Stage               Setup WNS  Setup TNS    Hold WNS   Hold TNS     Area (um2)
=================== ========== ============ ========== ============ ===========
Detailed placement  +4.07 ps   0            -2.17 ps   -13.6 ps     23,839
Tree and repair     +3.42 ps   0            -5.34 ps   -10.6 ps
Global route        -33.76 ps  -113.8 ps    -28.61 ps  -287.8 ps    24,562
=================== ========== ============ ========== ============ ===========

Synthesis gave 125,938 cells (122,328 in run4), 3% more for the link-order
stamps and counters and the deeper MARK queues. Global route had no overflow,
with 50% of M2, 42% of M3 and 31% of M4 used.

The worst setup paths after global route run from the link crossings' read
pointers to the scoreboard SRAMs' address pins (-33.8 ps on lnk6) and from the
schedule walk to the schedule tables' write data (-23.5 ps). The worst hold
paths end in the lnk6 region, clocked up to 100 ps later than the shared
region that launches them.

2 Clock report
==============

``scripts/clock_report.sh`` on the database after the tree and repair, with
the placement estimate, gave the figures below (ps).

============================== ======== ======== ========
Target                         Limit    SS       FF
============================== ======== ======== ========
core_clk insertion delay       350      494.9    353.4
core_clk skew                  80       97.5     78.4
ctl_clk insertion delay        420      384.9    228.8
Gated core_clk flops           85%      97.5%    97.5%
============================== ======== ======== ========

3 Sign-off
==========

Detailed routing was run three times on the same global-route database. The
first try, on 14 threads, was killed by the machine's memory limit in its
second iteration, at 45 GB. The second, on 10 threads and with a 24 GB swap
file added to the machine, converged in eight iterations, as below. Its fill
then stopped on DPL-0050, because only RVT fillers were listed, and the
routed database was lost, since it was written only after fill. The third run
has every threshold voltage's fillers and writes the database before fill.

========== ==========================
Iteration  Violations at its end
========== ==========================
0          48,779
1          7,154
2          5,284
3          130
4          13
5          1
6          1
7          0
========== ==========================

The converged route has 969,619 um of wire and 1,536,000 vias. Its memory
peaked at about 43 GB on 10 threads, and each of the first two iterations took
about 30 to 40 minutes. No sign-off, GDS or ECO has run on this run at the
time of this record.

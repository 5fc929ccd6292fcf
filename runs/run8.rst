==================================================
run8: run7's fixes for slew and margins
==================================================

run8 takes the RTL of run7 (commit c1368b3) through the flow of commit
a581a2e, which answers run7's sign-off. Placement gives every constant load its
own tie cell and releases test_mode for repair, and global-route repair keeps
margins of 20% on slew and capacitance, 25 ps on setup and 10 ps on hold, the
sizes by which run7 got worse from global route to extraction.

1 Results by stage
==================

The table below gives each stage's summary, as for run7.

=================== ========== ============ ========== ============ ===========
Stage               Setup WNS  Setup TNS    Hold WNS   Hold TNS     Area (um2)
=================== ========== ============ ========== ============ ===========
Detailed placement  +10.37 ps  0            -9.10 ps   -99.1 ps     23,791
Tree and repair     +4.48 ps   0            +3.01 ps   0            24,495
Global route        -13.87 ps  -20.9 ps     -4.52 ps   -14.8 ps     24,653
=================== ========== ============ ========== ============ ===========

Placement inserted 77 TIELO and 24 TIEHI cells, one for each constant load.
The global-route repair fixed 194 slew violations with 288 buffers and 59
resized cells, and added 876 hold buffers (187 in run7). Global route had no
overflow, with 49% of M2, 42% of M3 and 30% of M4 used.

Against run7 at global route, setup improved from -32.68 to -13.87 ps and hold
from -12.14 to -4.52 ps, for 127 um2 more cell area. The worst setup path now
runs from the lnk2 region's idle counter to its gate enable in clk_rst
(-13.9 ps).

2 Detailed route
================

Detailed routing on 8 threads converged to no violations in 56 minutes, with
a peak of 43.8 GB. The routed block has 955,038 um of wire and 1,531,178 vias.

========== ==========================
Iteration  Violations at its end
========== ==========================
0          48,453
1          7,691
2          5,535
3          142
4          17
5          2
6          2
7          0
========== ==========================

3 ECO
=====

The ECO stage of run7 (threshold-voltage swaps only) ran on the routed
database. Both tables below are extracted, with both corners loaded in one
session (setup at SS, hold at FF).

============== ========== ============ ========== ============
Database       Setup WNS  Setup TNS    Hold WNS   Hold TNS
============== ========== ============ ========== ============
Routed         -19.92 ps  -32.8 ps     -7.85 ps   -34.6 ps
After the ECO  +11.40 ps  0            +0.02 ps   0
============== ========== ============ ========== ============

It made 43 cells faster for setup and 10 slower for hold. The first full
sign-off of that database (section 4) left 39 logic pins over the slew limit
at SS, up to 366 ps, each driven by an LVT AO21x1, AOI21x1, NAND2x1 or NOR2x1
on a long net. The ECO stage now also takes each pin
over the limit at SS or FF from the slew check's report, and makes its net's
driver one threshold voltage faster, unless the driver's output keeps less
than 10 ps of hold slack at FF. The hold pass leaves those drivers alone. On
run8 it made 13 drivers SLVT, with setup and hold unchanged (+11.40 ps and
+0.02 ps). Extracted after the ECO, OpenSTA's slew check then finds 5 pins
over at SS and 8 at FF, all inputs of lnk6-region leaf buffers (section 6).
The final database below is this one, with 66 swaps in all.

4 Sign-off
==========

``signoff run`` ran every check in both modes at every corner on the
database of the first ECO (before the slew swaps), with ``--record``:

=========== ======================================================================
Result      Checks
=========== ======================================================================
pass (26)   lock, size, placement, structure, design, grid, bench, coverage,
            equiv, crossings, lvs, parasitics, slack, corners, gatesim, power,
            drc, mutants, ir, macros, rtl, exceptions, constrained, sdc,
            routing, goals
open (2)    electrical, clocks, each a pending row
n/a         frozen, rebuilt, antenna, levels, faults, record
=========== ======================================================================

The tool's lines for the two open checks:

.. code-block:: text

    OPEN  electrical   7 of 13 items passed, 740 s
        fail slew/func/SS: 39 pins over; worst _174837_/B 0.3663 ns (at most 0.32)
        fail slew/func/TT: 6 pins over; worst clkbuf_leaf_100_clk_core_lnk6/A 0.3302 ns (at most 0.32)
        fail slew/func/FF: 8 pins over; worst clkbuf_leaf_100_clk_core_lnk6/A 0.3394 ns (at most 0.32)
        (the same three in shift mode)
    OPEN  clocks       32 of 34 items passed, 2146 s
        fail slew/func/TT: 251.4 ps (at most 60), u_ba_assembler_lnk6.bitmap_low[136]$_SDFFE_PN0P_/CLK; 3 of 18670 pins over
        fail slew/shift/TT: (the same)

Against run7, the slew misses fell from 271 pins to 39 at SS, and the port
constraint of shift mode passes. Setup and hold pass at every corner; the
recorded figures are +11.4 ps of setup slack and +0.02 ps of hold slack.

The whole sign-off then ran again, every check in both modes at every
corner, on the final database with the slew swaps (commit 264e6dd), with
``--record``. It passed the same 26 checks, with the same recorded figures,
and left clocks as above and electrical as below:

.. code-block:: text

    SIGNOFF OPEN pewaukee_rtwt (not signed off): 26 passed; open: clocks, electrical
    OPEN  electrical   7 of 13 items passed, 956 s
        fail slew/func/SS: 5 pins over; worst clkbuf_leaf_100_clk_core_lnk6/A 0.3285 ns (at most 0.32)
        fail slew/func/TT: 6 pins over; worst clkbuf_leaf_100_clk_core_lnk6/A 0.3302 ns (at most 0.32)
        fail slew/func/FF: 8 pins over; worst clkbuf_leaf_100_clk_core_lnk6/A 0.3394 ns (at most 0.32)
        (the same three in shift mode)

5 Clock report and own scripts
==============================

``scripts/clock_report.sh`` on the final database of the first ECO, with the
parasitics that it extracted, gave the figures below (ps). The slew swaps
change no clock cell.

============================== ======== ======== ========
Target                         Limit    SS       FF
============================== ======== ======== ========
core_clk insertion delay       350      497.5    376.2
core_clk skew                  80       151.0    134.9
ctl_clk insertion delay        420      368.5    223.3
Gated core_clk flops           85%      97.5%    97.5%
============================== ======== ======== ========

At SS the regions' latest sinks are lnk6 497.5 ps, shared 454.5, lnk5 452.0,
lnk2 449.6 and the ungated branches 445.5, and the earliest lnk2 sink arrives
at 346.5 ps.

``check_floorplan.py`` passes on the final database with the slew swaps
(utilization 55.7%, SLVT 10.3% of 135,067 cells, 20 chains within their
limits), and ``scan_shift.sh`` loads and unloads all 20 chains (18,491 flops)
on it; both passed on the database before the swaps too.

6 Clock tree trials
===================

The tree stage takes about a minute, so the tree was tried on run8's placed
database with other settings, each judged by the clock report at SS with the
placement estimate (ps). Baseline is the committed stage.

===== ================================================================ ======== ======== ========
Trial Change                                                           Max      Skew     Mean
===== ================================================================ ======== ======== ========
base  clusters of 12 sinks within 20 um, BUFx4 to BUFx12               525.9    148.0    444.6
A     base, buffers every 60 um on the builder's wires                 524.2    107.8    455.3
B     A, clusters of 20 within 40 um                                   507.1    143.2    435.1
C     base, levels balanced (-balance_levels)                          525.9    148.0    444.6
D     B, levels balanced                                               507.1    143.2    435.1
E     clusters of 30 within 60 um, BUFx16f and BUFx24 allowed,         584.5    244.2    422.0
      root wire repaired
F     clusters of 20 within 40 um, root wire repaired                  477.7     87.1    450.6
G     base, the shared gate cloned into four, one a quadrant           537.5    141.8    458.0
H     base, every net with loads over 60 um from its driver given a    568.0    184.9    467.9
      buffer at those loads' centre
===== ================================================================ ======== ======== ========

The lnk6 maximum of the base comes from one branch net of 137 um between
clkbuf_3_5_0_clk_core_lnk6 at (151.6, 117.2) and its leaf buffers near
(228, 58): 90 ps of wire delay and a 302 ps slew at the leaf buffers' inputs,
which is also the slew miss of section 4. The shared subtree is eight buffer
levels of about 24 ps each below its gate, a binary tree over 11,053 sinks
spread over the whole core. The root net from the pin to the first branch is
unbuffered and costs 45 ps of wire and a 149 ps slew.

No trial brings the latest sink near 350 ps, and those that shorten one
region lengthen another, because the builder balances every region to the
slowest one. Splitting long nets (H) removes the long wires but adds a level
to those branches, and cloning the shared gate (G) leaves each quadrant's
tree as deep. The cause lies in the placement: the lnk6 region's registers
span 44 to 239 um in x (trunc_unit 44 to 228 um, the BlockAck assembler 59 to
238 um), so each link region's tree spans the core. The next fix places each
link region's gated logic in its own zone, as the floorplan's east column
intends, before the tree is built. Trial F has the lowest skew, 87.1 ps, but
its maximum is still 478 ps. It was not taken through repair and routing, and
is the tree setting to try with the zoned placement.

A first zoned placement was tried from run8's scan database: an inclusive
region for each link's trunc_unit and link_cdc in its third of the east column,
and one for its BlockAck assembler in its third of the reconciliation zone.
Only registers keep their unit's name in the flat netlist, so the regions held
1,976 and 257 registers each, and their logic stayed free. Global placement
and scan stitching ran, but detailed placement stopped (DPL-0036) on 1,163
cells, port input buffers and logic among them, which it would not put inside
a region that they do not belong to. The zones need the units' logic to carry
their names (hierarchical synthesis), or a soft placement guide in place of a
region; neither has been tried.

7 Rebuilt by make signoff
=========================

``make signoff`` ran in one call in a fresh clone of commit cfa2ef8, with an
empty build folder, on this machine's 15 cores. It took 2 h 52 min of wall
time, with a peak of 45.0 GB in detailed routing, and rebuilt every stage from
synthesis: floorplan, scan, placement, tree, repair, global and detailed
route, the ECO of that commit (no slew swaps), the GDS and both timing views.
Each stage's summary equalled run8's (placement +10.37 ps and -9.10 ps, tree
+4.48 ps and +3.01 ps, after the ECO +11.40 ps and +0.02 ps), and so did the
clock report (497.5 ps and 151.0 ps at SS).

The target then ran the command and the project's scripts, each to its end:

=============================== ==================================================================
Step                            Result
=============================== ==================================================================
``signoff run``                 SIGNOFF FAIL: 25 passed; open clocks and electrical, as in
                                section 4; record failed, because that commit's runs/signoff.csv
                                held run7's figures (excepted endpoints 54,698 against 54,716);
                                lock not applicable, since the clone had no locked copy beside it
``scripts/clock_report.sh``     CLOCK FAIL, insertion delay and skew at SS and FF
``scripts/check_floorplan.py``  CHECK_FLOORPLAN PASS
``scripts/scan_shift.sh``       SCAN PASS, 20 chains, 18,491 flops
``scripts/xcheck.sh``           XCHECK PASS, no control output unknown in 400 cycles after reset
=============================== ==================================================================

The target exits with status 2, as it is written to do when any step fails.

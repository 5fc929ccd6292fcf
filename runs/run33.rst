==================================================================
Run 33: make signoff from a clean checkout at e79fe69
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of e79fe69
on a new machine, with ``build/`` a link to an empty folder, from 06:29 UTC
on 2027-01-01: the RTL of 4211331 (three remainder units of one radix-8
digit a cycle) with the flow of b597665 and c0fa15c (the ECO's three rounds,
then the slew passes), on 8 threads a stage (10 in the router), alone on the
machine (15 cores, 47 GB and 16 GB of swap). Its stages through the
detailed route have the same inputs by content as run32's.

1 Synthesis to global route
===========================

Stage times (``logs/stage_times.txt``), wall seconds and peak memory:

=================== ========= =========
Stage               Seconds   Peak (GB)
=================== ========= =========
1_synth             293       1.8
2_floorplan         28        1.3
2_scan              12        1.0
3_global            85        2.4
3_stitch            28        1.5
3_place             2,222     3.3
4_tree              345       2.8
4_cts               1,123     4.4
5_global            1,012     4.5
=================== ========= =========

Every figure read at these stages equals run32's: 994 core_clk scan flops a
chain on 16 chains, the tree's latest core_clk sink at 379.8 ps at SS with
placement parasitics (``4_tree.log``, the shared region, 311.5 to 379.8 ps),
and at global route setup +23.20 ps, hold +5.11 ps and a design area of
25,794 um2, 58% of the core (``5_global_summary.rpt``).

2 Detailed route and the ECO
============================

The detailed route (``5_route``) took 3,885 s at 41.4 GB, 10 threads, from
08:06 UTC: 53,330 violations after the first iteration, then 7,315, 4,968,
95, 14, 14 and none at the end, as in run32 (53,330, 7,315, none). The
ECO's first analysis (604 s) made 81 cells faster for setup, 63 drivers
faster for slew and 131 cells slower for hold, the same counts as run32's.
It read the routed database at -31.70 ps of setup (TNS -87.47 ps) and
-5.16 ps of hold, as run32 did, resized or buffered slow drivers for slew,
put HB2xp67 delay cells on two hold paths and estimated +7.33 ps and
-0.78 ps. Its apply (1,644 s at 42.0 GB) moved or resized 46 cells and
routed 164 nets again with no violation left, and its fix stage (15 s) had
nothing to do.

The second round read the first round's output at +7.06 ps of setup and
+3.97 ps of hold, with no pin over the slew limit; it made ten cells slower
for hold and nothing else, and its apply (1,602 s at 42.0 GB) left no
violation. The third round (``eco_skew.tcl``, 315 s) read the second
round's output at +7.07 ps and +3.97 ps, with no slew split to make and one
endpoint under its 8 ps goal, on a path from
``u_link_cdc_lnk2.beat_read_bin[2]`` into ``u_ba_recon.c2_bitmap[63]``. It
put repeaters (BUFx6f) on two wires of that path, ``fanout5416`` to
``_171524_/A`` (56.8 ps of wire, 44.0 um) and ``fanout1547`` to
``_227761_/A`` (43.6 ps, 102.7 um), and a delay buffer in front of the
register's clock pin (17 ps later), and estimated +16.47 ps. Its apply
(1,526 s at 42.1 GB) routed six nets again with no violation left.

3 The third round's reroute, and the slew passes
================================================

The slew passes' first pass (``6_slew1``, 308 s) found no pin over the
limit and no net to split on the third round's output, and made it the
final database. Its extraction read setup at -32.92 ps, TNS -2,049.96 ps
over 194 endpoints, and hold at +3.97 ps: the third round had taken the
path that it set out to repair, and those behind it, from +7.07 ps to
-32.92 ps. On that extraction the wire from ``fanout5416`` to its new
repeater took 89.0 ps to the repeater's output, where the direct wire to
``_171524_`` had taken 56.8 ps, and ``fanout1547``'s net carried 45.5 fF
against 37.4 fF, which slowed its other loads (``_179562_``: 112.1 ps
against 100.0 ps); the worst endpoint was
``u_ba_assembler_lnk5.bitmap_low[183]``, through both nets. The round
times its repeaters by rule, without parasitics for the new nets, and no
stage judged its routed result against its input.

``make signoff`` was stopped at 11:00 UTC, in the views, before the sign-off
command ran. c95f62e makes the slew passes' first pass compare the third
round's output, on its own extraction, with the round's report of its
input, and start again from the second round's database when setup, or
hold below zero, is worse; ``tests/test_slew_passes.py`` has six new cases
for it, whose nine items failed on the script before the change.
``make signoff SIGNOFF_FLAGS=--record`` was then started again at c95f62e
on the same build at 11:04 UTC: only the slew stage and what follows it
have new inputs by content.

The first pass then read the third round's output at -32.92 ps against its
input's +7.07 ps, dropped the round, and judged the second round's output:
no pin over the limit and no net to split, setup +7.07 ps and hold
+3.97 ps on its extraction. ``final.odb`` is the second round's database
(``6_eco2``), 11:15 UTC.


4 Sign-off
==========

Stage times after the restart at c95f62e: the slew passes 297 s (the third
round's output) and 291 s (the second round's), the GDS 18 s, the views
1,054 s (both corners' timing views and both modes' SDCs, each read
back), the final extraction 261 s. ``make views-commit``'s copy
was committed (fe02359) before the sign-off command started, so that its
rebuilt check compares the new views. The first ``make signoff`` took
1 h 40 min from its restart (excerpt: ``runs/run33_make_signoff_1.txt``).

The sign-off command (3,490 s at 25.4 GB) printed SIGNOFF FAIL with 28
checks passed and one failed: electrical, only on the six slew rows of
``signoff/pending``, under which nothing failed any more (no pin over
320 ps in either mode at SS, TT or FF; the worst ``_171256_/Y`` at 316 ps
at SS). Its figures:

============================== =================================
Figure                         run33
============================== =================================
setup, func, SS                +7.07 ps (``beat_read_bin[2]`` of
                               lnk2's crossing to
                               ``u_ba_recon.c2_bitmap[63]``)
hold, func, FF                 +5.88 ps (+15.6 ps at SS)
setup and hold, shift          +1,848.9 ps, +6.0 ps
placed cells                   137,945
cell area                      18,815.1 um2
synthesized cells              145,718 (sign-off's count)
core_clk port skew, SS         24.5 ps against 62.5 ps
clock slew                     36.6 ps at worst against 60 ps
IR drop                        0.90% (6.31 mV)
power (workload, TT)           60.25 mW
DRC, LVS, routing              0 violations, 0 shorts, 0 opens
mutants                        100% and 90.0% (96.7% and 85.0%
                               by the design's own bench)
coverage                       99.5% of lines, 99.0% of branches
============================== =================================

The project's scripts: the clock report passed at both corners (core_clk
insertion delay 349.5 ps at SS and 248.6 ps at FF, skew 63.2 ps and
50.7 ps, ctl_clk 358.1 ps and 217.7 ps, 97.6% of the core_clk flops behind
a gate); the floorplan check failed on utilization, 58.3% against 54% +/- 2
(SLVT 9.7% of 137,945 cells, every other item passing); the scan shift
simulation passed on 20 chains and 19,347 flops; the four-state reset
simulation passed. The record wrote ``runs/signoff.csv``.

The six slew rows were removed from ``signoff/pending`` (cc9b278) and
``make signoff SIGNOFF_FLAGS=--record`` was started again on the same
build at 12:35 UTC; every flow stage was found up to date.

5 The sign-off without the stale rows
=====================================

``make signoff SIGNOFF_FLAGS=--record`` at cc9b278 on the same build
(1 h 4 min; excerpt: ``runs/run33_make_signoff.txt``) found every flow
stage up to date. The sign-off command (3,281 s at 25.8 GB) printed SIGNOFF
PASS with 29 checks passed, electrical 13 of 13, and frozen, antenna,
levels, faults and record not applicable; the record wrote the same figures
to ``runs/signoff.csv`` as the first run. The clock report passed with the
same figures, the scan shift and four-state reset simulations passed, and
the floorplan check failed on utilization alone (58.3%), so make exited
with an error. The block is therefore not signed off: the floorplan check's
band stays open in ``signoff/pending``, with its cause, the larger RTL in
the outline fixed at freeze.

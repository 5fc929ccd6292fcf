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

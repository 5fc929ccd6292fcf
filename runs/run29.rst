========================================================================
Runs 29 and 30: the clock delay buffer, and repair to the Liberty limits
========================================================================

Both runs start from run27's build folder (runs/run27.rst), copied without
its sign-off folder, in clean clones of the repository; make's content stamps
took every stage through the tree from that folder.

- run29: a clone of 8813d44, whose flow equals 2b971b1's. make ran the ECO
  stages (analysis, apply, fix), the GDS, the views and the final extraction
  again on run27's routed database, with the port-register clock delay step
  of 2b971b1. ``make gds views build/flow/6_eco_final.spef`` ran from 09:37
  to 10:22 UTC.
- run30: a clone of 55480e4, whose global route repairs slew and capacitance
  to the Liberty limits (no margin) in place of a 20% margin. make ran the
  global route, the detailed route, the ECO stages, the GDS, the views and the
  final extraction from run27's tree database, from 09:38 to about 12:40 UTC.
  Its detailed route was held (SIGSTOP) from 09:47 to 10:06 while run29's
  ECO apply ran, so that the two 40 GB stages did not overlap; its stage time
  of 4,240 s holds those 19 minutes.

Neither run's full sign-off was run in this session. Their figures below are
the flow's own reports, the project's scripts, and ``signoff run ... --only
clocks`` with its own ``--out`` (excerpts: ``runs/run29_signoff_clocks.txt``, which holds both runs' clocks results,
and ``runs/run29_final.txt``).

1 The clock delay buffer (run29)
================================

run28's sign-off failed port skew at SS on ``u_clk_rst.enable[0]``, 65.7 ps
ahead of the core_clk port-register mean (limit 62.5 ps), and the clock
report's core_clk skew at SS (92.7 ps against 80) on the same register. The
ECO step of 2b971b1 found the same register in run29's analysis::

    ECO clock: core_clk, 497 port registers, mean arrival 322.3 ps
    ECO clock: u_clk_rst.enable[0]$_SDFF_PN1_/CLK at 243.2 ps, 79.1 ps ahead of the core_clk mean; BUFx2_ASAP7_75t_L in front, 262.8 ps
    ECO clock delay buffers for port registers: 1

The apply's reroute ended with no violation. On run29's final database:

============================================ ============ ============
Figure                                       run28        run29
============================================ ============ ============
sign-off clocks (``--only clocks``)          failed       34 of 34 passed (1,630 s)
core_clk skew at SS, clock report            92.7 ps      65.9 ps
earliest core_clk sink at SS                 243.3 ps     270.1 ps
core_clk insertion delay at SS               336.0 ps     336.0 ps
clock report, both corners                   fail         CLOCK PASS
============================================ ============ ============

The clock item is mended. The same run lost setup elsewhere: the final
extraction (``6_eco_final.rpt``, both corners) read -14.32 ps of setup
(TNS -74.78 ps) against run28's +2.95 ps, with hold at +5.67 ps, and the slow
corner's slew report lists 3 pins over 320 ps (326.8 ps at worst). The
worst path runs from ``u_link_cdc_lnk2.beat_read_bin[2]`` to
``u_ba_recon.c2_bitmap[36]``, over the scoreboard column; its last gate,
``_197354_`` (AOI211x1_ASAP7_75t_SL), drives 15.67 fF at 241.3 ps of slew
(112.5 ps of delay), and the flop's setup time is 47.8 ps at that slew. The
ECO analysis had ended at -7.02 ps before its reroute, as in run28's; its
edits differ from run28's by the one clock buffer, and the reroute that
followed gave this and other crossing nets other wires. The ECO judges its
setup and slew passes on the routed database before its own reroute, so a
wire that the reroute changes is not seen again.

2 Repair to the Liberty limits at global route (run30)
======================================================

With no repair margin at global route, run30's global route read +25.04 ps
of setup and +5.01 ps of hold, 24,746 um2, with no overflow, as the trial on
run27's tree database had (runs/run27.rst, section 7). Its detailed route
ended with no violation.

Its ECO analysis made 478 cells faster for setup, 50 drivers faster for slew
(run28: 248 and 6), and gave ``u_clk_rst.enable[0]`` the same delay buffer
(243.8 to 263.4 ps in its analysis). Its apply's reroute stopped with 659
violations after two DRT-1231 restarts, and the fix stage routed 16,473 nets
again (36.4 minutes, 41.7 GB) to none:

======================================== ============ ============
Figure                                   run28        run30
======================================== ============ ============
utilization, floorplan check             56.1% fail   55.9% PASS
cell area (flow report)                  24,839 um2   24,748 um2
setup, final extraction                  +2.95 ps     -27.34 ps (TNS -159.80)
hold, final extraction                   +5.67 ps     +4.55 ps
slew pins over 320 ps at SS              0            23 (361.5 ps)
violations after the apply's reroute     0            659, 0 after the fix
clock report, both corners               fail         CLOCK PASS
sign-off clocks (``--only clocks``)      failed       34 of 34 passed (1,592 s)
======================================== ============ ============

.. image:: run30_zones.png
   :alt: run30's final database, cells coloured by unit, from make route-report

The worst setup path ends at ``u_ba_recon.c2_bitmap[200]`` through
``clone9054`` (BUFx12f), 130.1 ps for 2.41 fF of pin load: a long wire over
the scoreboard column. The slew misses sit on fourteen A2 pins fed by
``fanout2290`` and its neighbours (330 to 361 ps) and nine B pins at 321 ps.
The fix stage's reroute of 16,473 nets gave most of the block other wires
after the ECO had judged them, and that is where run30 lost against run29.

3 What follows
==============

- The utilization band is met by run30's layout (55.9%), and the clock item
  by both runs; neither meets setup or slew on its final database, so
  neither was taken to a full sign-off or its views committed. The committed
  views stay run28's (f83c4e8).
- The cause of both misses is the same: the ECO repairs against wires that
  its own reroute then changes. The next step is a second ECO round on the
  final database (analysis and apply read ``final.odb`` and the final
  extraction), whose reroute touches only its own edits; it was not written
  in this session.

=====
run11
=====

run11 is the physical ECO on run10's routed database: the route-fix stage's
``5_route_fixed.odb`` of run10, made by ``make signoff`` from a clean checkout
of commit 460d18e. It takes up what run10's sign-off left open (13 logic pins
over the slew limit, one register clock pin over the clock slew limit at TT,
and two routing violations beside the lnk5 scoreboard), each at the stage that
can reach it without a new layout: the ECO on the routed database. The
stages before the ECO are not changed, so a rebuild gives run10's routed
database again: a rebuild from an empty build folder at commit 5e5ff79 gave
``4_tree.odb``, ``5_global.odb`` and ``5_route.guide`` byte for byte equal to
run10's.

1 Causes in run10
=================

========================================= ==========================================================
Open item in run10                        Cause, read from run10's reports and database
========================================= ==========================================================
13 logic pins over 320 ps at SS,          Three nets of 69 to 159 um, each driven by a BUFx2 (SLVT):
worst 371.3 ps                            _092192_ from _148019_ (10 loads, 159 um wide),
                                          _072147_ from _125568_ (7 loads, 69 x 71 um) and
                                          _080338_ from _134276_ (10 loads, 123 um wide). The global
                                          route's repair judged them by its estimate, and the routed
                                          nets came out slower. The flow's extraction gave the same
                                          figures as the sign-off to 0.01 ps.
One clock pin at 64.9 ps at TT            u_link_cdc_lnk2.beat_store[3][8] hangs on the lnk2 branch
(70.1 ps at SS)                           net clknet_2_0__leaf_clk_lnk2, among twelve leaf buffers
                                          over 31 x 18 um, where the tree builder left it unclustered.
                                          It is the only register clock pin over 55 ps at SS.
Two metal-spacing violations (M3 and M4)  Repair buffers crowd the lnk5 scoreboard's read registers
at x 147.2 to 147.4, y 73.2 to 74.0       at x 147.1 to 147.5 um; rerouting the spot's nets twice
                                          (route stage, route-fix stage) only moved the violations.
========================================= ==========================================================

2 ECO edits
===========

``eco.tcl`` keeps its threshold-voltage swaps and, on the extracted database
after them, lists what a swap cannot reach; ``eco_apply.tcl`` makes the
edits on the routed database:

- The driver of each logic pin within 10 ps of the slew limit at SS gets the
  weakest stronger master of its function and threshold voltage that brings
  every load of its net to 260 ps.
- A register clock pin over 58 ps at SS, against the 60 ps limit at TT, is
  moved to the nearest leaf below its branch net: the same clock behind the
  same gate.
- The cells within 0.5 um of each of the route-fix stage's violations are
  spread by two sites a side, and the nets of every cell within 1.5 um are
  routed again.
- Only the edited cells may move in legalization. Every net of a moved or
  resized cell loses its wires, the router routes them with the global
  route's guides, and fill is placed again. The final database is extracted
  once more (``6_eco_final.spef``), and the clock report reads that SPEF.

3 Trials
========

Both trials ran on run10's routed database at 8 threads (10 for the router).

======= ================== ======= ====== ====== ====== ========== ========= ========= ============
Trial   Slew selection     Resized Spread Moved  Nets   Router     Setup     Hold      Slew misses
                                                        violations (ps)      (ps)      at SS / FF
======= ================== ======= ====== ====== ====== ========== ========= ========= ============
1       within 40 ps       72      94     140    449    21 after   +12.72    +3.49     0 / 0
                                                        20 iter.
2       within 10 ps       11      20     29     252    0          +12.72    +3.49     0 / 0
======= ================== ======= ====== ====== ====== ========== ========= ========= ============

Trial 1 resized 72 cells, most of them scan flops whose outputs stood between
280 and 320 ps, and its padding reached only the cells without brackets in
their names (the placer's procedure looks names up through the timer). The
moves left the router at 611 violations after seven iterations and 21 after
twenty. Trial 2 narrows the selection to 10 ps, since the extraction matches
the sign-off's, and sets the padding on the database instances; its router
reached no violations, and its detailed route took 30 minutes with a peak of
45.5 GB.

Trial 2's edits: _148019_ and _125568_ from BUFx2 to BUFx5, _134276_ from
BUFx2 to BUFx4f, eight more drivers one size up, and the clock pin of
u_link_cdc_lnk2.beat_store[3][8] moved to clknet_leaf_0_clk_lnk2, 4.4 um
away. Two drivers (an OA211x2 and an OA21x2) have no stronger master that
reaches 260 ps; their loads stay between 310 and 320 ps at SS, under the
limit, and are listed, not changed.

4 Results of trial 2
====================

Timing is the flow's own extraction of the final database, at SS for setup
and FF for hold, func mode.

=================================== ==================
Figure                              Trial 2
=================================== ==================
Worst setup slack                   +12.72 ps, TNS 0
Worst hold slack                    +3.49 ps, TNS 0
Pins over the slew limit, SS / FF   0 / 0
Router violations                   0
Design area                         24,701 um2, 56%
=================================== ==================

The clock report (``scripts/clock_report.sh`` on the final database with its
SPEF) passes at both corners:

=============================== ======== ========= ========= ======
Figure                          Limit    SS        FF        Result
=============================== ======== ========= ========= ======
core_clk insertion delay        350 ps   319.2 ps  226.0 ps  pass
core_clk skew                   80 ps    50.4 ps   36.2 ps   pass
ctl_clk insertion delay         420 ps   333.9 ps  201.1 ps  pass
core_clk flops behind a gate    85%      97.5%     97.5%     pass
=============================== ======== ========= ========= ======

The lnk2 clock's skew is 25.5 ps at SS, with the moved register one leaf
lower than before.

The sign-off of this database is that of the release run, which builds it
again from a clean checkout (run12).

.. image:: run11_final.png
   :width: 700

The routed block of trial 2, and below it the same block with its cells
coloured by unit (``make route-report``): the three link zones in the east
column, the scoreboard SRAMs beside them, and the retry manager,
reconciliation, schedule engines, quiet arms and descriptor ingress to the
west.

.. image:: run11_zones.png
   :width: 700

==================================================================
Run 31: the ECO in three rounds, from an empty folder
==================================================================

``make build/flow/final.odb`` ran from an empty build folder, on 8 threads
a stage (10 in the router), from 05:24 to 10:21 UTC on 2026-12-29; it was
started once more at 05:31 on the flow of 15b335c, after synthesis, the
floorplan and the scan swap, whose inputs that commit does not change. It
built synthesis through the detailed route, then the
ECO's first round (``6_eco1.odb``) and second round, whose output that
commit named the final database. The build folder was then taken on in the
next session: the second round's output was renamed ``6_eco2.odb`` (with its
DEF and netlist), which is what the flow of the next commit writes from the
same stage, and make ran the new third round (``eco_skew.tcl``, then the
apply and fix scripts) on it, the final extraction, the GDS and the views,
then ``make views-commit`` and ``make signoff SIGNOFF_FLAGS=--record``.
Every stage through the second round matched run30's figures where both
were read (global route +25.04 ps and 24,746 um2, the first round's 478
setup, 50 slew and 128 hold swaps, 659 violations after its reroute and
16,473 nets routed again by its fix stage).

Stage times (``logs/stage_times.txt``), wall seconds and peak memory:

=================== ========= =========
Stage               Seconds   Peak (GB)
=================== ========= =========
1_synth             343       1.7
3_place             2,324     3.2
4_tree              293       2.7
4_cts               815       4.1
5_global            926       4.1
5_route             3,672     40.0
6_eco (round 1)     1,080     6.2
6_eco_apply         2,105     40.6
6_eco_fix           2,879     41.7
6_eco2 (round 2)    1,325     6.2
6_eco2_apply        1,805     40.6
6_eco2_fix          19        1.0
6_eco3 (round 3)    224       4.0
6_eco3_apply        1,409     40.7
6_eco3_fix          12        1.0
=================== ========= =========

1 The second round
==================

On the first round's database the second round's analysis read -27.34 ps
(TNS -159.80 ps) and 16 pins over 320 ps at SS; it made 28 cells faster for
setup, one driver faster for slew and two cells slower for hold, resized
four drivers for slew and 18 on wire-limited setup paths, split one net, and
estimated -23.34 ps. Its apply routed 64 nets again (703 violations in the
first iteration, none left), and its fix stage had nothing to do. The
extraction of its output read:

============================== =============================
Figure                         second round's output
============================== =============================
setup, SS                      -22.60 ps, TNS -75.94 ps
hold, FF                       +4.69 ps
slew over 320 ps, SS and FF    17 pins, 365.44 ps at worst
============================== =============================

The worst path ran from ``u_link_cdc_lnk5.beat_read_bin[2]`` to
``u_ba_recon.c2_bitmap[200]``, whose clock arrived 27.6 ps before the
launching register's, with 83.1 ps of wire from ``fanout1530`` to
``clone9054`` (251.6 ps of slew at its input) and 56.4 ps from
``fanout1613`` to ``fanout1612``, 59 and 81 um away. The 17 slew pins were
loads of ``net5661``: the analysis had resized its driver ``fanout5662``
from BUFx10 to BUFx12f for setup, and the reroute of that net left its far
loads at up to 378.9 ps, with 19 ps at the driver and 8.2 kOhm in the net's
segments (7.1 kOhm before).

2 The third round
=================

Four versions of the third round's analysis ran on that database; only
the last is the flow's (``flow/scripts/eco_skew.tcl``).

- First: the slew split of ``net5661`` and a BUFx2 delay cell (SLVT or
  RVT) in front of the clock pins of ten registers of
  ``u_ba_recon.c2_bitmap``. Its apply routed 19 nets with no violation
  left; the extraction read -8.99 ps (TNS -18.66 ps), hold +4.36 ps and no
  pin over the slew limit, and ``c2_bitmap[212]``'s clock at 350.7 ps at
  SS, over the 350 ps insertion delay target. Hold at the registers' scan
  inputs had stopped the larger delay cells: with BUFx2 at RVT in front of
  ``c2_bitmap[200]`` its SI pin, 0.2 ps of wire behind its chain
  neighbour, kept 3.7 ps against 15.2 ps.
- Second: scan-input HB delay cells, which let ``c2_bitmap[200]`` and
  ``[229]`` take HB2 cells and an estimate of +5.3 ps; it would have put
  their clocks at about 355 ps, over the insertion delay target. Stopped in
  its apply. (Its first start stopped in the analysis on a misplaced
  bracket in the script.)
- Third: the clock arrival held 5 ps under the target, and repeaters on
  long wires, whose walk read the path's pins in the wrong order (they come
  from the endpoint back) and found none. Stopped in its apply.
- Fourth, the flow's: the slew split of ``net5661``; BUFx6f repeaters at
  the midpoints of four wires of the failing paths (``fanout1613`` to
  ``fanout1612``, 56.4 ps and 81.4 um; ``fanout1530`` to ``clone9054``,
  ``clone9055`` and ``fanout1528``, 72.8 to 83.8 ps and 44 to 69 um); and
  BUFx2 SLVT delay cells in front of eleven ``c2_bitmap`` clock pins, each
  stopped at SLVT by the arrival bound (RVT would have put the clock at
  348.3 to 350.6 ps against 345), with HB1 cells in front of five of their
  scan inputs. Those five HB1 cells were sized for the RVT delay cell that
  the arrival bound then refused, so they hold more than the clock delay
  kept needs (hold at those SI pins 15.7 to 18.4 ps in the session). The
  analysis estimated -10.7 ps without the repeaters, which the session does
  not time. The apply routed 36 nets again (360 violations in the first
  iteration, none left); the fix stage had nothing to do.

3 The final database
====================

The final extraction (``6_eco_final.rpt``, both corners loaded) read:

============================== ==========================================
Figure                         run31
============================== ==========================================
setup, SS                      +5.22 ps, TNS 0
hold, FF                       +4.36 ps
slew over 320 ps, SS           3 pins: ``_196398_/B2`` 326.97 ps,
                               ``_196376_/B2`` 326.66 ps,
                               ``_196455_/B2`` 325.05 ps
slew over 320 ps, FF           the same 3 pins, 328.0 to 330.1 ps
design area                    24,750 um2
============================== ==========================================

The worst setup endpoint is ``u_ba_recon.c2_bitmap[211]``; the worst path
to ``c2_bitmap[200]`` went from -22.6 ps to +10.2 ps. The three slew pins
are loads of ``net1529``, driven by ``fanout1530`` (BUFx12f, 21 loads, 17.9
ps at the driver): the net whose three far loads went to repeaters, and
whose reroute then left three of its remaining loads over the limit. This
round's own slew step would split them off, but another round, its reroute
and a new sign-off did not fit in the session.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on the build after ``make
views-commit``, from 18:52 UTC (excerpt: ``runs/run31_make_signoff.txt``).
The sign-off command printed SIGNOFF FAIL with 28 checks passed and one
failed: electrical, on slew in both modes at SS, TT and FF, 3 pins each
(``_196398_/B2`` 0.327 ns at SS, 0.3257 ns at TT, 0.3301 ns at FF;
``_196376_/B2``; ``_196455_/B2``), the pins of the flow's report. Slack (42
of 42), corners, clocks (34 of 34), exceptions, constraints, routing, DRC,
LVS, IR drop, power, the bench, gate-level runs, equivalence, crossings,
mutants, coverage, macros and the rebuilt views passed. The record wrote 39
figures to ``runs/signoff.csv``: setup 0.005224 ns, hold 0.004358 ns (FF),
129,054 placed cells, 17,769.2 um2 of cells, 55.9% utilization, 59.97 mW.

The project's scripts after it: the clock report passed at both corners
(core_clk insertion delay 344.2 ps at SS and 236.1 ps at FF, skew 56.4 ps
and 45.4 ps, ctl_clk 339.7 ps and 214.2 ps, 97.6% of the core_clk flops
behind a gate); the floorplan check passed (55.9% against 54% +/- 2, SLVT
8.9% of 129,054 cells); the scan shift simulation passed on 20
chains and 19,221 flops, and the four-state reset simulation passed. make
then failed on the sign-off command's exit status. The sign-off took 3,641 s at
25.1 GB and the scripts 656 s.

The slew rows in ``signoff/pending`` list the six items with these
figures; the sign-off above ran before they were written. ``signoff run
--only electrical`` with its own ``--out``, run after they were committed
(c78b09b), printed the group as open on those six rows (SIGNOFF PARTIAL,
since the other groups were left out); the full sign-off was not run again.

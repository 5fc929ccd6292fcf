==================================================================
Run 24: the ECO again on run23's routed database, for one clock pin
==================================================================

Run 24 is run23's layout (RTL of commit 6dd35f9) with the ECO stages run
again at commit e0bfe9e. Run23's sign-off had failed on one register clock
pin: ``rst_cdc_lnk2_n$_DFF_P_/CLK`` at 126.71 ps against the 60 ps clock slew
limit at the typical corner, in both modes (runs/run23.rst, section 6).
Every stage through the detailed route is run23's: in run23's build folder,
after the clone was brought to e0bfe9e, every content stamp but the ECO's
matched, and ``make signoff SIGNOFF_FLAGS=--record`` started at 16:04 UTC
ran the ECO analysis, the ECO apply and fix, the GDS, the views, the final
timing and the sign-off with the project's scripts.

1 The clock pin
===============

The register sits at (182.2, 16.7) um, 141.9 um (Manhattan) from the
BUFx16f that the tree's repair put on its leaf net, ``max_length3685`` at
(77.8, 54.3) um, on ``clknet_1_0_0_clk_core_free_west``. Read on run23's
final database with its SPEF:

::

    Net net3684
     Wire capacitance: 27.49
     Number of loads: 1
    Load pins
     rst_cdc_lnk2_n$_DFF_P_/CLK input (SDFHx3_ASAP7_75t_SL) 0.35-0.47 (182, 17)
    slew_max 130.0 ps (SS)

The ECO's clock step of run23 moves a register only from a branch net to a
leaf below it, and this net has no leaf buffer, so it was left. The
placement estimate of the same net read 135.1 ps at the pin; with a BUFx16f
inserted halfway it read 39.8 ps at the pin and 36.0 ps at the buffer's
input, with the pin's arrival 335.3 ps before and 336.2 ps after (probe on
run23's final database, not committed). At 60% and 67% of the way the pin
read 28.9 and 23.1 ps and the buffer's input 45.8 and 53.5 ps, so the
midpoint balances the two wires.

Commit e0bfe9e gives the ECO analysis that step: a register clock pin over
58 ps at the slow corner on a leaf net gets a clock buffer of its driver's
master halfway between the driver and the register, driving the register
alone (a ``split`` edit, which the ECO apply stage already carried out for
slew splits). The analysis wrote:

::

    ECO clock: rst_cdc_lnk2_n$_DFF_P_/CLK at 131.0 ps on leaf net net3684, 141.9 um from max_length3685; BUFx16f_ASAP7_75t_SL at (130.00, 35.51) um drives it
    ECO clock: rst_sched_lnk5_n$_DFF_P_/CLK at 68.9 ps moved from clknet_1_0_0_clk_core_free_west to clknet_leaf_18_clk_core_free_west, 47.0 um away

2 The ECO
=========

The analysis repeated run23's second ECO otherwise: 977 cells made faster
for setup, 18 drivers made faster for slew, 28 cells made slower for hold,
one slew buffer, one slew split and three driver resizes for setup
(``_141028_`` to NOR2x2, ``_141026_`` to BUFx3, ``_140891_`` to INVx2 on the
lnk6 scoreboard's address). The apply stage took 35.0 minutes at a peak of
43.3 GB:

::

    ECO swaps applied: 1018
    ECO 16 resizes, 1 buffers, 2 splits, 1 clock moves, 0 route violations
    ECO split: max_length3685 to BUFx16f_ASAP7_75t_SL, eco_split_buffer7060 BUFx16f_ASAP7_75t_SL at (130.005, 35.505) um drives 1 loads of net3684 on eco_split_net7059
    ECO nets routed again: 71
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route violations left: 0

The fix stage found no violation. The final timing of the flow, both corners
in one session (``reports/6_eco_final.rpt``):

::

    worst slack max 18.69
    tns max 0.00
    worst slack min -4.94
    tns min -5.82
    Design area 26026 um^2 59% utilization.

The hold figure is the AXI4-Lite write data port with both corners loaded,
as in run23; sign-off reads the fast corner alone.

3 Sign-off
==========

The sign-off run of ``make signoff`` (signoff 1.6d, in the clone, which has
no lock folder beside it, so lock was not applicable there) took 51.7
minutes at a peak of 25.7 GB, recorded 39 figures into ``runs/signoff.csv``
and printed (``runs/run24_make_signoff.txt``):

::

    FAIL  rebuilt      1 of 7 items passed, 1 s
    PASS  slack        42 of 42 items passed, 1112 s
    PASS  clocks       34 of 34 items passed, 2457 s
    PASS  routing      6 of 6 items passed, 3056 s
    N/A   record       39 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pewaukee_rtwt (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The clock pin passed: the largest register clock pin slew at the typical
corner is 33.45 ps (figure ``clock_slew_ps``). rebuilt failed because the
committed views were run23's: the new views differ in the port constraints
of ``lnk6_ba_data[5]`` by up to 0.55 ps and in the area by 0.3 um2. The
views and ``runs/signoff.csv`` of this run are committed in a75c406.

Figures of that run (report.json):

========================== ====================
Figure                     run24
========================== ====================
Setup, func SS             +18.69 ps
Hold, func FF              +5.93 ps
Hold, shift FF             +6.68 ps
Clock slew, worst pin, TT  33.45 ps
Port skew                  28.3 ps
Synthesized cells          136,334
Placed cells               144,754
Cell area                  19,045.1 um2
Utilization                58.78%
Wire length                1,181,151 um
Power, func, TT            64.45 mW
Static IR drop             0.95% (6.63 mV)
Router violations          0
DRC violations             0
========================== ====================

The project's scripts in the same ``make signoff``:

::

    slow: CLOCK PASS
    fast: CLOCK PASS
    CLOCK PASS
    FAIL utilization 58.8% (cells, taps and macros over the core), target 54.0% +/- 2.0
    CHECK_FLOORPLAN FAIL (1 failed)
    SCAN trace 19221 flops in 20 chains, 19221 scan flops in the database

The scan shift simulation and the four-state reset simulation passed, and the
floorplan check's SLVT share is 11.9% of 144,754 cells. The
clock report of the final database (``make clock-report CLOCK_RUN=run24``,
doc/clock_report.rst) keeps run23's figures but for the ungated registers,
whose latest arrival rose from 307.6 to 319.9 ps at SS with the new buffer;
the skew within core_clk stays 69.8 ps at SS and 62.3 ps at FF.

A second sign-off run on the same database with the committed views is
given in section 4.

4 Sign-off with the committed views
===================================

``signoff run signoff/pewaukee_rtwt.toml --out build/signoff/run24`` at
a75c406, in the project's checkout with ``build/`` linked to run23's build
folder, so that lock was compared too.

It took 50 minutes and printed (``runs/run24_signoff.txt``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        42 of 42 items passed, 782 s
    PASS  clocks       34 of 34 items passed, 2179 s
    PASS  routing      6 of 6 items passed, 2932 s
    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS pewaukee_rtwt: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of the command passed on this database. The block is still not
signed off: the project's floorplan check fails on it (section 3), and the
listed miss of the next SP stands.

5 What stays open
=================

- The floorplan check: 58.8% against 54% +/- 2 at the outline fixed at RTL
  freeze (``signoff/pending``).
- The next SP after a TSF load that leaves all 64 entries behind: 597 core
  cycles against 300 (``tb/run.sh misses``).
- ``make signoff`` did not run once from an empty folder for this layout:
  run23 ran it from an empty folder through the detailed route, and then
  twice from the ECO in the same folder (run23's second ECO and this run).

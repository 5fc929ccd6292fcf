=====================================
Run 14: rebuild from an empty folder
=====================================

Run 14 is the whole flow in a new clean checkout of commit 1350209 whose build
folder began empty, to test that ``make`` rebuilds the release database from
committed files alone. It ran while other jobs loaded the machine (the views
work of run13 and the mutant runs), and it did not reproduce run12.

1 Divergence
============

Synthesis (apart from the checkout's path in the netlist's source
attributes), the floorplan, scan swap, global placement, scan stitch and the
clock tree (``4_tree.odb``) were identical to run12's. The tree's repair
stage (``4_cts.odb``) was not, and every later stage differed from there.
The same stage was then run again alone on run14's own ``4_tree.odb`` on the
same machine, and it wrote run12's ``4_cts.odb`` byte for byte.

==================== ==================== ==================== ====================
Database             run12                run14                repair rerun alone
==================== ==================== ==================== ====================
``4_tree.odb``       3584555044ed         3584555044ed         input
``4_cts.odb``        9b7d453f9522         59509ce32ea4         9b7d453f9522
==================== ==================== ==================== ====================

So the repair after the tree gave two results from one input at eight
threads. The cause was not found. The other stages repeated exactly in earlier
rebuilds (run12 record), and this is the only stage seen to differ.

2 Route and ECO
===============

run14's route closed on its own: the route stage left one violation and the
route-fix stage none. Its ECO resized 12 drivers and moved one clock pin, and
the reroute of 52 nets ended with no violation. The final figures of the flow's
own extraction were setup +18.88 ps, hold +2.00 ps and no slew miss at FF, but
two pins over the 320 ps slew limit at SS on one net:

.. code-block:: text

   u_ba_recon.c2_ssn[5]$_SDFF_PN0_/D     320.00  352.18  -32.18 (VIOLATED)
   _181409_/Y                            320.00  348.10  -28.10 (VIOLATED)

The net is driven by an AOI211x1, which has no stronger size in the kit, and
runs 40 um over M5 to M7 to one register (22.7 fF). The ECO listed it as left.

3 ECO with a buffer
===================

A driver with no stronger master whose loads stay over the limit now gets a
BUFx4f of its own threshold voltage beside it, which takes over the net, its
loads and its guides. The new net from the driver to the buffer gets a guide of
its own around both cells. The ECO was run again on run14's routed database
with this edit.

.. code-block:: text

   ECO slew: no master of AOI211x1_ASAP7_75t_SL brings _024679_ to 260.0 ps, buffered with BUFx4f_ASAP7_75t_SL at 352.2 ps
   ECO slew: no master of AOI211x1_ASAP7_75t_R brings _024665_ to 260.0 ps, left at 317.5 ps
   ECO slew: no master of OA21x2_ASAP7_75t_R brings _095304_ to 260.0 ps, left at 315.3 ps
   ECO 12 resizes, 1 buffers, 1 clock moves, 0 route violations
   ECO buffer: eco_slew_buffer6471 BUFx4f_ASAP7_75t_SL on _024679_, driven by _181409_ through eco_slew_net6470
   ECO nets routed again: 54
   ECO route violations left: 0

The router went from 458 violations to 0 in the fifth iteration. The results
are compared below, from the flow's extraction and from the sign-off command
run on the groups named (``runs/run14_signoff.txt``).

=============================== ==================== ====================
Figure                          ECO without buffer   ECO with buffer
=============================== ==================== ====================
Router violations after the ECO 0                    0
Setup (flow, SS)                +18.88 ps            +18.94 ps
Hold (flow, FF)                 +2.00 ps             +2.06 ps
Pins over 320 ps at SS          2 (352.2, 348.1 ps)  0
Sign-off electrical             not run              pass
Sign-off slack and corners      not run              pass, setup +18.9 ps, hold +0.8 ps
Sign-off DRC and LVS            not run              pass
=============================== ==================== ====================

The remaining physical groups of the sign-off were then run on the same
database (``runs/run14_signoff_rest.txt``). All passed but routing, which
found one M6 spacing violation on a clock trunk net with a non-default rule,
which the router had not reported:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1362 s
           fail rules/Metal_Spacing/M6: 1 in routing/violations.txt: clock_branch_lnk2_out at 213.180 32.272 um
   SIGNOFF FAIL pewaukee_rtwt (not signed off): 20 passed; failed: routing

Its cause was not traced in this run. run14 is therefore not signed off.

4 Not run
=========

The first run of the ECO with the buffer was stopped by the system's memory
limit during its detailed route, while a sign-off ran beside it, and was run
again alone. The bench, coverage, mutant, RTL and record groups, the views and the
project's scripts were not run on run14. Release 1.1 is run15's database,
not run14's.

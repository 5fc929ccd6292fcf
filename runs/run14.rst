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

=====================================
Run 13: timing views read at a top
=====================================

Run 13 rewrote the views stage and ran it on run12's routed database (the
release 1.0 database, unchanged) in a separate build, one corner per session.
It decided how the Liberty views are written and added a check that reads them
at a top and compares them with the block.

1 Cause
=======

The release 1.0 Liberty views were read back with OpenROAD but not used at a
top. Timed there, they showed three faults.

- They were written from the flow SDC with its ``set_driving_cell`` on every
  input, the clock inputs too, so the SoC's own driver would be counted twice.
- The AXI4-Lite ports had no arcs. The model relates an arc only to a clock
  defined on a port, and ctl_clk is defined inside the block. The arcs that it
  did give ``ctl_clk_out`` were related to ``ctl_clk_out`` itself, which OpenSTA
  reads with warning STA-1212 and drops.
- Every output has one clock-to-output, that of its longest path, so the same
  value was read for hold.

2 Fix
=====

``views.tcl`` now reads the functional SDC with its driving cell removed,
measures the forwarded clock with the one corner loaded, and writes the model
with ctl_clk defined on the ``ctl_clk_out`` port as well. The resulting arcs are
moved to core_clk, whose rising edge starts every ctl_clk edge, and the arcs of
``ctl_clk_out`` on itself are replaced by one arc from core_clk at the measured
delay. A second view per corner (``_min``) carries every output's shortest
clock-to-output, measured in the same session. ``views_lib_check.tcl`` reads
the abstract and both views at a top with one instance and compares every port's
slack with the routed block's. ``make views`` now also copies the GDS into the
views folder.

3 Results
=========

The check's reports on run12's database are given below.

.. code-block:: text

   pewaukee_rtwt_slow.lib and pewaukee_rtwt_slow_min.lib at a top with one instance, against the block at the slow corner
   pins 957 in the LEF and in the Liberty, no warning while read
   port checks compared 1642, model slack less the block's from -0.00 to 0.00 ps (setup) and -0.00 to 0.00 ps (hold)
   ctl_clk_out arrival 356.64 ps, 356.60 ps on the block
   LIB CHECK PASS

   pewaukee_rtwt_fast.lib and pewaukee_rtwt_fast_min.lib at a top with one instance, against the block at the fast corner
   pins 957 in the LEF and in the Liberty, no warning while read
   port checks compared 1642, model slack less the block's from -0.00 to 0.00 ps (setup) and -0.00 to 0.00 ps (hold)
   ctl_clk_out arrival 218.97 ps, 219.00 ps on the block
   LIB CHECK PASS

The forwarded clock, from ``6_views_CORNER_forward.rpt`` (ps from the core_clk
edge at its pin; the flop columns give the 613 ctl_clk registers against the
``ctl_clk_out`` pin):

.. code-block:: text

   slow  derate                 pin_early  pin_late flop_first flop_last  flops
         5% as in sign-off          326.4     374.5    -112.8     -10.7    613
         none, as in the model      343.5     356.6     -81.2     -42.9    613
   fast  5% as in sign-off          200.2     229.9     -74.9      -8.4    613
         none, as in the model      210.7     219.0     -55.8     -28.1    613

The check was seen to fail on two bad inputs before it passed.

============================================== ===========================================
Input                                          Result
============================================== ===========================================
release 1.0 slow view as both views            stops at read: STA-1212 at line 276, a
                                               timing group from an output port
new slow view read for min as well as max      LIB CHECK FAIL, 312 findings, hold up to
                                               340.71 ps better at the top than the block
============================================== ===========================================

Before the fix to the reference, the same check with ideal clocks at the top
and the block's clock uncertainty left in showed differences of the clock
insertion delay (about 290 ps at SS) and of the uncertainty (38 ps setup, 8 ps
hold). Both belonged to the comparison, not the model: the SoC times the block
with propagated clocks, where the model's clock tree delays apply, and the
model carries no uncertainty.

4 Not checked
=============

The views' SDC read-back and the GDS were not rerun here; they are unchanged
and rerun in the clean build that follows. The model check covers interface
ports against their own clocks. Paths between two ports of different clocks are
not compared, and scan ports, resets and test_mode are left out, because the
models are functional views.

=====================================
Run 15: release 1.1
=====================================

Run 15 is ``make signoff`` in the clean checkout of run12 (its build folder
began empty at 460d18e), brought to commit e9ea1bf. No input of any flow stage
had changed since run12, so make found every stage up to the GDS up to date,
and the layout is that of release 1.0. It reran the views with the scripts of
run13, the sign-off with the extra bench of the mutant cases, and the
project's own scripts.

1 Results
=========

The target's verdicts are given below (``runs/run15_make_signoff.txt``).

.. code-block:: text

   SIGNOFF PASS pewaukee_rtwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   CLOCK PASS
   CHECK_FLOORPLAN PASS (0 failed)
   SCAN PASS 20 chains, 18506 flops
   XCHECK PASS no control output unknown in 400 cycles after reset

The record check passed, so every recorded figure equals run12's. The mutant
check caught 30 of 30 over all modules and 19 of 20 in control logic, of which
the design's own bench alone, which is what counts at a release, catches 29 of
30 (96.7%) and 18 of 20 (90.0%). Survivor 92 remains (Design Review, section 5).
Coverage is 99.4% of lines and 98.8% of branches by the design's own bench.

Both timing-model checks passed on the release database, with the figures of
run13: 1,642 port checks at each corner within 0.00 ps of the block, and
ctl_clk_out at 356.64 ps (SS) and 218.97 ps (FF) at the top.

.. code-block:: text

   pewaukee_rtwt_slow.lib and pewaukee_rtwt_slow_min.lib at a top with one instance, against the block at the slow corner
   pins 957 in the LEF and in the Liberty, no warning while read
   port checks compared 1642, model slack less the block's from -0.00 to 0.00 ps (setup) and -0.00 to 0.00 ps (hold)
   ctl_clk_out arrival 356.64 ps, 356.60 ps on the block
   LIB CHECK PASS

2 Release run
=============

``signoff run --release`` on the same build is given in
``runs/run15_release.txt``.

3 Not run
=========

The flow stages up to the GDS were not run again in this build. A rebuild from
an empty folder is run14.

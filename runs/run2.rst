==================================================
run2: counters, reset copies and the cut limit
==================================================

run2 repeats run1 after the RTL changes that run1's paths called for. It was made
from the working tree between commits 716b5d2 and 7f89221, whose RTL differs from
7f89221 only in the two crossing fixes of that commit (trunc_unit's cut command
on a START edge and link_cdc's pointer clear).

1 Changes
=========

The causes found in run1 were answered as below.

================================== ================================================
Cause in run1                      Change
================================== ================================================
32-bit counters with the event at  ``event_counter`` registers the event and counts
the bottom of a ripple             in two 16-bit halves that update in one edge
one reset tree to 18,000 flops     a registered copy of the core reset in each unit
subtraction in the cut path        a limit register loaded with the next SP start
                                   in the edge that loads sp_start
64-bit TSF increment               16-bit pieces with carries from all-ones flags
port valid into the gate enables   wake inputs registered in clk_rst
================================== ================================================

The floorplan's growth factor was set to 1.13, measured on run1, so the core grew
to 238.95 x 183.33 um.

2 Results
=========

The table below compares the two runs (func mode, SS corner, ideal clocks,
placement parasitics).

====================== ============ ============
Figure                 run1         run2
====================== ============ ============
Setup WNS (ps)         -334.8       -17.4
Setup TNS (ns)         -307.1       -0.017
Hold WNS (ps)          -6.7         -0.3
Utilization            59%          54%
Standard cells         124,903      126,805
Taps                   5,277        6,009
SLVT share             9.8%         9.0%
====================== ============ ============

The one path left is the synchronized core reset into the ctl_clk divider
register, 17.4 ps short, which is within the 62 ps that placement may miss by.
The divider takes its reset straight from the synchronizer. A local copy, like
those of the units, is the fix for a later run.

.. image:: run2_place.png

retry_mgr now sits against the north edge beside its SRAMs, and link_cdc in the
east column. trunc_unit is still split between the east column and the south of
the reconciliation zone.

3 Not checked
=============

Congestion was not judged and the clock tree was not built. 18,122 flops were
swapped to scan flops and stitched into 16 core_clk chains and one chain each for
ctl_clk, lnk6_clk, lnk5_clk and lnk2_clk, but no shift simulation was run.

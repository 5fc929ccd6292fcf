==================================================
run7: RTL after the L3 change through routing
==================================================

run7 takes the RTL of commit c1368b3, which holds the link ports from the
first edge of a core reset (review finding L3), through every stage of the flow
to GDS, and runs the whole sign-off on it. The flow is that of run6 with the
ECO stage of commit f90e0ab, which locks the cells that repair left alone
while it legalises the new ones. The build machine was replaced before this
run, so every stage ran again from synthesis.

1 Results by stage
==================

The table below gives each stage's summary (func mode, setup at SS and hold at
FF, placement or global-route parasitics, propagated clocks from the tree on).

=================== ========== ============ ========== ============ ===========
Stage               Setup WNS  Setup TNS    Hold WNS   Hold TNS     Area (um2)
=================== ========== ============ ========== ============ ===========
Detailed placement  +9.67 ps   0            -9.10 ps   -99.1 ps     23,784
Tree and repair     +4.48 ps   0            +3.01 ps   0            24,492
Global route        -32.68 ps  -125.8 ps    -12.14 ps  -56.7 ps     24,526
=================== ========== ============ ========== ============ ===========

Synthesis gave 125,445 cells and 15,134 um2 (run6: 125,938 and 15,190 um2),
and the floorplan sized a core of 240.084 x 184.410 um. The tree repair added
13 hold buffers and the global-route repair 187. Global route had no overflow,
with 49% of M2, 42% of M3 and 30% of M4 used and 1,156,760 um of wire over
134,892 nets.

The worst setup path after global route runs inside ba_recon, from the C2 SN
register to the C3 operand (-32.7 ps). An AOI211x1 there drives 16.8 fF with a
392 ps slew, and the path is launched 76 ps later than it is captured. The
next ones are retry_mgr's phase register into the queue-state SRAM (-18.1 ps)
and the lnk6 TSF into quiet_arm's next TBTT (-12.6 ps). The worst hold paths
lie between ba_recon's read-row registers (-12.1 ps).

2 Detailed route
================

Detailed routing on 10 threads converged in five iterations, as below, in 66
minutes with a peak of 43.8 GB. The routed block has 954,676 um of wire and
1,525,964 vias.

========== ==========================
Iteration  Violations at its end
========== ==========================
0          47,873
1          7,145
2          5,453
3          136
4          0
========== ==========================

Extracted after routing, the block gave a setup WNS of -55.78 ps with a TNS
of -316.8 ps at SS, and a hold WNS of -8.37 ps with a TNS of -53.0 ps at FF.

3 ECO
=====

The first ECO stage repaired the routed database with the resizer as at global
route (55 buffers for slew, 9 cells resized, 32 hold buffers), destroyed the
wires of the 92 nets whose pins had changed or moved, and routed again. The
router assigned tracks to every net and reported 2,050,272 violations at 30%
of its first pass, with its memory at 47 GB and the machine swapping, so the
stage was stopped after six minutes of routing. The new cells could not be
routed without routing the whole block again.

The ECO stage now changes masters only. Every threshold voltage of a cell has
the same outline and pins, so a swap leaves each wire valid. Each cell on a
failing setup path, the launching register included, is made one threshold
voltage faster, and on each failing hold path the cell nearest the endpoint
whose output keeps 40 ps of setup slack is made one slower. The resizer's own
threshold-voltage move (``repair_timing -sequence vt_swap``) stopped on
signal 11 on this database, and so did a walk that swapped cells while it
still held the paths it had found, so the script collects first and swaps
after. Extraction rewrites the order of the wires of every net in its
session (the DEF written there had 321,203 wire segments against 2,962,349),
so eco.tcl writes a list of swaps, and eco_apply.tcl applies it to the routed
database and writes the final one.

The table below compares the routed database with the ECO's result, both
extracted, with both corners loaded in one session (setup at SS, hold at FF).

============== ========== ============ ========== ============
Database       Setup WNS  Setup TNS    Hold WNS   Hold TNS
============== ========== ============ ========== ============
Routed         -55.78 ps  -316.8 ps    -8.37 ps   -53.0 ps
After the ECO  +7.55 ps   0            +0.33 ps   0
============== ========== ============ ========== ============

The ECO made 210 cells faster in one pass and 17 slower in one pass, 227 in
all. The list that was applied came from comparing the masters of the ECO
session's database with the routed one, because the swap list writer was
added to eco.tcl after that session. A second run of the committed eco.tcl on
the same routed database wrote a list equal to it, line for line once sorted,
with the same slack.

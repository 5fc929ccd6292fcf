==================================================
run8: run7's fixes for slew and margins
==================================================

run8 takes the RTL of run7 (commit c1368b3) through the flow of commit
a581a2e, which answers run7's sign-off. Placement gives every constant load its
own tie cell and releases test_mode for repair, and global-route repair keeps
margins of 20% on slew and capacitance, 25 ps on setup and 10 ps on hold, the
sizes by which run7 got worse from global route to extraction.

1 Results by stage
==================

The table below gives each stage's summary, as for run7.

=================== ========== ============ ========== ============ ===========
Stage               Setup WNS  Setup TNS    Hold WNS   Hold TNS     Area (um2)
=================== ========== ============ ========== ============ ===========
Detailed placement  +10.37 ps  0            -9.10 ps   -99.1 ps     23,791
Tree and repair     +4.48 ps   0            +3.01 ps   0            24,495
Global route        -13.87 ps  -20.9 ps     -4.52 ps   -14.8 ps     24,653
=================== ========== ============ ========== ============ ===========

Placement inserted 77 TIELO and 24 TIEHI cells, one for each constant load.
The global-route repair fixed 194 slew violations with 288 buffers and 59
resized cells, and added 876 hold buffers (187 in run7). Global route had no
overflow, with 49% of M2, 42% of M3 and 30% of M4 used.

Against run7 at global route, setup improved from -32.68 to -13.87 ps and hold
from -12.14 to -4.52 ps, for 127 um2 more cell area. The worst setup path now
runs from the lnk2 region's idle counter to its gate enable in clk_rst
(-13.9 ps).

Detailed routing of run8 converged to no violations. The ECO, the GDS and the
sign-off have not run on it.

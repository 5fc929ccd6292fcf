==================================================
run5: clock tree and global route of run4
==================================================

run5 takes run4's placement (RTL of commit f4c5ee5, same database, same
figures) through the new tree, repair and global-route stages of commit
3abf851. It decided the forwarded ctl_clk tap and showed where the clock tree
misses its limits. Its detailed route was stopped at 60% of the first
iteration, because it took 33 GB and the RTL had changed under it (run6).

1 Results
=========

The table below gives each stage's summary (func mode, setup at SS and hold at
FF, propagated clocks, placement or global-route parasitics).

=================== ========== ============ ========== ============ ===========
Stage               Setup WNS  Setup TNS    Hold WNS   Hold TNS     Area (um2)
=================== ========== ============ ========== ============ ===========
Detailed placement  +1.35 ps   0            -3.85 ps   -21.1 ps     23,405
Tree and repair     +3.05 ps   0            -34.57 ps  -176.5 ps
Global route        -38.81 ps  -321.2 ps    -33.98 ps  -286.5 ps    24,132
=================== ========== ============ ========== ============ ===========

Global route had no overflow. Usage was 49% on M2, 41% on M3, 31% on M4 and
3% on M7, with 1,141,610 um of wire over 131,435 nets.

2 Forwarded control clock
=========================

With ctl_clk_out driven at the ctl_clk mux, as in the first try of this stage,
every AXI input missed hold by up to 210 ps, and repair spent 624 hold
buffers on them. The port buffer now takes its input from the ctl_clk leaf net
nearest the pin (56 um away). The worst AXI input hold after that is +11.5 ps
at FF, and the AXI outputs' worst setup slack is +14.5 ps (axil_arready).

The remaining hold miss of -34.6 ps is on axil_rvalid at FF. The session
loads both corners, and the generated clock ctl_clk_out takes 509.8 ps of
latency at both, which is its slow figure. At FF the data leave the register
at 227.9 ps. The miss is therefore not real, and the repair's three hold
buffers on that path were not needed. It is judged one corner at a time by
sign-off.

3 Clock report
==============

``scripts/clock_report.sh`` on the database after the tree and repair, with
the placement estimate, gave the figures below (ps).

============================== ======== ======== ========
Target                         Limit    SS       FF
============================== ======== ======== ========
core_clk insertion delay       350      493.9    351.1
core_clk skew                  80       126.1    99.0
ctl_clk insertion delay        420      460.7    270.9
Gated core_clk flops           85%      97.5%    97.5%
============================== ======== ======== ========

The regions' late arrivals at SS run from 397 to 470 ps (shared), 449 to
494 ps (lnk6), 393 to 462 ps (lnk5) and 386 to 476 ps (lnk2), against 368
to 437 ps for the 375 ungated flops. The spread inside lnk2 alone is 90 ps.
The builder builds the gates' branch from the root apart from the registers'
branch and does not balance the four subtrees, so lnk6 starts 50 ps late.

4 Not checked
=============

No detailed route, fill, GDS or sign-off was run on this database. The
shift simulation passed on its placement (20 chains, 18,134 flops).

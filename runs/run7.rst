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

4 Clock report
==============

``scripts/clock_report.sh`` on the final database, with the parasitics that
the ECO extracted, gave the figures below (ps).

============================== ======== ======== ========
Target                         Limit    SS       FF
============================== ======== ======== ========
core_clk insertion delay       350      491.1    370.8
core_clk skew                  80       140.7    124.4
ctl_clk insertion delay        420      375.7    228.6
Gated core_clk flops           85%      97.5%    97.5%
============================== ======== ======== ========

The latest sinks at SS are in the lnk6 region (491.1 ps) and the shared
region (461.1 ps), and the earliest shared-region sinks arrive at 365.2 ps.
For comparison, run6's tree read 494.9 ps and 97.5 ps at SS with the placement
estimate. Insertion delay and skew stay open.

5 Own scripts on the final database
===================================

The project's scripts gave the results below on run7's final database.

========================== =============================================== ========
Script                     Result                                          State
========================== =============================================== ========
check_floorplan.py         utilization 55.4%, SLVT 10.3% of 133,910 cells  pass
scan_shift.sh              20 chains, 18,491 flops loaded and unloaded     pass
clock_report.sh            insertion delay and skew over their limits      fail
========================== =============================================== ========

The four-state reset simulation (``scripts/xcheck.sh``) passes on the
synthesized netlist, with no control output unknown in 400 cycles after reset.
On the final netlist it stops at compile, because the fill, decap and tap cells
have no simulation model, so it is run on the synthesized netlist only.

6 Sign-off
==========

``signoff run`` ran twice on run7, each time every check in both modes at
every corner. The first run took the routed database without the ECO. It
failed slack (setup -55.8 ps at SS in func, hold -8.4 ps at FF, and in shift
hold to the scan flops' D inputs, reset removal and one reset-to-output path),
electrical (289 pins over the slew limit at SS), clocks, structure (47
constant outputs and 37 unread inputs with no entry) and crossings (67,577
crossings with no entry). The configuration then listed the ports and the
crossings with their reasons, the shift constraints took off the D inputs and
the resets, and the ECO was applied.

The second run, on the final database after the ECO, ended as below.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 645 s
           fail slew/func/SS: 271 pins over; worst _230941_/A 2.71 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 651 s
   FAIL  clocks       32 of 34 items passed, 1885 s
           fail slew/func/TT: 245.03 ps (at most 60), u_ba_assembler_lnk6.bitmap_low[136]$_SDFFE_PN0P_/CLK; 4 of 18670 pins over
   FAIL  constrained  18 of 19 items passed, 1885 s
           fail port_hold: 509 ports are timed against a clock for setup, with hold cut
   SIGNOFF FAIL pewaukee_rtwt (not signed off): 25 passed; failed: clocks, electrical, constrained

Lock, placement, size, structure, grid, design, coverage, bench, equiv,
crossings, LVS, gatesim, parasitics, slack, corners, DRC, power, macros,
mutants, rtl, IR, exceptions, sdc, routing and goals passed. Antenna has no
rules in the kit. The DRC deck ran on 95 of the die's 475 windows, as the
tool draws them, and 57,252 markers in 16 rules that stock blocks also break
are not judged. ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias
to the cells' pins without extracting devices, and the four SRAM kinds, which
have no layout, were taken as their LEF pins in LVS and DRC. The IR check is
static, with the supplies ideal at the 11 M9 pin shapes of each rail, and the
SRAMs' power is only what their Liberty gives. The sign-off figures are setup slack +7.5 ps, hold slack
+0.3 ps, 954,680 um of wire and 62.7 mW, recorded in runs/signoff.csv.

The three failures and their causes are listed below.

- Slew. One TIELO cell drives 78 pins across the die, at 2.7 ns. The
  test_mode net and the ctl_clk mux select reach 1.3 ns, because repair skips
  a net under case analysis. About 150 logic pins are just over 320 ps once
  extracted. The flow now gives each load its own tie cell, releases test_mode
  for repair and keeps a 20% slew margin at global route (commit a581a2e),
  which run8 takes through global route.
- Clock slew. Four flops of one lnk6-region leaf see 245 ps at TT. The leaf
  buffer drives a long net. This is open.
- Port hold. The shift-mode hold cut on the scan flops' D inputs also cut
  509 input ports. The cut now starts at registers only. A rerun of
  ``signoff run --only constrained,slack,sdc,exceptions`` on the same final
  database then passed port_hold and all 42 slack items.

7 Timing views
==============

The slow and fast timing views, the abstract LEF and the netlist were written
from the final database, each corner in a session that loads that corner
alone. The views were written from the committed SDCs, whose
set_driving_cell on every input (BUFx2) write_timing_model counts into each
arc, so a top level reads hold from these views somewhat better than flat
timing would give. No top-level run has used them.

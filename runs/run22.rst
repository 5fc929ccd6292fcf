========================================================
Run 22: the repaired RTL from an empty folder
========================================================

Run 22 is the layout of the RTL of commit 1c1f206, which repairs eight faults
found at the block's ports: the quiet count, the order of dropped ENDs and
records, a MARK's release bits, the link ports under a core reset, the cut
limit's width, the cut path under a retry stall, the latency of the next SP
and two reset crossings (074a420). ``make signoff`` started at 01:48:56 UTC
in a clean clone of 1c1f206 with ``build/`` a link to an empty folder. It
stopped in the ECO analysis (section 3) and was started again in the same
folder after one change to ``flow/scripts/eco.tcl``, so the layout is not the
work of one command.

1 A first attempt
=================

A first ``make signoff`` had started at 01:09 UTC in a clean clone of
ce299c1. Its testbench ran the eight new tests as runs of their own (20
runs, where the sign-off allows twelve) and read registers inside the design
in one of them, which the sign-off's design check fails (``bench/inside``)
and its mutant check cannot build. The tests were folded into the existing
runs and the reset capture cases moved out of the sign-off bench (1c1f206),
and run 22 began again from an empty folder. The first build's stages
through the global route were finished in a folder of their own for an early
look; no stage input differs between ce299c1 and 1c1f206, and its global
route gave the same figures as run 22's (section 4).

2 Flow changes
==============

Release 1.3 (run17 on) had raised the repair margins to 15 ps of hold after
the tree (5 ps before) and 45 ps of setup at global route (25 ps before).
The repair after the tree then inserted 4,983 hold buffers where it had
inserted 1,163, the final database held 2,565 more cells (136,401 against
133,836), and the margins left the routed setup where it was (-27.47 ps in run16, -26.97 ps in run17) and
the hold at global route too (+10.01 ps in both). Run 22 keeps 10 ps of hold
after the tree and 25 ps of setup at global route (b73c2bc). The repair
after the tree inserted 1,718 hold buffers.

The ECO's hold pass aims paths from input ports at +9 ps, 3 ps above the
others, because in run21 the flow's two-corner session read the worst port
path at +7.1 ps where sign-off read +4.5 ps.

3 The ECO analysis stopped
==========================

The first ECO analysis aborted after its setup and slew passes:

.. code-block:: text

   ECO cells made faster for setup: 681
   ECO drivers made faster for slew: 23
   stl_vector.h:1149: ... sta::TableBlock<sta::Vertex>* ... Assertion '__n < this->size()' failed.
   Signal 6 received

The hold pass ran its new query of port paths before it had taken the
driver pins of the first query's paths, and the second query rebuilt the
search under them. The pass now takes each query's pins before the next
(6542c2f). The change was tried on the global-route database of the first
attempt, where both queries ran (653 and 135 paths), and ``make signoff``
was started again at 04:43 UTC in the same folder, on 1c1f206 with that one
change applied (the content of ``eco.tcl`` at 6542c2f). Every earlier stage
was found up to date by its content stamp.

4 Stages and timing
===================

The stages, from ``logs/stage_times.txt``:

==================== ========== ========== ==========
Stage                Time (min) Peak (GB)  Threads
==================== ========== ========== ==========
Synthesis                   5.1        1.7 8 (ABC)
Floorplan                   1.9        2.3 1
Scan swap                   0.3        1.0 1
Global placement            2.0        2.4 8
Scan stitch                 0.5        1.5 1
Placement                  10.8        3.2 8
Clock tree                  4.6        2.9 8
Repair after tree           9.5        4.2 8
Global route               21.5        4.5 8
Detailed route            109.7       42.0 10
ECO analysis                9.1        6.4 8
ECO reroute          stopped          41.7 10
==================== ========== ========== ==========

The flow's own figures through the stages (func, SS setup and FF hold, in
ps):

========================= ======== ======== ============================
Stage                     Setup    Hold     Note
========================= ======== ======== ============================
Repair after the tree     +20.00   +5.26    placement estimate
Global route              +25.28   +9.96    no overflow, 1,370,028 um
Detailed route            -61.58   -2.85    extracted, 3 violations left
ECO swaps                 +17.80   +0.60    681 faster, 23 slew, 6 slower
========================= ======== ======== ============================

The synthesized netlist has 132,785 cells (126,147 in release 1.3), and the
flow's placed cell area is 25,540 um2 at global route. The detailed route
took 21 iterations, from 55,096 violations to 3. The routed setup is 87 ps
below the global-route estimate (72 ps in run17); the worst routed path
runs, as in run17, from the lnk2 crossing (``beat_read_bin[1]``) to the
reconciliation's ``c2_bitmap`` over the scoreboard column. The ECO's 681
swaps to a faster threshold voltage took it to +17.8 ps. The hold pass found
6 cells to make slower within its setup margin, and the flow reads +0.6 ps of
hold after the swaps.

The pictures ``runs/run22_zones.png`` and ``runs/run22_clock.png`` are drawn
by ``flow/scripts/route_report.tcl`` from the routed database before the ECO.

5 Sign-off
==========

No sign-off run has been made on run22: the ECO's reroute was still running when this was written. The parts of the sign-off run on intermediate databases for an early look, with a copy of the configuration, outside the repository, whose files name the first attempt's synthesized netlist and global-route database: crossings and structure passed (6 of 6 and 7 of 7 items), size passed (114,217 cells), and gatesim failed ``axil`` on both netlists from random starts (section 7); every other run passed (22 of 24 items). On the committed checkout, ``signoff run --only lock,design,bench,mutants,coverage`` passed at 6542c2f and again at 66458d8 (bench 18 of 18, mutants 29 of 30 and 17 of 20, coverage 99.5% of lines and 99.0% of branches).

6 Utilization
=============

The floorplan check read 55.9% on the placed database of the first attempt
(136,382 cells), against 54% +/- 2, and the flow counted 58% of the core
after global route; run22 has no final database to check.
The repairs of 074a420 added 6,638 synthesized cells: the three schedule
engines grew by about 1,200 cells each (the remainder unit and the tracking
of the earliest SP end), and the cut limit, the MARK credit and the order
logic by the rest. The outline was fixed at RTL freeze from the netlist of
that time and does not move, so the band is missed by the RTL, not by the
repair margins, which are back at release 1.2's size. The miss stands in
``signoff/pending``.

7 Faults found by this run
==========================

The sign-off's gate-level runs of the first attempt's netlists, started on
the global-route database for an early look, failed ``axil/reset_values``
from random starts: NEXT_TBTT read 00482c00 where 00019000 (100 TU) is due
after reset. With the ctl_clk divider's reset registered on core_clk
(074a420), ctl_clk starts one core edge later after a core reset. At
power-up both resets are asserted together, the core leaves reset one edge
before ctl_clk clocks the register file's reset, and quiet_arm stepped T_b
by the beacon interval that the register file held at power-up. The RTL
bench from random starts showed the same. dafc5bf makes T_b's advance wait
for the register file (config_valid), with the case
``reset_core/tbtt_after_both_resets``, which failed on 1c1f206 (NEXT_TBTT
00001c00 after BEACON_INT 7) and passes now. Run 22's layout is of 1c1f206
and has the fault.

The project's four-state reset simulation (``scripts/xcheck.sh``) on run22's
synthesized netlist failed too: desc_tready and the three quiet valids stayed
unknown for all 400 cycles after reset. The cause is the same ordering: the
core's first cycles read the register file before ctl_clk had clocked its
reset, and state that the core keeps, T_b among it, took the unknown
values. 66458d8 takes the divider's reset copy on the falling edge of
core_clk, so its input still changes only at a core_clk edge, half a cycle
before the divider's own edge, and ctl_clk restarts on the same edge as
before the copy. The four-state simulation passes on the netlist synthesized
from 66458d8. Neither 66458d8 nor dafc5bf has been laid out, since a build
from synthesis takes about four hours.

8 What was not done
===================

- The ECO reroute did not converge: its first attempt stopped on DRT-1231 (``u_trunc_unit_lnk6.u_cut_count.low[0]``, pin SE) after three iterations (9,238 and 3,532 violations), and the second went 12,338, 6,347, 5,563, 5,111, 4,548, 4,260, 4,090 and on to 3,266 after 13 iterations, with shorts and end-of-line keep-outs on M2 to M4 among the 549 rerouted nets (run21's reroute of 382 nets reached none in 14 iterations). The cause was not analysed: the reroute's pin boxes, the larger set of moved cells and the DRT-1231 restart are the candidates. No final database, views, clock report or sign-off run of run22 exist.
- ``make signoff`` as one command: the run stopped once in the ECO analysis (section 3).
- The layout of dafc5bf and 66458d8 (section 7).
- ``signoff run --record``: ``runs/signoff.csv`` still holds run21's figures.

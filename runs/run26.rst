=========================================================
Run 26: the whole flow from an empty folder, smaller tree
=========================================================

Run 26 is the layout of the RTL of commit 6dd35f9, unchanged since run23,
with the flow of commit e16eadf. Against run24 the flow changes in two
stages: the floorplan stage splits the tie cells and removes the 19,213
buffers that synthesis leaves (a1cf5d9, trial run25), and the clock tree
drives each leaf cluster with a BUFx8 in place of the root's BUFx16f
(e16eadf). ``make signoff SIGNOFF_FLAGS=--record`` started at 22:18 UTC in
a clean clone of e16eadf, with an empty build folder inside the clone.

1 The leaf buffer
=================

Without a sink buffer the tree builder drives every leaf cluster and every
level above it with the root buffer. run25's database after the tree's
repair held 1,162 BUFx16f on its clock nets, 372.7 um2 or 0.84 points of
the core. A trial on run25's placed database ran the tree stage with
``-sink_clustering_buffer BUFx8_ASAP7_75t_SL``, then the tree's repair and
the global route, each with the stage's own script:

================================== ================== ======================
Figure                             run25              trial
================================== ================== ======================
Clock buffers on clock nets        1,162 BUFx16f      980 BUFx8, 181 BUFx16f
Their area                         372.7 um2          229.6 um2
Shared region after the tree       314.5 to 363.8 ps  309.7 to 364.4 ps
Clock pins over 40 ps, SS estimate 52                 4
Setup, global route                +24.63 ps          +25.65 ps
Hold, global route                 +10.01 ps          +10.01 ps
Design area, global route          25,155 um2         24,928 um2
================================== ================== ======================

The clock pins were read with placement parasitics after the tree, before
its repair. Two other trials were read and not taken. A repair margin of
5 ps for hold in place of 10 at the tree's repair and the global route gave
24,838 um2 at global route and hold +5.03 ps there, which leaves the ECO's
own +6 ps goal to buffers on the routed database. The placement's repair
with fanout limits of 16, 32, 48 and 96 and with none, in place of 24,
added 1,020, 818, 1,141, 1,341 and 1,516 um2 against 858 (repair_design
alone on run25's stitched database), so the limit stays 24.

2 Stages to the global route
============================

The stitched database was equal to run25's byte for byte, and the placement
gave run25's figures (setup -9.14 ps, hold -3.78 ps, 24,317 um2). The
tree's repair and the global route gave the trial's figures to the last
digit:

===================== ============ ============ ============
Figure                run23        run25        run26
===================== ============ ============ ============
Setup after the tree  +21.60 ps    +20.01 ps    +15.24 ps
Hold after the tree   +6.58 ps     +9.63 ps     +9.97 ps
Setup, global route   +22.88 ps    +24.63 ps    +25.65 ps
Hold, global route    +7.96 ps     +10.01 ps    +10.01 ps
Overflow              0            0            0
Wire length, GR       1,408,110 um 1,191,329 um 1,193,071 um
Utilization, GR       58.8%        56.8%        56.3%
===================== ============ ============ ============

The detailed route took 50.8 minutes at ten threads (peak 40.0 GB, run23:
98.8 minutes) and ended with no violation, on 981,988 um of wire.

3 The ECO
=========

On the routed database the ECO analysis read setup -23.92 ps and hold
+2.61 ps. Its swaps made 270 cells faster for setup, 12 drivers faster for
slew and 8 cells slower for hold, and left:

::

    worst slack max -24.15
    tns max -46.39
    worst slack min 6.58

Six endpoints stayed short, all from ``u_link_cdc_lnk2.beat_read_bin[0]``
to ``u_ba_recon.c2_bitmap``, the worst -24.2 ps
(``reports/6_eco_setup_worst20.rpt``):

::

     2    5.3   20.1   92.8 1077.7 v fanout1612/Y (BUFx12f_ASAP7_75t_SL)
    21   50.3   22.5   28.1 1160.9 v fanout1530/Y (BUFx10_ASAP7_75t_SL)
     2    1.9   21.2  114.4 1275.2 v clone9054/Y (BUFx12f_ASAP7_75t_SL)
                      274.5 1524.5   clock network delay (propagated)
                             -24.2   slack (VIOLATED)

Every cell of the path was at the fastest threshold voltage and no driver
was over 100 ps of slew, so neither the swaps nor the driver resizes of
7545cba reached it. The delay lies in the long wires behind fanout buffers
(92.8 and 114.4 ps on two stages), and the capturing register is clocked
26.7 ps ahead of the launching one. The global route had read +25.65 ps
for the block: this is the crossing bundle over the scoreboard column again,
whose coupling the estimate does not see (open item in the README).

The apply stage took 50.4 minutes (peak 40.6 GB). It applied 276 swaps,
six resizes and one clock pin move, and rerouted 23 nets. The router
stopped twice on a pin without an access point (DRT-1231, on the SI pin of
``u_sched_engine_lnk6.eval_entry[2]`` and the SE pin of
``u_ba_recon.window_start[2][128]``), whose cells' nets were routed again
each time, and the third route ended with 68 violations from its third
iteration to its 25th:

::

    63 Metal Spacing, 3 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine, 1 Short
    19 on M1, 45 on M2, 4 on M4

Of the 68, 63 lie between the tree's root and branch nets
(``clknet_0_*``, ``clknet_1_*``, ``clknet_2_*``, ``net695``), which carry
the tree's non-default rule of double spacing, and the VDD and VSS rails,
spread over the die. 58 of the 68 boxes touch one of the tree's BUFx16f (a
count of the cells under each box on the routed database, by a probe that
is not committed). The route stage had left none on the same nets. The cause was not found in this run: the nets
were not among those that the ECO marked for rerouting, and the filler
cells were removed before the reroute.

The fix stage then read the 68 violations and, for the signal nets of
every cell within 2 um of one, marked 4,152 nets to be routed again (1,178
neighbour nets with a far pin kept their wires). It cannot reach the
violations themselves, since it reroutes signal nets only and 63 of the 68
lie on clock nets. Its guide step, which inserts a box for each marked net
into the 40 MB guide text one net at a time, had run 26 minutes on one
thread when the run was stopped at 01:25 UTC. ``make`` deleted the apply
stage's ``final.odb`` as it stopped, so no final database, GDS, views or
sign-off of run26 exist, and the views were not committed.

The run was stopped because it could not end signed off: setup was 24 ps
short after the ECO, and the clock nets' violations were beyond the fix
stage.

4 A setup pass for wire-limited paths
=====================================

The ECO analysis (``flow/scripts/eco.tcl``) takes one more step after the
driver resizes: on each setup path still short of 0 ps, the capturing
register takes the faster threshold voltage and each data driver the next
stronger master of its function, in up to four rounds, each kept where the
endpoint gains more than 1 ps and the block's worst hold stays at +6 ps or
where it was, until the endpoint has 5 ps. Clock buffers are left out: a
first version also took the launching leaf buffer and the lnk2 region's
delay buffer, which time every register of their branch.

On run26's routed database (analysis alone, in a folder of its own) the
step made 12 changes and left:

::

    ECO setup: _140840_ INVx6_ASAP7_75t_SL to INVx8_ASAP7_75t_SL, u_ba_recon.c2_bitmap[229]$_SDFF_PN0_/D from -0.4 ps to 0.8 ps, worst hold 6.58 ps
    ECO setup: u_ba_recon.c2_bitmap[211]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, u_ba_recon.c2_bitmap[211]$_SDFF_PN0_/D from -1.6 ps to 2.7 ps, worst hold 6.58 ps
    ECO drivers resized on wire-limited setup paths: 12
    worst slack max 0.83
    worst slack min 6.58

The worst endpoint stops at +0.8 ps, where no further master gains 1 ps,
short of the 5 ps goal and of the 15 ps that the block is meant to keep.

The apply stage then ran alone on the same folder with those edits (51.2
minutes, peak 40.7 GB): 18 resizes and the clock pin move, 52 nets rerouted,
the same two pins without an access point, and 70 violations left. 68 of
the 70 have the same boxes as run26's own apply, so they come with the
reroute and not with the edits. The final timing of that database
(``flow/scripts/eco_final.tcl``, both corners loaded) read:

::

    worst slack max -12.75
    tns max -422.29
    worst slack min 6.58

The c2_bitmap endpoints are no longer among the ten worst. Those ten all
start at ``rst_cdc_lnk2_n``, the register whose clock pin the ECO moved
from ``net9165`` to ``clknet_leaf_15_clk_core_free_west``, 116.7 um away
(the same move is in run26's own edits). Its clock pin now has 116.9 ps of
slew and its output 125.7 ps. The clock step takes the nearest leaf below
a register's net however far it is. In run23 the same register sat
141.9 um from its leaf net's driver (runs/run24.rst, section 1). A move
that far would need the midpoint buffer that the step gives to registers
on leaf nets; the step has not been changed.

The route-fix stage (``flow/scripts/eco_fix.tcl``) was changed after this
run in two ways. It puts the guide boxes of the nets that it reroutes into
the guide text in one pass; on 305 nets of run26's ECO guides the new text
equals the old one but for the file's first net, which the old search
missed and appended a second time, and the old insertion took two minutes
for those 305 nets. It also reroutes a violation's own clock nets, on the
route stage's guides. The stage has not run with these changes.

5 Where the area goes
=====================

run26 reads 56.3% in the floorplan check at global route, 0.3 points over
the band's top, and run23 read the same figure at global route and on its
final database. The hold delay cells are the largest item that the flow
adds after the tree. Of the 2,144 HB4xp67 at global route (219 um2), 1,082
drive a scan-in pin directly (110 um2, 0.25 points), 418 drive an
inverter or a buffer, and 32 drive ``axil_rdata``; a count on the database,
by the cell that each chain of delay cells drives, by a probe that is not
committed. The placement's repair adds 858 um2, of which the fanout limit's
trees are the cheapest form (section 1). A repair margin of 5 ps for hold
gave 90 um2 less at global route. None of these has been tried through a
route.

6 Times
=======

===================== ============ ============
Stage                 run23        run26
===================== ============ ============
Synthesis             418 s        229 s
Floorplan and scan    168 s        38 s
Global placement      266 s        97 s
Placement             1,185 s      1,450 s
Tree and its repair   1,449 s      732 s
Global route          1,933 s      697 s
Detailed route        5,930 s      3,047 s
ECO analysis          705 s        374 s
ECO apply             2,397 s      3,025 s
===================== ============ ============

Global placement includes the scan stitch. run23's ECO apply is that of its
second ECO. run26 took 2 h 41 min from an empty folder to the end of the
ECO apply; the peaks were 40.0 GB in the detailed route and 40.6 GB in the
ECO apply, at ten threads.

7 What stays open
=================

- The floorplan check: 56.3% at global route against 54% +/- 2
  (``signoff/pending``).
- The ECO's new pass reaches +0.8 ps on the worst path of run26 by the
  analysis alone, short of its 5 ps goal. After its reroute the worst
  setup is -12.75 ps, on paths from ``rst_cdc_lnk2_n``, whose clock pin the
  ECO's clock step moved 116.7 um; no sign-off has been run.
- The 68 violations that the ECO's reroute left on the tree's nets, whose
  cause was not found, and the route-fix stage, which cannot reroute clock
  nets and whose guide step is slow with thousands of marked nets.
- ``make signoff`` as one command from an empty folder.
- The next SP after a TSF load that leaves all 64 entries behind: 597 core
  cycles against 300 (``tb/run.sh misses``).

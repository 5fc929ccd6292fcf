==========================================
Run 17: margins, a repeatable tree repair
==========================================

Run 17 is the layout of release 1.3. Its build folder began empty at commit
f45e2ae. Synthesis, floorplan, scan swap, global placement and scan stitch
ran there. Placement, the clock tree and its repair, and global route ran again
as the flow scripts of those stages changed (commits d716132 to 4e1dc23), each
stage redone because its inputs' content had changed. Detailed route onward
ran at 4e1dc23, and the route-fix and ECO stages at 48905c0, whose changes
to the flow touch only the allocator of the routing sessions. Run 18 is a second build in a second folder, begun
empty at d716132, and is compared with run 17 stage by stage in section 4.

1 Setup margin
==============

On release 1.2 (run16) the setup slack at SS was +25.76 ps on the global-route
estimate and -27.47 ps on the extracted route, and the ECO stopped at +0.93 ps
because its swaps aimed at zero. Repair now keeps margins that cover the gap
between the estimates and the route, and the ECO aims above zero.

========================== ============================== ====================
Stage                      run16                          run17
========================== ============================== ====================
Repair after the tree      setup 0 ps, hold 5 ps          setup 20 ps, hold 15 ps
Repair at global route     setup 25 ps, hold 10 ps        setup 45 ps, hold 10 ps
ECO swaps, aim             setup 0 ps, hold 0 ps          setup +18 ps, hold +6 ps
========================== ============================== ====================

A first attempt kept 15 ps of hold at global route. There every hold buffer
routes its nets again, and the hold repair had not finished after 35 minutes,
so that run was stopped and the hold margin moved to the repair after the
tree, on the placement estimate. That repair then added 4,983 hold buffers
(1,163 in the earlier runs), and hold repair at global route needed 49.

The flow's own reports of the stages are compared with run16 below.

============================== ==================== ====================
Figure                         run16                run17
============================== ==================== ====================
Hold buffers after the tree    1,163                4,983
Setup after the tree (SS)      not kept             +21.87 ps
Hold after the tree (FF)       not kept             +14.87 ps
Global route overflow          0                    0
Setup at global route (SS)     +25.76 ps            +45.24 ps
Hold at global route (FF)      +10.01 ps            +10.01 ps
Violations left by the route   2                    3
Setup after the route (SS)     -27.47 ps            -26.97 ps
============================== ==================== ====================

``scripts/rc_compare_global.tcl`` took the 200 worst setup endpoints at SS
on the global-route estimate of ``5_global.odb``, and
``scripts/rc_compare_routed.tcl`` timed them again on ``5_route.odb``,
extracted as the ECO extracts. ``scripts/rc_compare.py`` gives
(``runs/run17_rc_compare.txt``):

.. code-block:: text

   loss mean 6.9 ps, median 2.9 ps, max 103.9 ps, min -29.5 ps, 129 of 200 endpoints lose
   routed worst slack of the whole design -27.0 ps, 166 of its 200 worst endpoints are not in the global list
   capture latency change mean -31.5 ps, skew change mean 3.5 ps
   mean over the paths: loss -1.2 ps = launch -36.8 + cells -5.7 + wires 7.3 + capture 34.0 ps
   route (platform RC on routed wires / estimate): R 1.01, C 0.99
   RC model (extracted / platform RC on routed wires): R 0.91, C 1.05

The estimate at global route was +45.24 ps and the extracted route -26.97 ps,
so 72 ps were lost, more than run16's 53 ps, in spite of the larger margin.
The loss does not sit on the paths that the estimate found worst. On those,
the routed wires follow the global routes (total length 0.89 of the estimate,
C 0.99 and R 1.01 at the platform's per-layer RC) and the mean loss is
-1.2 ps. Their clocks move most: the extracted tree arrives about 35 ps
earlier than estimated at both ends, which cancels. The per-layer RC of the
estimate is close for resistance on M3 to M6 and for capacitance on M2 and
M3, but extraction gives M2 0.68 times its resistance, and M4 and M6 1.16 and
1.19 times their capacitance, M5 0.72.

The endpoints that lose most are the reconciliation registers
``c2_bitmap[*]`` and the scoreboards' address pins, from +60 to +84 ps at
global route down to -27 to +11 ps. Their skew changes by less than 6 ps, so
the loss lies in the data path. The worst of them starts in the lnk5
crossing (``u_link_cdc_lnk5.beat_read_bin[0]``) and ends west of the
scoreboard column, so it crosses the column, where global route takes M6 at
its full capacity (Physical Design, section 2.2). The comparison followed
only the estimate's 200 worst endpoints, so the split of these paths' loss
between detours, layers and vias on the column was not measured. The likely
cause is that the detailed router cannot use every M6 track over the column
that global route counts on, so that the estimate there is optimistic.

A correction at that cause (a partial M6 adjustment over the column with
repair on the new estimate, or guides that hold these nets on M6) was not
made in this release: it needs a second route to show that the estimate then
predicts the extracted slack within 10 ps, and the one route of this build
took two hours. The ECO takes the rest.

The routed design's own 40 worst endpoints were then followed the same way
(``RC_ENDPOINTS`` names them, ``runs/run17_rc_compare_routed_worst.txt``).
All 40 lose, 87.8 ps on average (49 to 112 ps); 37 of them start at
``u_link_cdc_lnk5.beat_read_bin[0]`` and end at ``c2_bitmap[*]`` or a
scoreboard address, two are ``c2_sent[0]`` paths and one starts in the lnk2
crossing (``core_answer_state[1]``). Their routes
follow the global routes: length 0.94 of the estimate, R 1.01 and C 1.00 at
the platform's per-layer RC. What changes is the capacitance per micron:
extraction gives these nets 1.20, 1.34 and 1.33 times the platform's value
on M5, M6 and M7, where 82% of their length lies, and the loss splits into
60 ps of cell delay (the drivers see the larger load) and 27 ps of wire. M6
over the column is not full when routed: at the column's middle 1,160 of its
2,287 M6 tracks carry a wire, and global route's guides put 1,157 nets there,
so the router kept the bundle on M6; the bundle's neighbours on adjacent
tracks give the coupling.

``scripts/rc_fit.py`` fitted each layer's capacitance over all 136,690
routed signal nets against the extraction (``runs/run17_rc_fit.txt``): M2
0.99, M3 1.10, M4 1.06, M5 1.07, M6 1.18 and M7 1.40 times the platform.
``scripts/estimate_probe.tcl`` set those values on the global-route
database and timed the same endpoints again
(``runs/run17_estimate_probe.txt``). The design's worst estimate moved from
+45.24 ps to -4.29 ps against -26.96 ps routed, and the error on the 40
crossing paths from 87.8 to 36.7 ps on average; but the estimate's former
200 worst paths became 26.2 ps pessimistic on average. A per-layer value
cannot predict within 10 ps here, because the excess capacitance is local to
the dense bundle over the scoreboard column. The correction at the cause is
therefore local too (spacing for the crossing nets over the column, or the
crossing logic moved so that fewer nets cross), and neither has been routed.

2 Worst path
============

Release 1.2's worst path ran from ``u_ba_recon.c2_sent[0]`` to
``c3_operand[224]``. It is the MARK span of reconciliation stage C2: the
8-bit sum of the SSN and the sent count (``mark_end``), then the 256-bit
span decode and the operand multiplexer. In this build, at global route, the
same start point reaches ``c3_operand[238]``, fourth of the 200 worst
endpoints at +49.5 ps, through 19 cells:

============================ ========== ===========================================
Part                         Delay (ps) Cells
============================ ========== ===========================================
Clock to QN                  107        SDFHx1 (SLVT), fanout 6
Sum of SSN and sent count    400        OR2 and six MAJx2 in a ripple carry
Span decode and buffering    370        BUFx2, two NAND2, XNOR2, BUFx2, AND3, BUFx2
Operand select               239        NAND2, OA211, OA21, NOR2, OA21
============================ ========== ===========================================

Wire delay on the path is 33 ps in all, against 1,083 ps in its cells. The
launch register stands at (136, 90) um, 18 um west of the scoreboard column,
the carry chain runs west from (130, 73) to (82, 65), and the capture
registers stand at (106, 75). What makes the path critical is the clock:
``c2_sent[0]`` is clocked at 340 ps, the ``c3_operand`` registers at 286 ps,
so the path gives up 54 ps to skew, and without it the path had 90 ps to
spare after placement with ideal clocks. The sum could be taken one cycle
earlier in RTL, but the path into ``c2_sent`` had only 13 ps to spare after
placement, and the RTL is frozen. The margins of section 1 cover the path
instead, and its skew is left as found.

3 Time and memory
=================

The stages' wall time and peak memory, from ``logs/stage_times.txt``, are
listed below. The stages up to global route are run18's, which ran each
stage once from an empty folder at the final scripts, and the rest are
run17's.

==================== ========== ============ =========================
Stage                Time (min) Peak (GB)    Threads
==================== ========== ============ =========================
Synthesis            4.8        1.7          8 (ABC)
Floorplan            1.8        2.2          1
Scan swap            0.3        0.9          1
Global placement     3.3        2.4          8
Scan stitch          0.5        1.5          1
Placement            16.2       3.1          8
Clock tree           4.5        2.5          8
Repair after tree    13.4       3.9          8
Global route         16.4       4.2          8
Detailed route       123.8      46.1         10
==================== ========== ============ =========================

Up to global route a build takes 61 minutes. Detailed route took 124
minutes: its first three iterations took about 23 minutes each, and from the
6th iteration to the 20th the violations stayed between 313 and 3, at one or
two minutes an iteration. The route kept 40.4 GB after its first iteration
and peaked at 46.1 GB, where it held 2.0 GB after pin access, so its memory
is that of its ten workers, about 4 GB each, and not of the design. The
memory target of about 30 GB would take six threads or fewer, and that would
make the route longer still. The target of about 4 hours is missed by this
route alone, which takes half of the build.

4 Repeatability
===============

The repair after the tree was run ten times on one tree database of this
build, with the scripts of f4cceca, five times as usual and five with address
randomization off (``setarch -R``). Written out as DEF, the ten databases came
in three versions, which differ only in the flips of two cells:

.. code-block:: text

   66492c66492
   <     - _183341_ NAND2x1_ASAP7_75t_R + PLACED ( 194184 27540 ) FN ;
   ---
   >     - _183341_ NAND2x1_ASAP7_75t_R + PLACED ( 194184 27540 ) N ;

Runs without randomization differed as often as the others, so the order of
addresses was not the cause. The ten logs were the same up to
``optimize_mirroring``, which reported 59,709 or 59,708 flipped cells. The same
call on a database just read, with the libraries and settings loaded, gave one
result in 12 of 12 runs at 1 and 8 threads, with and without randomization.
The flips therefore now run first in the tree stage and in the global-route
stage, on the database just read, and no longer at the end of the placement
and tree-repair sessions (d716132). This is the likely cause of the difference
between run12 and run14, which used the same input at that stage.

Five repairs on the new tree database of this build (d716132), and the
build's own, gave one database (DEF hash a1eba5406c92b273). Run 18 began
empty in a second folder at d716132 and was carried to 4e1dc23 with run 17.
``scripts/compare_builds.sh`` found both builds equal at every stage up to
global route:

.. code-block:: text

   1_synth.v                          SAME      2fba2c4d967436cb
   2_floorplan.odb                    SAME      e6ef071497f94659
   2_scan.odb                         SAME      a24fe98f9f091ac9
   3_global.odb                       SAME      e5a9c7c3f85b1cbd
   3_stitch.odb                       SAME      9928d6ce94d353d3
   3_place.odb                        SAME      22c819820d9b2015
   4_tree.odb                         SAME      f33ba7dffadea227
   4_cts.odb                          SAME      a495ec728ea8e450
   5_global.odb                       SAME      9d54e5b749939c0a
   5_route.guide                      SAME      07368e55353ea902

Run 18 stopped there. Each detailed-route session of this design holds about
45 GB at its 10 threads, so two cannot run side by side on the machine's
47 GB, and the route of run 17 alone took the time that was left for a second
one. The stages from detailed route on were therefore built once, and whether
they repeat is not known.

5 Sign-off
==========

The route-fix stage had one violation left after seven iterations when the
session that ran it ended, so the ECO, the GDS, the views and the sign-off of
this build were not run. Its reroute of 90 nets began with 286 violations
after the first iteration, and the session peaked at about 40 GB in that
iteration on jemalloc, then held about 5 GB.

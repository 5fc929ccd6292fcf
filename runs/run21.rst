=====================================================
Run 21: release 1.3 from an empty folder
=====================================================

Run 21 is the build of release 1.3 on a new machine. ``make`` ran in a
clean checkout of 235a9d8 with an empty build folder, from synthesis to the
detailed route (``build/flow/5_route.odb``), started at 06:59 UTC; nothing
else ran on the machine beside it but the small trials of section 3. The
checkout was then brought to 79465a1 and later to 4b8d7cd, whose ECO stages take the routed
database as the route stage leaves it (the route-fix stage is folded into
the ECO's reroute), and ``make`` built the ECO, GDS and views. No input of a
stage up to the detailed route differs between 235a9d8 and the release
commit: ``git diff 235a9d8`` touches only the ECO scripts, the ECO's make
targets, ``scripts/compare_builds.sh``, the run records and the README, and
the content stamps of the earlier stages did not change.

1 Time and memory
=================

From ``logs/stage_times.txt`` of the build; the ECO rows are those of the
second attempt (section 3), the views those of ``make views`` after it.

==================== ========== ========== =========
Stage                Time (min) Peak (GB)  Threads
==================== ========== ========== =========
Synthesis                   4.4        1.7 8 (ABC)
Floorplan                   1.6        2.2 1
Scan swap                   0.2        0.9 1
Global placement            3.3        2.4 8
Scan stitch                 0.3        1.5 1
Placement                  12.1        3.1 8
Clock tree                  3.2        2.5 8
Repair after tree           8.3        3.9 8
Global route               13.0        4.2 8
Detailed route             74.9       41.0 10
ECO analysis                5.5        6.1 8
ECO apply                  49.7       41.6 10
ECO rip-up                  0.2        1.0 1
Final extraction            4.0        4.1 8
GDS                         0.3        1.1 1
Views, both corners        13.9        3.9 1 to 8
==================== ========== ========== =========

Synthesis to the global route took 46.4 minutes, alone on the machine (68
in run19, which shared it). The detailed route took 74.9 minutes (99.7 in
run19): pin access, then its first iterations of 16, 16, 12 and 6 minutes,
and iterations of a minute or less to the 20th, which left three
violations. With the route-fix stage folded into the ECO's reroute the
routing passes are two, not three. From an empty folder to the views the
stages add up to 3 h 15 min, and a whole ``signoff run`` (section 4) takes
41 minutes more (section 4). The peak is that of the router's first iterations
at ten threads, about 4 GB a thread.

2 A third build from an empty folder
====================================

Each stage's output, reduced to text without time stamps as
``scripts/compare_builds.sh`` does (a database through DEF written in a
fresh session, the netlist without Yosys's source attributes), hashes to the
same value as in run17 and run19 (runs/run19.rst, section 2), on a machine
that none of them had run on:

.. code-block:: text

   1_synth.v          2fba2c4d967436cb
   2_floorplan.odb    e6ef071497f94659
   2_scan.odb         a24fe98f9f091ac9
   3_global.odb       e5a9c7c3f85b1cbd
   3_stitch.odb       9928d6ce94d353d3
   3_place.odb        22c819820d9b2015
   4_tree.odb         f33ba7dffadea227
   4_cts.odb          a495ec728ea8e450
   5_global.odb       9d54e5b749939c0a
   5_route.guide      07368e55353ea902
   5_route.odb        c804fba4bf99eb79

The global route reported no overflow and 1,316,527 um of wire, as in
run19.

3 The ECO
=========

The ECO analysis (``eco.tcl``) read the routed database as the route stage
left it, with three violations, all beside the lnk5 scoreboard on the
supply strap at x = 147.3 um (two shorts and a spacing on M3 and M4, with
VDD and VSS, and the scoreboard's ``rdata`` nets). It chose the same 159
threshold-voltage swaps (106 to LVT, 53 to SLVT) and the same 25 edits as
in run19 and run20: a split of ``_080555_``, 23 driver resizes and one
clock pin move. Its figures, the flow's extraction of the routed database:
setup -26.96 ps and hold +6.82 ps before the swaps, setup +29.78 ps after.
Run a second time on a copy of the same database, in a folder of its own
and at the same eight threads, it wrote the same swaps and edits
(``6_eco_swaps.txt`` and ``6_eco_edits.txt`` compared with cmp).

The ECO apply stage put 34 keep-out decaps over the strap in 31 rows and
moved 52 cells from under them, as in run20.

First attempt, at 79465a1 (guides from an incremental global route). The
reroute of 382 nets converged in 13 iterations to no violation (5,818,
1,332, 961, 407, 183, 124, 115, 93, 41, 24, 12, 12, 0), in 37 minutes at
ten threads, peak 41.8 GB. But the final extraction gave hold -29.40 ps
(TNS -122.9 ps) on scan paths into ``u_ba_recon.read_row[1]`` and slews up
to 576.7 ps on their scan enables. The wires of 1,400 nets had changed:
``net3106`` from 12.2 to 236.0 um, ``u_ba_recon.u_scoreboard_lnk5.rdata[113]``
from 7.8 to 203.5 um, the clock leaf net ``clknet_leaf_368_clk_core_shared``
from 24.0 to 170.2 um. The incremental global route, started in a session
that reads a routed database, counts every wire as a blockage, found the
region beside the scoreboard full, and guided the nets round it. That
database was set aside.

Second attempt, at 4b8d7cd: the route stage's guides, with a box round the
pins of each rerouted net (1 um more, on M1 to M4), so that a moved cell
lies inside its nets' guides and no net can leave its pins' box on the
lower layers.

The reroute of the same 382 nets, with boxes on 382 of them, took 14
iterations to no violation (6,636, 2,072, 1,625, 1,044, 879, 727, 630, 419,
325, 257, 101, 43, 1 and 0), 49.7 minutes at ten threads, peak 41.6 GB; the
rip-up stage had nothing to do. Against the routed database the wires of
1,761 nets changed, by 544.5 um in all (1,108,928 to 1,109,474 um of signal
and clock wire). The longest growths were ``net3106`` from 12.2 to 32.7 um
and ``clknet_leaf_368_clk_core_shared`` from 24.0 to 41.0 um, both among
the cells moved from under the decaps. The flow's final extraction:
setup +28.78 ps, hold +6.73 ps, and no pin over the slew limit at either
corner; the split net ``eco_split_net8988`` is no longer among the slew
violators.

4 Sign-off
==========

The views were committed from this build (``make views-commit``, b2d1503).
In a checkout of b2d1503 ``signoff run --record`` on the final database
printed SIGNOFF PASS with 28 checks passed and renewed ``runs/signoff.csv``
(``runs/run21_record.txt``); it took 41 minutes, 40 of them the routing
check, with a peak of 22.5 GB. Its figures: setup +28.8 ps (func, SS, from
the lnk2 crossing's ``beat_read_bin[1]`` to the lnk5 scoreboard's
``addr_in[4]``), hold +4.5 ps (func and shift, FF, ``desc_tdata[0]`` into
``u_desc_ingress.skid[0]``), wire length 1,107,962 um, power 62.05 mW at TT,
IR drop 0.87% on VDD and 1.00% on VSS, and the rebuilt check 7 of 7: the
committed views equal those just built. The worst paths are excerpted in
``runs/run21_worst_setup.txt`` and ``runs/run21_worst_hold.txt``.

A first record run, started while a whole ``signoff run`` of ``make
signoff`` ran beside it, was stopped by the kernel for lack of memory
during the routing check (both runs held about 22 GB); ``make signoff`` was
then stopped too, and the record run started again alone.

The project's scripts on the same database: the clock report passed at both
corners (core_clk insertion 326.3 ps at SS and 231.0 ps at FF, skew 56.9
and 40.6 ps, ctl_clk 348.2 and 210.1 ps, 97.5% of the flops behind the
regional gates; ``doc/clock_report.rst``), the scan shift of the 20 chains
(18,506 flops) and the four-state reset simulation passed, and the
floorplan check failed on one item: utilization 56.4% on the final
database, against 54% +/- 2. On ``3_place.odb`` of the same build it passed
at 54.1%. The final database holds 136,401 cells without fill and decaps
(133,836 in run16), the cost of the repair margins of release 1.3; the
SLVT share is 10.3%.

``signoff run --release`` on the same database, in a checkout of 7d75074
(with the renewed record), printed SIGNOFF PASS with 29 checks passed, the
record's 41 items among them, in 39 minutes with a peak of 22.8 GB
(``runs/run21_release.txt``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2258 s
   PASS  record       41 of 41 items passed, 0 s
   SIGNOFF PASS pewaukee_rtwt: 29 passed; not applicable: lock, frozen, antenna, levels, faults

run21's final database is release 1.3.

``make signoff`` then ran in the same build folder from a checkout of
e38a5e8 (51 minutes, peak 22.5 GB). It found every flow stage and view up to
date, and its ``signoff run`` printed SIGNOFF PASS with 29 checks passed, the
record among them; the clock report, scan shift and reset simulation passed,
the floorplan check failed on the final database's utilization (56.4%), and
the target therefore failed (``runs/run21_make_signoff.txt``). ``make check``,
the test command, passed 3 of 3 at 2427ef5 in 22 minutes.

Against the flow's own figures: the flow's final extraction read hold
+6.73 ps where sign-off read +4.5 ps. The worst sign-off path starts at an
input port, whose budget counts from the register at the mean clock
arrival. A session with both corners loaded (the flow's) picks
``u_desc_ingress.sched_write[64]`` (180.2 ps at FF) and reads +7.1 ps on the
path; sign-off, at FF alone, picks ``u_trunc_unit_lnk2.fit_base[16]``
(177.6 ps at FF). The ECO's hold pass, aimed at +6 ps on the flow's timing,
cannot see the 2.6 ps.

5 What was not done
===================

- ``make signoff`` as one command in a clean checkout with an empty build
  folder: the build ran as ``make`` in two steps at two commits whose stage
  inputs are equal, and ``make signoff`` ran once the build was complete; it
  fails on the floorplan check's utilization.
- A second build of the ECO stages, the views and the sign-off on the same
  input: only the ECO analysis was run twice.
- Hold of at least +5 ps: missed by 0.5 ps at one input port (section 4).
- The floorplan check's utilization band on the final database: 56.4%.

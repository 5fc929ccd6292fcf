=====================================================
Run 19: ``make signoff`` from an empty folder
=====================================================

Run 19 was to be the build of release 1.3. It is ``make signoff`` in a
clean checkout of b984684 with an empty build folder and the locked limits
beside the checkout, started at 18:27 UTC, each stage run once. It stopped
after 4 h 59 min (17,946 s, peak 41.6 GB) at the end of the ECO apply stage:
the ECO's reroute left one short, and the session then stopped in OpenSTA
after writing the final database, which make deleted (section 3). The ECO
stages were run again on the same build folder at 26effb4, which moves the
final timing into a session of its own and changes no earlier stage, and
sign-off's timing was taken on that database (section 5). Release 1.3 has
not been cut.

Run 17, the earlier build of the same flow (begun empty at f45e2ae and
carried stage by stage to scripts equal to b984684's), is its twin, and the
two are compared in section 2.

Other work ran on the machine beside it: run17's route-fix stage (10
threads) from 18:29 to 19:29, during synthesis to the tree repair; the
``rc_compare`` and ``estimate_probe`` sessions of runs/run17.rst (up to
eight threads each) during placement and global route; run17's ECO analysis
during the detailed route; and run17's ECO apply from 20:51, which the
kernel stopped for lack of memory at 21:25 once run19's route-fix stage had
begun (two routing sessions of about 41 GB each do not fit in 47 GB, swap
or not). Where a stage shared the cores its time below is longer than
alone: global placement took 6.9 minutes here and 3.3 in run18, which ran
alone.

1 Time and memory
=================

From ``logs/stage_times.txt`` of the build:

==================== ========== ========== =========
Stage                Time (min) Peak (GB)  Threads
==================== ========== ========== =========
Synthesis                   4.9        1.7 8 (ABC)  
Floorplan                   1.8        2.2 1        
Scan swap                   0.3        0.9 1        
Global placement            6.9        2.4 8        
Scan stitch                 0.5        1.5 1        
Placement                  17.8        3.1 8        
Clock tree                  4.9        2.6 8        
Repair after tree          16.1        3.9 8        
Global route               15.3        4.2 8        
Detailed route             99.7       41.0 10       
Route fix                  58.4       39.2 10       
ECO analysis                6.4        6.1 8        
ECO apply (stopped)        65.9       41.6 10       
==================== ========== ========== =========

To global route the build took 68 minutes (61 in run18, alone). The three
stages that route take 224 minutes and each peaks at 39 to 42 GB, all at
ten threads:

- Detailed route, 100 minutes: pin access 4 minutes, the first three
  iterations about 23 minutes each, then iterations of one to two
  minutes up to the 20th, ending with 3 violations beside the lnk5 scoreboard.
- Route fix, 58 minutes, for 90 nets: its detailed_route runs the router's
  first two iterations over the whole die again (13 and 14 minutes, 40.5 GB,
  597 and 325 violations in run17), then short iterations up to the 20th, and ends with
  1 violation.
- ECO apply, 66 minutes, for 261 nets (the 23 resized drivers' nets, the
  slew buffer's, the moved clock pin's and those beside the route-fix
  stage's violation): again two full-die iterations of 11 minutes at
  40.6 GB, then short ones up to the 25th, ending with 1 violation.

The route-fix stage and the ECO's reroute do the same kind of work: the ECO
already reads the violations that the route leaves and routes their nets
again. Folding the route-fix stage into the ECO's reroute would take one
full-die routing pass (about an hour) out of the build; this has not been
tried. The memory peak is that of ten router threads (about 4 GB each,
against 2 GB after pin access), not of the design. The 4-hour target is
missed by the routing alone, and the 30 GB target would take six or seven
threads, which would lengthen every routing pass.

2 Twin build
============

``scripts/compare_builds.sh`` compared run17's build folder with run19's,
each stage's output reduced to text without time stamps (a database through
DEF written in a fresh session):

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
   5_route.odb                        SAME      c804fba4bf99eb79
   5_route_fixed.odb                  SAME      de1af482b4b63d9f
   compare_builds: 12 same, 0 different

The ECO analysis of the two builds wrote the same 159 swaps and the same 25
edits (``6_eco_swaps.txt``, ``6_eco_edits.txt``, compared with diff). The
stages after it were not compared: run17's ECO apply was stopped (above) and
run19's database was deleted (section 3). So two builds from an empty folder
agree at every stage through the route fix and the ECO's choice of edits.

3 Timing and the ECO
====================

The flow's own figures (its extraction with the platform's rules, SS for
setup and FF for hold, func SDC), equal in run17 and run19:

================================== ==============
Point                              Worst slack
================================== ==============
Global route estimate, setup       +45.24 ps
Global route estimate, hold        +10.01 ps
Extracted route, setup             -26.94 ps
Extracted route, hold              +6.75 ps
After the ECO's swaps, setup       +29.19 ps
After the ECO's swaps, hold        +6.75 ps
================================== ==============

The ECO swapped 132 cells to a faster threshold voltage for setup (one
pass, after which no path was under its +18 ps aim) and 27 slew-limited
drivers, 159 in all (106 to LVT, 53 to SLVT), and planned 23 driver resizes,
one slew buffer and one clock pin move. The figures after the swaps are the
ECO analysis's own, before its reroute; sign-off's were not taken.

The ECO apply stage rerouted 261 nets. After its 25th iteration one
violation was left: a short on M3 between ``u_ba_recon.c4_row[110]`` and
VDD at (147.33, 75.33) um, beside the lnk5 scoreboard. The route stage had
left three violations there (shorts and a spacing on M3 and M4 with VDD and
VSS) and the route-fix stage one (a short on M4 with VDD at (147.32, 72.10)
um); each reroute moves the violation along the same column of rows instead
of clearing it. Sign-off's routing and DRC checks would fail on it.

All of these lie on a VDD strap on M5 at x = 147.31 to 147.43 um, which
runs the height of the core and drops via stacks to the M2 rails of every
row. Read from run19's route-fix database, the rows there (y = 71.5 to
75.9 um, 5 to 7 um west of the lnk5 scoreboard's halo) hold ``read_row``
scan flops of ba_recon, repair buffers (``wire*``, ``load_slew*``), hold
buffers and a clock leaf buffer, with no room left between them, so the
router has to cross the strap's M3 and M4 via landings with signal wires.
Keeping cells and pins away from the strap's via stacks there (padding or a
partial blockage beside the strap next to the scoreboards) has not been
tried.

The session then wrote ``final.odb``, ``final.def`` and ``final.v``,
extracted the final database, and stopped in OpenSTA's delay calculation
(signal 6, an index out of range in
``GraphDelayCalc::enqueueTimingChecksEdges``), so the target failed and
make deleted ``final.odb`` (``.DELETE_ON_ERROR``). The same commands had
run at the end of the ECO session in run16. What differs here is not
known: the session ran on jemalloc (commit 48905c0) and after a slew buffer
and 23 resizes. The final extraction and reports now run in a session of
their own (26effb4), so that a failure there leaves the database in place.

5 ECO again, and sign-off's timing
==================================

At 26effb4 ``make eco gds views`` ran on run19's build folder from a
checkout of that commit: the ECO analysis (6.6 minutes) chose the same 159
swaps and 25 edits, the ECO apply stage (68.0 minutes, peak 41.6 GB) again
ended its reroute after the 25th iteration with one violation, and this
time the final extraction (``eco_final.tcl``, 4.8 minutes, 4.1 GB) ran
through in its own session. The flow's figures on the final database:
setup +28.31 ps (SS), hold +6.79 ps (FF). The GDS and both corners' views
were written.

``signoff run --only parasitics,slack,corners,electrical`` on that database
(``runs/run19_signoff_timing.txt``):

============================ ============================================
Check                        Result
============================ ============================================
slack, 42 items              pass; setup +28.3 ps (func, SS, from the lnk2
                             crossing's ``beat_read_bin[1]`` to the lnk2
                             scoreboard's ``addr_in[3]``), hold +5.5 ps
                             (func and shift, FF, ``desc_tdata[0]`` to
                             ``u_desc_ingress.skid[0]``)
corners, 11 items            pass
parasitics, 3 items          pass
electrical, 13 items         fail: 4 pins at SS over the 320 ps slew limit,
                             worst 343.8 ps, in both modes
============================ ============================================

So the timing targets of release 1.3 (setup at least +15 ps in both modes
at every corner, hold at least +5 ps) are met on this database by
sign-off's own timing, but it is no release: the four slew pins and the
route's short remain, and the other checks were not run.

The four pins are loads of net ``_080555_``. The ECO found no stronger
master for its driver and put a BUFx4f at the driver's location, which
took the loads from 443.1 ps to 343.8 ps. With the same wires, a probe on
the final database gave 319.3 ps with BUFx6f, 309.0 ps with BUFx8, 297.8
ps with BUFx12f and 293.2 ps with BUFx16f: most of the slew comes from the
wire after the buffer, so the buffer belongs near the loads, or the loads
split between two buffers. The ECO also does not time the loads again after
choosing the buffer; both are open.

The pictures of this final database, ``runs/run19_zones.png`` (cells
coloured by unit and link zone) and ``runs/run19_clock.png`` (clock nets
below the trunk, the planned trunk and the regional gates), were made by
``make route-report``, which draws them and adds the legend
(``scripts/legend.sh``), and reduced to 1,000 and 900 pixels wide with
ImageMagick's ``convert`` for the repository.

A whole ``signoff run`` on the same database, from a checkout of 4d68578,
was started afterwards (``runs/run19_signoff_full.txt``, its output up to
the time of writing). Of the checks that had reported, lock, placement,
size, structure, grid, design, coverage, bench, equiv, crossings, gatesim,
macros, power, drc (95 sampled windows), parasitics, slack, corners,
mutants, ir, rtl, exceptions, clocks, constrained and sdc passed; rebuilt failed to run, since no views are
committed; lvs failed on the one short (VDD to ``u_ba_recon.c4_row[110]``);
electrical failed on the four slew pins. The routing check had not
reported.

6 What was not done
====================

- Release 1.3, the record and release runs, the committed views and the
  clean-checkout sign-off: not done; the final database fails on four slew
  pins and one route short.
- The other sign-off checks on the final database: not run.
- The last route violation beside the lnk5 scoreboard: not cleared (section
  3 gives what lies there).

========================================================
Run 23: the schedule engine's repairs from an empty folder
========================================================

Run 23 is the layout of the RTL of commit 6dd35f9. Against run22 it adds the
two reset-order mends found on run22 (dafc5bf, 66458d8) and the schedule
engine's repairs: a TSF load ends the walk in progress, and entries more
than one interval behind go to two remainder units while the walk goes on
(9895997, 6dd35f9). The floorplan keeps cells clear of the M5 strap pair
west of the lnk5 scoreboard (74eeac4). ``make signoff`` started at
09:04:38 UTC in a clean clone of 6dd35f9 with ``build/`` a link to an empty
folder.

1 A first attempt with four units
=================================

A first ``make signoff`` started at 08:24 UTC in a clean clone of 74eeac4,
whose schedule engine had four remainder units of four bits a cycle. It
stopped at the scan stitch:

::

    Error: scan_stitch.tcl, 109 16516 core_clk flops need chains of 1033, more than 1000

The four units added 360 flops to each engine (1,075 against 715), past
what the 16 core_clk chains of at most 1,000 hold. The placed database of
that attempt also showed the units' four chained steps far over the cycle
at the slow corner, before any repair:

::

    Endpoint: u_sched_engine_lnk2.unit_r[3][11]$_SDFFCE_PN0P_
    1724.9   data arrival time
    1175.2   data required time
    -549.8   slack (VIOLATED)

Two steps a cycle fit, as in the single unit of run22. The engine of 6dd35f9
has two units of two bits a cycle, holds one evaluation key in place of two
and compares the earliest SP end in the evaluation stage, so it has 827
flops. With all 64 entries behind, its walk takes 585 cycles, where the
four units took 183 and run22's single unit 1,410 (simulations of the
engine alone). At the ports the 300-cycle rule then holds up to about 16
entries behind, and the 64-entry case fails as a listed miss (``tb/run.sh
misses``: 597 core cycles).

2 Synthesis and placement
=========================

===================== ============ ============
Figure                run22        run23
===================== ============ ============
Synthesized cells     132,785      136,342
Cell area, synthesis  22,600 um2   22,993 um2
Longest scan chain    965          982
Placement, setup      +2.23 ps     -0.82 ps
Placement, hold       -6.20 ps     -0.24 ps
Utilization, placed   55.9%        57.0%
===================== ============ ============

The utilization is the project's floorplan check on the placed database
(cells, taps and macros over the core), against 54% +/- 2; the miss stands
in ``signoff/pending``. The strap keep-out is a hard placement blockage from
x = 146.680 to 148.112 um and y = 64.840 to 89.840 um (the floorplan log).

3 Tree and global route
=======================

The repair after the tree inserted 1,708 hold buffers (1,718 in run22). The
flow's figures, its own estimates before detailed routing:

===================== ============ ============
Stage                 run22        run23
===================== ============ ============
After the tree        +20.00 ps    +21.60 ps
  hold                +5.26 ps     +6.58 ps
Global route, setup   +25.28 ps    +22.88 ps
  hold                +9.96 ps     +7.96 ps
Global route, area    25,540 um2   26,025 um2
Wirelength            1,370,028 um 1,408,110 um
===================== ============ ============

The global route has no overflow. Its usage by layer is M2 53.37%, M3
47.45%, M4 36.62%, M5 18.26%, M6 23.32% and M7 5.23%. The stages from the
placement to the global route took 19.8, 6.0, 18.2 and 32.2 minutes, against
10.8, 4.6, 9.5 and 21.5 in run22, because the function checks of the
sign-off ran beside them on the same cores.

4 Detailed route
================

The detailed route took 98.8 minutes at ten threads, with a peak of 42.6 GB,
and ended with no violation after nine iterations (55,983, 10,553, 8,734,
539, 97, 30, 12, 12 and 0). Every build from run19 to run22 had left its last
violations on the M5 strap pair west of the lnk5 scoreboard, and the ECO had
then put keep-out decaps there. With the strap keep-out of 74eeac4 there was
none, so the ECO apply stage put no decaps and moved no cell for them.

5 The ECO, twice
================

The ECO analysis read the routed database at -68.13 ps of setup (TNS
-3,798 ps) and -8.90 ps of hold, on the flow's own extraction. Its swaps
made 977 cells faster for setup in three passes and 18 drivers faster for
slew, and made 28 cells slower for hold. Setup then stood at -11.42 ps on
three paths, all from ``u_link_cdc_lnk5.beat_read_bin[2]`` to the lnk6 and
lnk2 scoreboards' ``addr_in[4]``, whose cells were all at SLVT:

::

    _141026_/Y (BUFx2_ASAP7_75t_SL)     fanout 8   slew 128.8   delay 56.8
    _141028_/Y (NOR2x1_ASAP7_75t_SL)    fanout 1   slew 130.8   delay 74.9
    _141047_/Y (OAI21x1_ASAP7_75t_SL)   fanout 1   slew 215.1   delay 87.7
    u_ba_recon.u_scoreboard_lnk6.u_macro/addr_in[4]   -11.4 slack (VIOLATED)

Hold stood at -4.44 ps at FF on the AXI4-Lite write data port
(``u_axil_regs.write_data[26]``, and -0.14 ps on ``write_data[22]``), a
path with no cell left to slow within the hold pass's setup margin. The ECO
apply stage of that analysis rerouted 62 nets.

The ECO was given one more step (7545cba): on each setup path still short of
0 ps, each driver with an output slew over 100 ps takes the next stronger
master where that gains the endpoint more than 1 ps. Run on a copy of the
routed database, it resized ``_141028_`` to NOR2x2, ``_141026_`` to BUFx3 and
``_140891_`` to INVx2 and took the worst endpoint to +30.8 ps on its own
extraction. ``make signoff`` was stopped in the first ECO's reroute and
started again in the same folder at 7545cba, where it began at the ECO.

The second ECO analysis (10.8 minutes) made the same swaps and the three
resizes. Its apply stage (40.0 minutes at ten threads, peak 43.2 GB)
legalized 19 edited cells and rerouted 69 nets, with the route stage's
guides and a box round each net's pins, to no violation in five iterations
(1,338, 204, 152, 1 and 0); the rip-up stage had nothing to do.

The flow's extraction of the final database (``eco_final.tcl``) reads setup
+18.57 ps and hold -4.94 ps, the hold still on the AXI4-Lite write data
port. Pictures of the final database: ``run23_zones.png`` (cells by unit,
the keep-out as the dark bar west of the lnk5 scoreboard) and
``run23_clock.png`` (clock nets and regional gates), from ``make
route-report``.

6 Sign-off
==========

``make signoff``'s sign-off run took 56.8 minutes with a peak of 25.7 GB and
printed:

::

    FAIL  clocks       32 of 34 items passed, 2772 s
            fail slew/func/TT: 126.71 ps (at most 60), rst_cdc_lnk2_n$_DFF_P_/CLK; 1 of 19431 pins over
    FAIL  rebuilt      1 of 7 items passed, 1 s
    FAIL  record       35 of 41 items passed, 0 s
    SIGNOFF FAIL pewaukee_rtwt (not signed off): 26 passed; failed: clocks, rebuilt, record

Slack, electrical, routing, DRC, LVS, IR, power, gate-level, crossings,
equivalence, mutants and coverage passed: setup +18.6 ps and hold +5.9 ps.
The clock pin of ``rst_cdc_lnk2_n``, the reset copy on the free core clock, is
on a leaf net that the ECO's clock pin move left ("is on a leaf net, left",
131.0 ps in the ECO analysis). The rebuilt check compared the committed
views, still release 1.3's; they are renewed from this build in b9af047.
The record check compared release 1.3's figures; no ``--record`` run was made.

The project's clock report in that run used the script before 305c625 and
stopped on the divider's second register; the mended script passes on this
database (every limit met, doc/clock_report.rst). The floorplan check fails
on utilization, 58.8% on the final database. The scan shift simulation
passed on the final database (20 chains, 19,221 flops) and the four-state
reset simulation on its synthesized netlist. ``make signoff`` therefore
ended with three project scripts passing or failing as follows: clock report
failed (script since mended), floorplan check failed, scan shift and
four-state reset simulation passed.

==========================================
run1: first synthesis and placement
==========================================

run1 is the first run of the whole design through synthesis, floorplan, scan
swap, global placement, scan stitching, repair and detailed placement, at
800 MHz with both corners loaded. It was made from the working tree after commit
3568583, with MPDU_WINDOW at 32 and an earlier draft of ba_recon.

1 Size
======

The plan expected 18,250 flops and 45,100 cells after synthesis. Synthesis gave
the figures below (``1_synth_stat.txt``).

=============== ============ ============ ============
MPDU_WINDOW     Cells        Flops        Area (um2)
=============== ============ ============ ============
48              125,647      18,317       21,779
32              121,115      17,549       21,185
32, area script 121,296      17,549       21,194
=============== ============ ============ ============

The flop count matches the plan, and the cells do not. ASAP7 has no flop with an
enable, so every held register bit carries its own load multiplexer, and the
speed script adds about 14,000 BUFx2 cells. ABC's area script changed nothing.
W was set to 32, the value nearest the planned size. Placement then held
124,903 standard cells, 5,277 taps and the eight SRAMs.

2 Placement
===========

The floorplan script sized the core at 228.0 x 175.0 um (1.299:1) from the
synthesized area at 54%. After the scan swap of 17,930 flops and repair the
design area was 23,448 um2, so the placed utilization is 59%. The growth factor
in floorplan.tcl must be set from this run at RTL freeze.

.. image:: run1_place.png

The picture colours the flops by unit (green link_cdc, yellow trunc_unit, cyan
ba_recon and ba_assembler, magenta retry_mgr, red sched_engine, dark green
quiet_arm, blue axil_regs). retry_mgr is split between the north and south edges
and trunc_unit sits in the middle of the die rather than beside its crossing in
the east column, so both need placement guides in the next run.

3 Timing
========

The worst path groups at the SS corner with ideal clocks are below (func mode,
``build/integ/paths.tcl``).

======== ========= =====================================================
Slack    Endpoints Path
======== ========= =====================================================
-334.8   18        link_cdc handshake state to trunc_unit event_errors
-271.9   15        core reset synchronizer to trunc_unit event_errors
-263.9   12        core reset synchronizer to trunc_unit fit_base
-247.5   16        retry_ready port to retry_mgr retry_count
-179.4   6         trunc_unit fit_base to the cut register
-165.5   7         sched_engine sp_start to the cut register
-123.7   8         desc_tvalid port to the regional gate's idle counter
======== ========= =====================================================

Three causes account for them. ABC maps every 32-bit incrementer as a ripple of
OR gates, about 40 ps a stage, and the counters take their increment enable at
the bottom of that ripple. The synchronized core reset reaches about 18,000 flops
through one buffer tree before it enters logic. The one-cycle cut path carries
a 24-bit subtraction ahead of the window compare.

The fixes that follow are a counter that registers its event and increments in
two 16-bit halves, a registered copy of the reset in each unit, and a limit
register loaded with the next SP start, so the cut path keeps only the compares
and the priority encoder.

4 Not checked
=============

Congestion and hold were not judged on this run, and the clock tree was not
built.

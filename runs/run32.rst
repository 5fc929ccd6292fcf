==================================================================
Run 32: the remainder units of 4211331, from an empty folder
==================================================================

``make build/flow/5_route.odb`` ran from an empty build folder at 4211331,
the RTL with three remainder units of one radix-8 digit a cycle, on the flow
of b597665 (whose stages through the detailed route equal eb4ec51's), on 8
threads a stage (10 in the router), from 02:04 UTC on 2026-12-30. Two
earlier starts of the same session were stopped in synthesis and placement:
the first on a version with three units of two radix-4 digits a cycle, the
second on one with ten radix-8 steps a unit, both replaced by the RTL below
before their results were read.

1 The remainder unit, before the run
====================================

Four versions of the unit were synthesized alone (the engine module, ABC's
speed script at 1,250 ps, RVT cells at SS, no wires) and timed with OpenSTA,
to choose the one to lay out. The engine of 735c273 read 949 um2 and its
remainder registers' worst path +110 to +130 ps.

============================================= ======== ======== ==============
Version                                       Area     Unit     Far entry
                                              (um2)    paths    (cycles, 3
                                                       (ps)     units busy)
============================================= ======== ======== ==============
735c273: 2 units, two radix-2 steps a cycle   949      +110     8.5
3 units, two radix-4 digits a cycle           1,163 to -335 to  3.0
                                              1,242    -483
3 units, one radix-8 digit a cycle, 10 steps  1,279    -37      3.7
3 units, one radix-8 digit a cycle, 9 steps   1,233 to -55 to   3.3
(4211331)                                     1,312    -148
============================================= ======== ======== ==============

ABC's results moved by up to 100 ps between versions that differ by a few
gates, so the unit path figures separate two digits a cycle (about 1.5 ns of
logic at RVT) from one (about 1.2 to 1.3 ns) and no finer. Four units of any
of these did not fit the scan chains: the old count was 15,772 core_clk scan
flops against 16,000, and a unit holds 76 flops.

2 Synthesis to global route
===========================

Stage times (``logs/stage_times.txt``), wall seconds and peak memory:

=================== ========= =========
Stage               Seconds   Peak (GB)
=================== ========= =========
1_synth             336       1.8
2_floorplan         30        1.3
2_scan              14        1.0
3_global            91        2.4
3_stitch            29        1.5
3_place             2,525     3.3
4_tree              416       2.8
4_cts               1,205     4.4
5_global            1,105     4.5
=================== ========= =========

============================== ================== =====================
Figure                         run32              run31 (735c273 RTL)
============================== ================== =====================
synthesized cells              145,726            136,342
synthesized area               24,081 um2         22,993 um2
core_clk scan flops            15,898, 994 a      15,772
                               chain (16 chains)
utilization after the stitch   55.1% (floorplan   n/a
                               check passes)
setup after placement          -41.3 ps, TNS      n/a
                               -1.48 ns, 304
                               endpoints
setup and hold after the tree  +20.04 ps, +5.02   n/a
setup and hold at global route +23.20 ps, +5.11   +25.04 ps
global route overflow          0                  0
design area at global route    25,794 um2 (58%)   24,746 um2
============================== ================== =====================

The placement's first setup repair ended at -360.4 ps with 4,043 endpoints
short, the worst on ``u_sched_engine_lnk2.eval_interval``; the repair after
legalization ended at -41.3 ps on ``u_clk_rst.enable[0]``, a port path, with
the unit registers' worst at -23.4 ps (``u_sched_engine_lnk6.unit_z[2][4]``).
From the tree on, the remainder units are not among the worst paths: at
global route the worst are ``u_trunc_unit_lnk2.mark_queue`` and
``u_ba_recon.c3_operand`` at +23 to +25 ps.

``scripts/xcheck.sh`` passes on the synthesized netlist (no control output
unknown in 400 cycles after reset). Two figures are already over their
targets, to be read again on the final database:

- The design area at global route is 58% of the core, against the
  floorplan check's 54% +/- 2 (run31 ended at 55.9%). The nine remainder
  units add about 1,090 um2 at synthesis.
- The tree stage put the latest core_clk sink at 379.8 ps at SS with
  placement parasitics (``4_tree.log``, the shared region; 5,374 core_clk
  clock pins over 355 ps), against the insertion delay target of 350 ps.
  The shared subtree has seven stages below the gate on the latest path
  (``clkbuf_0`` to ``clkbuf_6`` and the leaf), where the plan counts six.
  The clock report on the extracted final database decides it.

3 Detailed route and after
==========================

The detailed route ran from 03:44 to 05:07 UTC (4,412 s at 41.3 GB, 10
threads): 53,330 violations after the first iteration, 7,315 after the
second, none at the end. The ECO's first round (``make eco``) started at
05:09. Its analysis (587 s) read the extracted routed database at -31.70 ps
of setup (TNS -87.47 ps) and -5.16 ps of hold (run31: -36.20 ps before its
swaps); it made 81 cells faster for setup, 63 drivers faster for slew and
131 cells slower for hold, resized or buffered 42 drivers for slew, put two HB delay cells on hold paths, and
estimated +7.33 ps of setup and -0.78 ps of hold. Its apply was running when
this record was written.

4 The slew pass on the routed database
======================================

``eco_slew.tcl`` ran alone on run32's routed database (before the ECO, in a
build folder of its own, with no apply after it) to try the slew passes of
b597665 on a real extraction. It read 277 pins over 320 ps at SS or FF,
worst 487.5 ps, and wrote 89 splits. 82 of those nets had every load over
260 ps, 27 of them one load only, such as ``_102673_`` (an AO21x1 at x of
about 192 um, its load at 88 um): a buffer at the loads' centroid would
leave the whole wire on the weak driver. c62ceea puts the buffer halfway
from the driver to the loads in that case; the same run then wrote the same
89 splits with those buffers moved (``_102673_``'s to 140.4 um). In the flow
the passes run after the ECO's three rounds, whose analyses resize and
buffer slow drivers first.

5 End of the run
================

The ECO's first round finished its apply stage (1,829 s at 42.0 GB; its
reroute left no violation) and its fix stage (16 s), and the second round's
analysis was running at 05:53 UTC on 2026-12-30 when the session ended,
which stopped the run. The build folder did not come back with the next
machine, so run32 has no ECO output, final database, views or sign-off; its
figures above are the only ones it gave. The same RTL and flow were then
built again from an empty folder as run33 (runs/run33.rst).

================
Physical Design
================

pewaukee_rtwt is one flat block in ASAP7 with eight SRAM macros. Its outline is a
1.3:1 rectangle, long side east-west, sized so that cells, taps and macros fill
54% of the core. The zones follow the data flow from the link ports on the east
edge through reconciliation to the retry port on the north edge. The figures
below come from the runs named with them (run1 and run3 of Runs). Timing and
power figures rest on the SRAMs' typical-only views and are estimates.

1 Outline
=========

1.1 Sizing rule
---------------

The core area is the synthesized cell area, scaled by the growth to placement,
plus the macro area, over the target utilization:

   A_core = (g x A_cells + A_macros) / 0.54

The growth g covers the scan swap (SDFHx1 is 25% larger than DFFHQNx1), the
taps, the port buffers and timing repair. It was measured on run1, which was
sized with g = 1.00, as the placed cell and tap area over the synthesized cell
area (16,643 um2 over 14,737 um2, so g = 1.13). The die is 1.3 times as wide as
it is high, with a margin of 1.08 um (four rows) around the core. The core
height is rounded to the row height (0.27 um) and the width to the site width
(0.054 um).

The figures of the outline of the frozen RTL (commit c1368b3) are listed below.

================================= ============== ==========================
Figure                            Value          Source
================================= ============== ==========================
Synthesized cells                 125,445        run7, synthesis statistics
Synthesized cell area             15,134 um2     run7, floorplan log
Macro area (eight SRAMs)          6,805 um2      LEF sizes
Growth to placement, g            1.13           run1
Core area                         44,274 um2     240.084 x 184.410 um
Die                               242.244 x      aspect 1.298
                                  186.570 um
Placed utilization                54%            run7, placement summary
================================= ============== ==========================

1.2 Measured size
-----------------

The table below compares the placements with the estimate that was made
before the RTL was written. Utilization counts cells, taps and macros over the
core. The block is more than twice the 50,000 instances of the estimate, which
is the main reason for an outline larger than the 197 x 151 um of the estimate.

=============================== ============ ============ ============
Figure                          Estimate     run1         run3
=============================== ============ ============ ============
Synthesized cells               45,100       122,265      123,853
Flops                           18,250       18,087       18,279
Placed cells (no taps)          53,600       124,903      126,807
Placed cell area (um2)          9,300        16,490       16,558
Utilization                     54.0%        58.8%        53.7%
SLVT share of cells             35% at most  9.8%         9.1%
=============================== ============ ============ ============

2 Zones and macros
==================

The zones are laid out on the 197 x 151 um core of the estimate and scaled to
the current core by 1.2129 in x and 1.2141 in y. Each runs the full core
height. Their x ranges in core coordinates, and the share of each zone that
cells and macros take in run3, are given below. Logic zones were sized for 60%
at most, and the scoreboard column is mostly macro.

=================== ================ ====== =======================================
Zone                x (um)           Use    Content
=================== ================ ====== =======================================
West column         0 to 26.7        35.5%  axil_regs (north), quiet_arm x3,
                                            clk_rst beside the southwest corner
West centre         26.7 to 60.7     53.1%  schedule tables and sched_engine, one
                                            band per link
Retry and ingress   63.1 to 106.7    57.9%  retry_mgr with its two SRAMs against
                                            the north edge, desc_ingress
Reconciliation      109.2 to 150.4   53.0%  ba_assembler x3, ba_recon
Scoreboard column   152.8 to 195.3   73.1%  three scoreboards, stacked
East column         197.7 to 238.9   46.8%  link_cdc and trunc_unit, lnk6, lnk5,
                                            lnk2 from north to south
=================== ================ ====== =======================================

The macros are placed by instance query, R0 or MY only, with the pins of each
facing the logic that it serves. Every macro keeps a 2 um halo, made by cutting
the rows around it. Positions are the lower left corners in die coordinates,
from run3.

========================================= ================ =========== ===========
Instance                                  Macro            Origin (um) Orientation
========================================= ================ =========== ===========
u_ba_recon.u_scoreboard_lnk6.u_macro      fakeram7_64x256  153.900,    R0, pins
                                                           119.136     west
u_ba_recon.u_scoreboard_lnk5.u_macro      fakeram7_64x256  153.900,    R0, pins
                                                           69.312      west
u_ba_recon.u_scoreboard_lnk2.u_macro      fakeram7_64x256  153.900,    R0, pins
                                                           19.536      west
u_retry_mgr.u_pool.u_macro                fakeram_256x64   64.152,     MY, pins
                                                           142.368     east
u_retry_mgr.u_queue_state.u_macro         fakeram7_256x32  99.414,     R0, pins
                                                           142.368     west
u_sched_engine_lnk6.u_table.u_macro       fakeram7_128x64  27.756,     MY, pins
                                                           143.040     east
u_sched_engine_lnk5.u_table.u_macro       fakeram7_128x64  27.756,     MY, pins
                                                           81.936      east
u_sched_engine_lnk2.u_table.u_macro       fakeram7_128x64  27.756,     MY, pins
                                                           20.832      east
========================================= ================ =========== ===========

The three scoreboards stack 3 um apart, 3 x 46.8 + 2 x 3 = 146.4 um, centred in
the 183.3 um core height, each level with its link band. The floorplan stops if
the stack no longer fits. The pool and queue-state SRAMs face each other across
a channel of 18.5 um in which retry_mgr registers their read data. Each
schedule table is centred in its link's third of the core height.

3 Pins
======

Pins are placed by query on the edge of their group in Interface, evenly spread within each
group and snapped to the 48 nm tracks of the edge's layer (M4 on the east and
west edges, M5 on the north and south edges). A group in which two pins would
be closer than two tracks stops the floorplan. The groups are listed below
with their extent and pitch on the current outline.

====== ================================== ===== ================ ============
Edge   Group, in order                    Pins  Extent (um)      Pitch (um)
====== ================================== ===== ================ ============
North  desc\_ (west to east)              130   30.2 to 83.6     0.41
North  retry\_                            66    88.5 to 132.1    0.67
West   axil\_ (north to south)            106   180.8 to 134.6   0.44
West   quiet6\_                           66    129.8 to 98.2    0.49
West   quiet5\_                           66    90.9 to 59.4     0.49
West   quiet2\_                           66    52.1 to 20.5     0.49
West   ctl_rst_n, ctl_clk_out             2     13.2, 10.8       2.4
East   lnk6\_ (ba, clk, rst_n, mpdu, cut) 137   180.8 to 126.2   0.40
East   lnk5\_                             137   119.7 to 65.1    0.40
East   lnk2\_                             137   58.5 to 3.9      0.40
South  core_clk, core_rst_n, test_mode,   4     2.3 to 5.9       1.21
       scan_en (west to east)
South  scan_in[k], scan_out[k], k = 0     40    13.2 to 231.5    5.60
       to 19
====== ================================== ===== ================ ============

Each link's clock and reset pins sit in the middle of its band, between the
BlockAck and the MPDU groups. core_clk is the westmost pin of the south edge.
The scan pairs run west to east in chain order, so each chain starts and ends
beside the slab of flops that it stitches (section 6).

4 Power grid
============

4.1 Layers
----------

VDD and VSS share every layer below. M1 and M2 carry the rails, M5 and M6 the
lower straps, M7 sparse straps and M8 and M9 the upper mesh. The block's supply
pins are its M9 straps. Each SRAM gets its own M5 straps across its M4 supply
stripes.

======= ========== =========== ============== ============= =====================
Layer   Direction  Width (um)  VDD-VSS        Pitch of a    Via to the layer
                               spacing (um)   pair (um)     above
======= ========== =========== ============== ============= =====================
M1      horizontal 0.018       rows           0.54          M1-M2
M2      horizontal 0.018       rows           0.54          M2-M5 stacked
M5      vertical   0.12        0.072          5.4           M5-M6
M6      horizontal 0.288       0.096          5.4           M6-M7, cut pitch 0.078
M7      vertical   0.544       0.544          10.8          M7-M8
M8      horizontal 1.6         1.6            21.6          M8-M9, cut pitch 0.114
M9      vertical   1.6         1.6            21.6          supply pins
M5 SRAM vertical   0.12        0.072          2.16          M4-M5 and M5-M6, over
                                                            each SRAM only
======= ========== =========== ============== ============= =====================

The via arrays between M6 and M7 and between M8 and M9 get a cut pitch of
0.078 um and 0.114 um, because pdngen's default arrays break the V6 spacing and
the GDS wire rules of the kit.

4.2 IR budget
-------------

The specification's limit on static drop is 2% of 0.7 V, 14 mV, per rail. The
block's drop adds to that of the SoC grid above its M9 pins, so the grid is
designed for half of it, 7 mV, from the M9 pins to the cells, and leaves the
other half to the SoC.

The current is taken from a vectorless estimate of run1 at the typical
corner with 10% input activity: 132 mW of internal power, with the switching
power not reported because of an unannotated net. The budget takes 200 mW,
including the eight SRAMs at 2 mW each, so each rail carries 286 mA, or
J = 6.5 uA/um2 over the core.

Each strap is fed at both ends by the layer above and loaded evenly along its
length, so its largest drop, at its middle, is J x s x r x L^2 / 8, where s is
the width of the band that one strap of the rail serves, r its resistance per
micron and L the distance between its feeds. Sheet resistances are those of the
platform's RC settings. The drops of one rail are listed below, and their sum
assumes that the worst points of every layer coincide.

======= ============ =========== ========== ========== ============
Layer   Sheet        r (ohm/um)  s (um)     L (um)     Drop (mV)
        (ohm/sq)
======= ============ =========== ========== ========== ============
M2      0.83         46.2        0.54       5.4        0.59
M5      0.46         3.86        5.4        5.4        0.50
M6      0.38         1.32        5.4        10.8       0.68
M7      0.40         0.74        10.8       21.6       3.03
M8      0.34         0.21        21.6       21.6       1.72
total                                                  6.5 (0.93%)
======= ============ =========== ========== ========== ============

An M7 pitch of 21.6 um, as in run1, gives 11.6 mV (1.65%), most
of it on M7 and M6, which is why the M7 pitch is 10.8 um. The drop that sign-off
computes from the routed grid and the workload's activity replaces this
estimate.

5 Clock insertion delay
=======================

The specification's limit is 350 ps of core_clk insertion delay from the
southwest pin to every flop and SRAM at SS, including the 5% late derate. The
rates of the Specification, section 8.2, are kept: 0.43 ps/um for the buffered
trunk, and, for the subtree below a gate, the same wire rate plus 80 ps for its
buffer levels (its 130 ps for 115 um).
On the current core the link gates sit at the spine's east end, x = 194 um,
y = 91 um, so the trunk from the pin is 283 um long, and the farthest leaf is
137 um from the gates, in the northeast corner of the east column.

=========================================== ============= =============
Segment                                     Length (um)   Budget (ps)
=========================================== ============= =============
pin and root buffer                                       25
trunk and spine to the link gates           283           122
regional gate                                             45
subtree to the farthest leaf                137           139
total                                                     331
total with the 5% late derate                             348 of 350
=========================================== ============= =============

The larger outline leaves 2 ps of margin, against 30 ps on the 197 x 151 um
core. The shared
gate, at x = 109 um on the spine, reaches the northwest corner over 201 um of
subtree and totals 337 ps with the derate. ctl_clk is divided beside the root
and reaches axil_regs in the northwest within its 420 ps limit by the same
rates (about 245 ps with the derate).

5.1 Tree as built
-----------------

The tree is built by the project's own stage after placement, in three steps.
Each regional gate is moved to the mean position of the registers and SRAMs
that it clocks, is sized to ICGx4, and has its enable register and the
buffers between them placed beside it. A BUFx16f root buffer is placed 2 um
from the core_clk pin. The divider, its output inverter and the ctl_clk mux
are placed beside the root and sized up. OpenROAD's tree builder then builds
every tree below these cells, with clusters of at most 12 sinks and 20 um,
BUFx4, BUFx8 and BUFx12 buffers in SLVT, and clock wires estimated on M5.

Two nets are changed after the builder. The divider's clock pin is taken off
the built tree and driven by its own BUFx6f from the pin, because the builder
treats it as a leaf and delays it to the leaf latency. The ctl_clk_out port
buffer is moved from the mux output to the ctl_clk leaf net nearest the pin,
so that the forwarded clock leaves the block with the AXI registers' clock. At
the mux it left about 200 ps early, and every AXI input then missed hold by
about that much.

The shared region holds 11,053 sinks spread over the whole core, so its
subtree is eight buffer levels deep below the gate, against the three or four
that the budget of section 5 allows. This, and the 90 ps of the builder's
first stage from the pin to the core's centre, is why the insertion delay is
over its limit (section 5.2).

5.2 Clock report
----------------

``scripts/clock_report.sh`` reads a database after the tree, one OpenROAD
session a corner, and reports every core_clk sink by region, the ctl_clk sinks
through the divider and the link clocks from their own ports. Arrivals are
rise arrivals at the sink's clock pin with the 5% late and early derates. The
report uses the placement estimate unless a SPEF is given for the corner. The
limits below are checked at both corners, and the report fails on any clock
net whose driver has no parasitics.

============================== ====================================================== ==========
Target                         Measure                                                Limit
============================== ====================================================== ==========
core_clk insertion delay       latest late arrival at a flop or SRAM                  350 ps
core_clk skew                  latest minus earliest late arrival over all sinks      80 ps
ctl_clk insertion delay        latest late arrival at a ctl_clk flop                  420 ps
Gated core_clk flops           share of core_clk flops behind the four regional gates 85% min
============================== ====================================================== ==========

The measured figures of each run are given in its record in Runs.

6 Scan
======

Flops become SDFHx1 after floorplan, by an odb script, except the synchronizer
stages (``sync_2ff`` as ``u_sync_*`` and ``rst_sync`` as ``u_rst_*``) and the clock divider.
After global placement the chains are stitched by location. Each clock's flops
are cut into vertical slabs of equal count, one per chain, west to east. A
chain runs north up the west half of its slab and back south down the east
half, so both ends lie by its port pair on the south edge. The chains, their
clocks and their lengths in run3 are given below. The SDCs time each chain's
ports on the chain's clock.

============= ========== ===================
Chains        Clock      Flops per chain
============= ========== ===================
0             ctl_clk    611
1 to 16       core_clk   919 (906 in chain 16)
17            lnk6_clk   940
18            lnk5_clk   940
19            lnk2_clk   940
============= ========== ===================

Every chain is within the limit of 1,000 flops. The link chains are the
fullest, so a link side that grows by more than about 60 flops needs a second
chain, taken from core_clk, whose chains then grow to about 980.

6.1 Shift simulation
--------------------

``scripts/scan_shift.sh`` writes the netlist of a placed or routed database and
traces each chain from its scan_in port to its scan_out port. It then
simulates the netlist in Icarus with the kit's cell models, in shift mode
(test_mode and scan_en set, link clock inputs low so that the test muxes pass
core_clk), and drives a distinct pseudo-random stream into every chain. The
checks are listed below.

===================== ===================================================================
Check                 Rule
===================== ===================================================================
Shifted data          every bit out of each chain equals the bit shifted in one chain length earlier, inverted once per inverting scan flop
Length                each chain's length, from the marker's exit, is at most 1,000 flops and equals the traced length
Database              all 20 chains trace to their ports, with no inversion outside the flops
Coverage              the flops in the chains equal the scan flops in the database
===================== ===================================================================

The simulation covers shift only, without timing. Each flop output in the
cell models is given 10 ps of delay, so that a flop on a later clock branch
cannot take its neighbour's new value on the same edge, and the specify
blocks are removed. The script fails on a missing tool, database or model,
on a compile or run error and on a time-out.

6.2 Shift-mode exceptions
-------------------------

Every domain runs from core_clk in shift, so the hold false paths of the shift
constraints lie inside one clock. Each rests on the shift simulation above,
which passes on run7's final database with all 18,491 scan flops shifting.

=============================================== ===========================================================
Exception                                       Reason
=============================================== ===========================================================
hold to the first synchronizer stages           their capture is not observed in shift, and no chain ends on a first stage
hold to the link side's core reset synchronizer its clear is not observed in shift, and its flops are in no chain
hold from the crossing FIFO words and cut store they reach only D inputs and synchronizers, neither observed in shift
hold from registers to scan flops' D inputs     scan_en at 1 selects SI, so D is never captured in shift
=============================================== ===========================================================

The resets are held deasserted by the tester while the chains shift, so
paths from the five reset ports are not timed in shift.

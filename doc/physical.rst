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

The outline was fixed at RTL freeze and does not follow later netlists. The
floorplan applies the frozen core of 240.084 x 184.410 um and reports beside it
what the rule gives for the current netlist (240.516 x 184.410 um for the RTL
of commit 93b79dc).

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
Reconciliation      109.2 to 150.4   53.0%  ba_recon
Scoreboard column   152.8 to 195.3   73.1%  three scoreboards, stacked
East column         197.7 to 238.9   46.8%  link zones of lnk6, lnk5 and lnk2 from
                                            north to south: link_cdc, trunc_unit
                                            and ba_assembler of each link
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

2.1 Link zones
--------------

Each link's logic is placed in its own zone in the east column, beside its
port band, so that its gated subtree spans one band instead of the core.
Synthesis is flat and keeps unit names on registers only, so the zone's
cells are found by connectivity. A register belongs to a link when it is in
that link's link_cdc, trunc_unit or ba_assembler, or when the link's gate or
link clock clocks it. Any other cell belongs to the link when every register
data input and output port that it feeds belongs to the link, traced back
through the logic from those inputs and ports. Cells that feed more than one
link, or the shared logic, stay free.

Each zone is an inclusive region from 6 um east of the scoreboards (their
halo and a channel for the link gates) to the core's east edge, and one
third of the core height. The figures below are from run9's global
placement.

====== ================ ================ ======== ============ ======
Zone   x (um)           y (um)           Cells    Area (um2)   Use
====== ================ ================ ======== ============ ======
lnk6   193.9 to 241.2   124.0 to 185.5   10,980   1,611.6      55.4%
lnk5   193.9 to 241.2   62.5 to 124.0    11,334   1,629.0      56.0%
lnk2   193.9 to 241.2   1.1 to 62.5      11,433   1,632.0      56.1%
====== ================ ================ ======== ============ ======

The regions hold only during global placement and are removed before
legalization, repair and the clock tree, which place their cells freely
around the zones. Global placement keeps each region's members inside it,
and keeps the other cells out of it with a soft penalty.

2.2 Routing across the scoreboard column
----------------------------------------

The scoreboard SRAMs obstruct M1 to M4 over their whole area, so a net
between the link zones and reconciliation crosses the column on M6, the
only horizontal routing layer left above them, or goes round the stack. In
run10, 1,044 signal nets have pins on both sides. Global routing therefore
keeps the platform's 0.25 adjustment on every layer except M6, which is used
at full capacity. With 0.25 on M6, nets on the worst paths were routed round
the stack at up to five times their length. The slacks before repair on
run9's tree were as follows (SS, global-route parasitics):

=========================== ============ =============
Adjustment                  Setup WNS    Setup TNS
=========================== ============ =============
0.25 on M2 to M7            -278.5 ps    -61,191 ps
0.10 on M2 to M7            -175.6 ps    -47,907 ps
0.25, M6 at 0.0             -70.5 ps     -1,841 ps
=========================== ============ =============

With M6 at full capacity, run10's global route used 21.7% of M6 and had no
overflow.

The repair after global routing fixes slew and capacitance to the Liberty
limits, with no margin, as the repairs after placement and after the tree
do; it keeps 25 ps of setup and 5 ps of hold. With a 20% margin run27's
global route read 24,838 um2 of cells and macros; without it run30's read
24,746 um2 (runs/run29.rst, section 2).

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

The M2-M5 via stacks of the last M5 pair west of the lnk5 scoreboard's halo
(x = 147.18 to 147.49 um) land on M3 and M4 in every row, where the
scoreboard's pin wires cross. The route stage of runs 19 to 22 left its last
violations on that pair, 1.2 um below to 13.3 um above the scoreboard's lower
edge, and each reroute moved them along it. A hard placement blockage from
0.5 um west of the pair to 0.62 um east of it, from 5 um below the
scoreboard's lower edge to 20 um above it (``floorplan.tcl``), keeps cell pins
away from those landings.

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

5 Clock tree
============

The specification's limits on core_clk are 350 ps of insertion delay from the
southwest pin to every flop and SRAM, and 80 ps of skew over every sink, both
at SS and at FF with the 5% late derate. ctl_clk must reach its flops within
420 ps. The tree is built by the project's own stage after placement, and
OpenROAD's tree builder makes only the subtrees below the regional gates.

5.1 Structure
-------------

The tree has the parts below, in the order in which the clock passes them.

=================== ==========================================================
Part                Construction
=================== ==========================================================
Root                SLVT BUFx16f 2 um from the core_clk pin
Trunk               SLVT BUFx16f stages at most 115 um apart, north from the
                    root to the spine at the core's mid-height (y = 93.3 um),
                    then east along it: (4.3, 93.3), the shared tap and the
                    trunk's end. Its nets have double spacing at the
                    default width on M4 to M7.
Shared gate         ICGx4 at the shared tap, x = the middle of the shared
                    registers' x extent (78.0 um in run9)
Trunk's end         the end stage 2.3 um east of the scoreboards' halo, in the
                    channel west of the link zones, feeding the lnk5 gate, with
                    a parallel stage each for the lnk6 and lnk2 gates
Link gates          ICGx4 at the centre of its zone's registers, where the
                    tree builder would root the subtree anyway
Gate enables        each enable register and its buffers and inverter placed
                    2 um east of its gate
Ungated registers   a BUFx12f root fed from the trunk's end for those in the
                    link zones (crossing synchronizers), and one fed from the
                    shared tap for the rest (TSF counters, gate control). The
                    builder roots each at the centre of its registers.
Subtrees            built by the tree builder below each gate, each ungated
                    root and each clock mux, with leaf clusters of up to 20
                    sinks within 40 um, each driven by an SLVT BUFx8, and
                    SLVT BUFx16f on the levels above
SRAM clocks         each SRAM's clock pin is taken off the shared net before
                    the builder and given its own BUFx12f beside the pin, fed
                    from the net above the nearest register leaf
Balance             the latest sink sets the insertion delay. The ungated
                    branches get BUFx2 delay buffers ahead of their roots up
                    to that sink, and a gated region whose earliest sink is
                    more than 70 ps before it gets them while its own latest
                    sink stays within 4 ps of it
ctl_clk             divider with its own BUFx6f from the pin, beside the root,
                    and a subtree below the ctl_clk mux
Test legs           the link clock muxes' core_clk inputs have their own
                    BUFx4f at the trunk's end
=================== ==========================================================

The builder puts SRAMs on a tree of their own, one level above the registers'
leaves, which cost the shared region a level. It also balances only within
each listed net, which is why the regions are balanced by the stage itself.
The divider is a clock source, not a leaf, so it is kept off the tree: on it,
ctl_clk would start at the leaf latency. The ctl_clk_out port buffer is moved
to the ctl_clk leaf net nearest its pin, so that the forwarded clock leaves the
block with the AXI registers' clock.

Up to run15 the trunk's rule also doubled the width on M6 and M7 (64 nm). That
width is not in the technology LEF's width table for those layers (32, 160, 288
nm and wider), and its spacing table asks 72 nm beside a wire wider than 32 nm,
more than the rule's 64 nm. run14's ECO route left a jog of the lnk2 branch net
on M6 with its two halves 64 nm apart, which sign-off's routing check reported.
From run16 the rule keeps the default width, where 64 nm of spacing is legal.

5.2 Budget
----------

Each segment's delay at SS is taken from the library's tables for SLVT cells at
20 ps input slew and the segment's load, with the wire's Elmore delay at the
platform's M5 figures (19.3 ohm and 0.172 fF per um). The 5% late derate is
applied to the total. The measured columns are the latest arrival at the end of
each segment on the path to the latest sink, at SS without the derate.

=================================== ============ ========= ========= ==========
Segment                             Length (um)  Stages    Budget    run9 tree
                                                           (ps)      (ps)
=================================== ============ ========= ========= ==========
Shared region
pin and root buffer                 89           1         52        62
trunk to the shared gate            74           2         59        132
shared gate                                      1         24        154
subtree to the latest sink                       6         172       350
total                                                      307       350
total with the 5% late derate                              322       368
Link regions (lnk6)
pin and root buffer                 89           1         52        62
trunk and branch to the link gate   247          3         107       207
link gate                                        1         24        232
subtree to the latest sink                       4         114       337
total                                                      297       337
total with the 5% late derate                              312       354
=================================== ============ ========= ========= ==========

The budget assumes 20 ps at every stage's input. With the clock wires
estimated on M5, the long trunk segments give 40 to 100 ps there, which is
most of the 20 to 50 ps by which the trunk exceeds its budget. The shared
subtree's six stages are five levels of the builder's binary tree and the
leaf. Its largest stage is the leaf, about 50 ps for 20 registers and up to
30 um of wire. The figures at the end of each segment are arrivals at SS with
placement parasitics, without the derate, on the path to each region's latest
sink, from the tree stage of run9. run10's tree, whose ungated branches stop
4 ps short of the latest sink, ended at 345.7 ps at its tree stage, and
345.1 ps after global route with placement parasitics. Extracted figures are
in the run records.

5.3 Clock report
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

The measured figures of each run are given in its record in Runs. Each corner's
figures are also written as a table (``clock_slow.tsv``, ``clock_fast.tsv``) in the
report folder. From the final database, ``make clock-report CLOCK_RUN=<run>``
turns the two tables into ``doc/clock_report.rst``, which is generated and never
edited by hand. It is written even when a limit is missed, and the target then
fails. A missing figure or a line that cannot be read fails it without writing
the document.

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
which passes on run16's final database (the release 1.2 database) with all
18,506 scan flops shifting.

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

7 Closure on the routed database
================================

The route stage stops after 20 iterations, and the ECO stage works on the
routed and filled database in two steps. (Up to release 1.2 a route-fix
stage first routed the nets round each violation left again; since release
1.3 the ECO's reroute does that work, one full-die routing pass less.)

- Threshold-voltage swaps, which keep every wire: the cells of each setup
  path under +18 ps at SS are made one voltage faster, each driver of a pin over the slew
  limit is made faster where its hold slack allows, and the cell nearest the
  endpoint of each hold path under +6 ps at FF (+9 ps on a path from an
  input port) is made slower where its setup slack allows. A port's hold
  budget counts from the register at the mean clock arrival, which a session
  with both corners loaded picks differently from the sign-off at one corner,
  so port paths keep 3 ps more.
- Physical edits, judged on the extracted database after the swaps: the
  driver of each logic pin within 10 ps of the 320 ps slew limit at SS takes
  the weakest stronger master that brings its loads to 260 ps; a driver
  with no such master takes the master that leaves the least slew and, where
  some of its loads are under the goal, hands the others to a BUFx4f at their
  centroid, or else, where its worst load stays within 10 ps of the limit,
  gets a BUFx4f beside it that takes over the net; on each
  setup path that the swaps leave short of 0 ps, each driver with an output
  slew over 100 ps takes the next stronger master where that gains the
  endpoint more than 1 ps; a path still short after that gives its capturing
  register the faster threshold voltage and its data drivers the next
  stronger master, in up to four rounds, each change kept where the endpoint
  gains over 1 ps and worst hold falls neither below +6 ps nor below its
  value before the change (clock buffers are left alone); a register clock pin over 58 ps at SS moves to the nearest leaf
  below its branch net where that leaf's buffer lies within 20 um, and
  otherwise gets a buffer at the midpoint of its wire that drives it alone;
  each hold path still under 0 ps after the swaps (a port path under +3 ps)
  gets an HB delay cell in front of its endpoint, the smallest that reaches
  the swaps' target where the endpoint keeps 40 ps of setup; a register on a
  port path whose clock arrives over 5% of the period less 20 ps ahead of
  the mean of its clock's port registers (scan ports aside) gets a BUFx2
  delay buffer in front of its clock pin;
  the cells beside each signal violation that the route left are
  spread by two sites a side; and each violation with a supply net (they lie
  on the M5 strap's via stacks beside the lnk5 scoreboard) gets fixed decap
  cells over its width and 0.25 um each side in every row within 3.5 um, and
  the cells under them are legalized away. Only the edited cells move in
  legalization. The nets of every moved or edited cell and of each
  violation's neighbours lose their wires and are routed again, with the
  route stage's guides and a box round each such net's pins on M1 to M4.
  The clock tree's root and branch nets that keep their wires are held to
  the default rule while the router runs, and get the tree's non-default
  rule back before the database is written: read back from the database,
  their wires beside the buffers' pins, where the route stage had tapered
  them to the default spacing, count as violations of the rule, and the
  router would route those nets again. When the router stops because a pin has no access point (DRT-1231), the
  nets of that pin's cell lose their wires too and the route runs again.
  Whatever violation that reroute leaves is ripped up with its neighbours'
  nets once more (``eco_fix.tcl``). Fill is placed again.

The three scripts run in two rounds (``flow/flow.mk``), and a third round
follows with an analysis script of its own (``eco_skew.tcl``). The first
round reads the routed database and writes ``6_eco1.odb``; the second reads
that database, extracts it, makes its own swaps and edits, and writes
``6_eco2.odb``. The first round's reroute gives nets other wires after its
analysis has judged them: on run30's and run31's databases the apply's
reroute stopped at 659 violations, the fix stage routed 16,473 nets again,
and the extraction read -27.34 ps of setup and 23 pins over the slew limit
at SS, where the analysis had judged the block before the reroute. The
second round judges the wires that the first one left. Its swaps keep every
wire, and only the nets of the cells that its physical edits change, with
their neighbours', are routed again, from the guides and the violation
report that the first round's fix stage left.

The third round takes what the second round's reroute leaves, with edits
that need new wires and no swaps, and writes ``6_eco3.odb``:

- each net with a load within 10 ps of the 320 ps slew limit at SS or FF has its
  loads over 260 ps split off onto a BUFx4f at their centroid (halfway from
  the driver to it when every load is over 260 ps, since then the driver's
  own side of the net is slow), the driver keeping its master (run31's second round resized ``fanout5662`` for
  setup, and the reroute left 17 of its 24 loads at up to 365 ps with 19 ps
  at the driver);
- on each setup path under +8 ps, each load pin with over 30 ps of wire
  behind its driver and over 120 ps of slew, on a net with other loads, is
  split off onto a BUFx6f repeater at the midpoint between its driver and
  its cell; these edits are made by rule, since the session has no
  parasitics for the new nets;
- each register that ends such a path (port registers aside) gets a delay
  cell in front of its clock pin (useful skew): the first of BUFx2 at SLVT,
  RVT and LVT and HB1 and HB2 that brings the endpoint to +8 ps, or the last
  that keeps 20 ps of setup on the paths that the register launches, the
  hold target (+6 ps at FF) on its data pins and the block's worst hold,
  58 ps of slew at its clock pin, and its clock arrival at SS 5 ps under
  its clock's insertion delay target (350 ps for core_clk, 420 ps for
  ctl_clk), which holds the skew target too. Where the register's scan
  input alone stops a delay cell on hold (its chain neighbour's output is
  0.2 ps of wire away), that input gets an HB delay cell of its own, the
  smallest that brings it to the hold target with 40 ps of setup left; the
  scan path is timed only in the shift mode. The scan input's cell is sized
  for the largest clock delay cell tried, which may be one that the arrival
  bound then refuses.

Every round judges slew on its input and then routes nets again, and a
reroute can leave loads of a net that it touched over the limit (run31: the
third round moved three far loads of ``net1529`` onto repeaters, and its
reroute left three of the others at 325 to 330 ps). Slew passes therefore
follow the third round (``flow/scripts/slew_passes.sh`` with
``eco_slew.tcl``). Each pass extracts its input and counts the pins over
320 ps at SS and FF, and splits the nets that have a load within 10 ps of the
limit by the third round's rule (``slew_split.tcl``); the apply and fix
scripts route the splits, and the next pass judges that routing in turn. The
first input that needs no split, or the fourth pass's input, becomes the
final database, which is extracted once more for the reports and the clock
report; a pin over the limit there stops the flow with an error instead.

The third round's repeaters and clock delay cells are judged by estimate
before they are routed, so the first pass also compares its extraction of
the third round's output with the third round's own report of its input
(the second round's output, on the same extraction rules and constraints).
When the output's setup slack is lower, or its hold slack is below zero and
lower, the round is dropped and the passes start again from the second
round's database, its violation report and its guides. On run33 the round
put repeaters on two wires of the one path under +8 ps (+7.07 ps) and
estimated +16.47 ps; routed, that path read -32.92 ps (the wire from
``fanout5416`` to its repeater took 89.0 ps where the direct wire had taken
56.8 ps), and the passes took the second round's database as final.

On run10's routed database (run11, trial 2) the physical step resized eleven
cells, moved one clock pin, spread 20 cells and routed 252 nets again with
no violation left; setup was +12.72 ps and hold +3.49 ps, extracted, with no
pin over the slew limit at either corner. On run16's routed database, the
release 1.2 layout, the swaps made 66 cells faster for setup and 14 drivers
faster for slew, and the physical step resized ten cells and moved one clock
pin, and routed 45 nets again with no violation left; setup went from
-27.47 ps to +0.93 ps and hold was +2.56 ps, extracted, and the sign-off read
+0.9 ps and +3.2 ps. On run21's routed database, the release 1.3 layout, the
swaps made 159 cells faster (106 to LVT, 53 to SLVT), the physical step split
one driver's loads, resized 23 drivers, moved one clock pin and put 34 decaps
over the strap beside three supply violations, moving 52 cells from under
them; 382 nets were routed again with no violation left. Setup went from
-26.96 ps to +28.78 ps and hold was +6.73 ps, extracted, and the sign-off read
+28.8 ps and +4.5 ps (runs/run21.rst, section 4, for the difference in
hold).

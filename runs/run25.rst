==========================================================
Run 25: placement trial without the synthesis buffers
==========================================================

Run 25 is a trial through the global route, not a layout. Run24's final database reads
58.8% in the project's floorplan check against 54% +/- 2. An area count by
master on that database (run24's final database, a probe that is not
committed) gave:

======================== ======= ==========
Cells                    Count   Area (um2)
======================== ======= ==========
Logic                    86,182  8,806.7
Registers and gates      19,435  7,073.5
Buffers from synthesis   19,215  1,402.8
Inverters                11,603    514.8
Repair buffers            4,127    546.8
Hold buffers              2,819    287.7
Clock and long-wire bufs  1,373    412.7
Taps                      6,036    176.0
SRAMs                         8  6,805.1
======================== ======= ==========

The 19,215 buffers named by synthesis are the synthesized netlist's 19,213
BUFx2 (1,397 um2 there): ABC's fanout buffers and the pass-through buffers
of insbuf, which the stock flow removes before placement and this flow kept.

The trial takes the floorplan stage with those buffers removed (now
``flow/scripts/floorplan.tcl``), in a clone of 7ea3627 with its own build
folder, from synthesis through the detailed placement (``make place``).
Its synthesized netlist equals run23's but for the clone's path in the
source attributes (``diff`` after replacing the two paths: no line differs). A first try
removed the buffers before the tie cells were split: the synthesis's single
TIELO then drove ``axil_bresp[0]`` and every other constant 0 through one
net, and the placement's repair started at -1,904.7 ps on that port; it was
stopped. The trial splits the tie cells first:

::

    [INFO RSZ-0042] Inserted 97 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 24 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0026] Removed 19213 buffers.
    FLOORPLAN sizing rule gives a core of 239.382 x 183.600 um, the frozen core is 240.084 x 184.410 um

Without the buffers, the rule that sized the outline at RTL freeze fits the
netlist inside the frozen core again.

========================== ============ ============
Figure                     run23        run25
========================== ============ ============
Repair buffers, placement  2,711        7,953
Setup after first repair   -59.97 ps    -189.80 ps
Setup, placed              -0.82 ps     -9.14 ps
Hold, placed               -0.24 ps     -3.78 ps
Placed area (flow)         25,217 um2   24,317 um2
Utilization, stitch        not read     52.8%
Utilization, placed        57.0%        54.9%
Placement stage            1,185 s      1,299 s
========================== ============ ============

Both runs' worst setup endpoint after placement is
``u_clk_rst.enable[0]``. On the stitched database the early sign-off that
CI runs printed 4 checks passed (``signoff run --early``) and the floorplan
check passed. run23 and run24 grew by 1.8 points from placement to the
final database (57.0% to 58.8%); the same growth would leave this netlist
at about 56.7%, just above the band.

The trial then ran the clock tree, its repair and the global route
(``make groute`` in the same folder):

============================== ============ ============
Figure                         run23        run25
============================== ============ ============
Hold buffers after the tree    1,708        324
Setup after the tree           +21.60 ps    +20.01 ps
Hold after the tree            +6.58 ps     +9.63 ps
Utilization after the tree     not read     56.4%
Hold buffers at global route   212          318
Setup at global route          +22.88 ps    +24.63 ps
Hold at global route           +7.96 ps     +10.01 ps
Overflow                       0            0
Wire length, global route      1,408,110 um 1,191,329 um
M2 usage                       53.37%       47.51%
Utilization at global route    58.8%        56.8%
Tree, repair, global route     3,382 s      1,342 s
============================== ============ ============

The utilization is the project's floorplan check on each stage's database.
run23's database read 58.8% at global route and 58.8% on the final
database, so the ECO adds almost nothing; run25's netlist would then end
near 56.8%, 0.8 points over the band's top. The placement's repair
inserted 7,953 buffers where run23's inserted 2,711, for the fanout limit
that ABC's buffers used to meet (819 fanout violations against 2). No
detailed route has been run with the change.

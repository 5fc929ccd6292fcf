====
Runs
====

Every run of the flow that decided something is listed below, failed ones too,
with a short record of its own. Slack is func mode at the SS corner in ps, with
5% derates and the specification's uncertainty. Before the clock tree the clocks
are ideal and the parasitics are estimated from placement. From the tree on the
clocks are propagated, and after global route the parasitics are estimated from
the global routes.

===== ============== ======== ======== ========= ======== === ======= ========== ======================================
Run   Stage reached  WNS (ps) TNS (ns) Hold (ps) Overflow DRC Cells   Area (um2) Source
===== ============== ======== ======== ========= ======== === ======= ========== ======================================
run1  placement      -334.8   -307.1   -6.7      n/a      n/a 124,903 23,448     working tree after 3568583
run2  placement      -17.4    -0.017   -0.3      n/a      n/a 126,805 23,540     working tree after 716b5d2
run3  placement      +1.5     0        -1.0      0        n/a 126,807 23,538     working tree after 716b5d2
run4  placement      +1.35    0        -3.85     n/a      n/a 125,273 23,405     7f89221 and b5d7d88
run5  global route   -38.81   -0.321   -33.98    0        n/a 125,273 24,132     f4c5ee5 RTL, 3abf851 flow
run6  global route   -33.76   -0.114   -28.61    0        n/a 125,938 24,562     e984084 RTL, 693ba96 flow
run7  full sign-off  +7.5     0        +0.3      0        0   125,445 24,526     c1368b3 RTL, 0e0725f flow
run8  full sign-off  +11.4    0        +0.02     0        0   125,445 24,653     c1368b3 RTL, a581a2e flow, 264e6dd ECO
run9  detailed route -3.48    -0.003   n/a       0        n/a 134,100 24,740     93b79dc RTL, 3c236f7 flow
run10 detailed route +25.89   0        +9.55     0        1   133,908 24,700     632bc3e RTL, 0b5e2f8 flow
run11 ECO            +12.72   0        +3.49     0        0   n/a     24,701     run10 routed database, 36dc79c ECO
run12 full sign-off  +12.7    0        +3.5      0        0   133,908 24,701     36dc79c, clean checkout
run14 ECO            +18.9    0        +0.8      0        1   n/a     n/a        1350209 from an empty folder, 79cf515 ECO
run16 full sign-off  +0.9     0        +3.2      0        0   133,836 24,692     run14 to placement, 54859d4 tree, 1c1df4c
run17 detailed route -26.97   n/a      n/a       0        3   n/a     n/a        f45e2ae from an empty folder, 4e1dc23
run18 global route   +45.24   0        +10.01    0        n/a n/a     n/a        d716132 from an empty folder, 4e1dc23
run19 ECO (stopped)  -26.94   -0.227   +6.75     0        1   n/a     24,953     b984684 from an empty folder
run19 ECO, timing    +28.3    0        +5.5      0        1   n/a     n/a        run19 to route fix, 26effb4 ECO
run20 ECO (lost)     n/a      n/a      n/a       0        17  n/a     n/a        run19 to route fix, 235a9d8 ECO
run21 full sign-off  +28.8    0        +4.5      0        0   136,401 24,954     235a9d8 from an empty folder, 4b8d7cd ECO
run22 ECO swaps      +17.80   0        +0.60     0        3   n/a     25,540     1c1f206 from an empty folder, 6542c2f ECO
run23 ECO swaps      -11.42   -0.023   -4.44     0        0   n/a     26,025     6dd35f9 from an empty folder, 7545cba ECO
run24 full sign-off  +18.69   0        +5.93     0        0   144,754 19,045     run23 to the route, e0bfe9e ECO
run25 global route   +24.63   0        +10.01    0        n/a n/a     25,155     7ea3627 and the floorplan change, trial
run26 ECO apply      -24.15   -0.046   +6.58     0        68  n/a     24,928     e16eadf from an empty folder, stopped
run26 ECO, trial     +0.81    0        +6.58     0        0   n/a     24,929     run26 to the route, b52a514 ECO, trial
run27 full sign-off  +2.2     0        -7.6      0        0   129,515 17,858     b52a514 from an empty folder
run28 full sign-off  +2.9     0        +5.7      0        0   129,517 17,858     run27 to the route, 9b473b1 ECO
run29 ECO, final     -14.32   -0.075   +5.67     0        0   n/a     24,839     run27 to the route, 8813d44 ECO
run30 ECO, final     -27.34   -0.160   +4.55     0        0   129,032 24,748     run27 to the tree, 55480e4
run31 ECO, round 2   -22.60   -0.076   +4.69     0        0   n/a     24,749     15b335c from an empty folder
run31 full sign-off  +5.2     0        +4.4      0        0   129,054 17,769     run31 round 2, eb4ec51 round 3
run32 global route   +23.20   0        +5.11     0        n/a n/a     25,794     4211331 from an empty folder
run33 ECO, round 3   -32.92   -2.050   +3.97     0        0   n/a     25,796     e79fe69 from an empty folder, dropped
run33 full sign-off  +7.07    0        +5.88     0        0   137,945 18,815     run33 round 2, c95f62e slew passes
===== ============== ======== ======== ========= ======== === ======= ========== ======================================

run9's figures at global route are taken with placement parasitics, because
its global-route estimate lacks routes to many pins (run9 record, section 4).
run10's figures are those of its global route; its detailed route had one
violation left from the 43rd to the 53rd iteration, and was started again
(run10 record, section 4). run11's figures are the flow's extraction of the
final database after the physical ECO (trial 2 of the run11 record), on
run10's routed database; its cell count is run10's with eleven cells resized
and none added. run19's figures are the flow's extraction of the routed
database before the ECO's edits (its ECO analysis gave +29.19 ps and +6.75 ps
after the swaps); the DRC column counts the violation that the ECO's reroute
left, and the area is the placed cell area that the ECO analysis reported.
The second run19 row is sign-off's timing (slack, corners, parasitics and
electrical only) on the final database of the ECO stages run again at
26effb4; electrical failed on four slew pins. run20's DRC column counts the
violations that its ECO reroute left; its rip-up was stopped or cut off and
its build folder was lost with the machine, so it has no timing figures.
run21's figures are sign-off's (``signoff run --record``); its cell count is
the floorplan check's, without fill and decaps, and its area the flow's
placed cell area.
run22's figures are the flow's extraction of the routed database after the
ECO's threshold-voltage swaps; the DRC column counts the violations that the
route stage left, and the area is the flow's placed cell area at global
route. Its ECO reroute did not converge, so it has no final database and no
sign-off figures.
run23's figures are the flow's extraction of the routed database after the
ECO's threshold-voltage swaps, before its driver resizes (+30.8 ps on the
worst endpoint by the ECO analysis's own estimate); the DRC column counts the
violations that the route stage left, and the area is the flow's placed cell
area at global route. Its final database after the second ECO read +18.6 ps
of setup and +5.9 ps of hold at sign-off (runs/run23.rst, section 6).
run24's figures are sign-off's on its final database (``signoff run`` at
a75c406, SIGNOFF PASS); its cell count and area are sign-off's placed-cell
count and cell area, which are not counted as the flow's figures of the rows
above are. run25's figures are the flow's at global route, with its placed
cell area there. run26's figures are the flow's extraction of the routed
database after the ECO's threshold-voltage swaps, with the area at global
route; the DRC column counts the violations that the ECO's reroute left. It
was stopped in the fix stage and has no final database (runs/run26.rst).
The run26 trial row is the flow's extraction of the final database that the
ECO of b52a514 made from run26's routed database outside make, with the
flow's design area (runs/run27.rst, section 1). run27's and run28's figures
are sign-off's (``signoff run --record``), hold at FF; their cell counts and
areas are sign-off's placed cells and cell area.
run29's and run30's figures are the flow's extraction of the final database
(``6_eco_final.rpt``, both corners loaded; hold is the worse corner's), with
the flow's design area, which counts the macros; run30's cell count is the
floorplan check's. Neither ran a full sign-off (runs/run29.rst).
run31's first row is the flow's extraction of its second ECO round's
database (both corners loaded), with the flow's design area; its second row
is sign-off's (``signoff run --record``), hold at FF, with sign-off's placed
cells and cell area.

Records:

- ``run1.rst``: first synthesis and placement of the full design
- ``run2.rst``: counters, reset copies and the cut limit
- ``run3.rst``: placement with global-route estimate and early sign-off
- ``run4.rst``: committed RTL through detailed placement
- ``run5.rst``: clock tree and global route of run4
- ``run6.rst``: frozen RTL through routing and sign-off
- ``run7.rst``: RTL after the L3 change through routing, ECO, GDS and the full sign-off
- ``run8.rst``: run7's fixes for slew and margins, through routing, the ECO with slew swaps, GDS and the full sign-off, and the clock tree trials
- ``run9.rst``: the L4 arbiter, link zones, the planned trunk and the region balance, through global route into detailed route, and the tree trials of the new stage
- ``run10.rst``: ``make signoff`` from a clean checkout with the route and naming fixes of run9, M6 opened over the scoreboard column and the narrowed crossing exceptions
- ``run11.rst``: the physical ECO on run10's routed database: driver resizes for the last slew misses, a clock pin off a branch net, and the reroute of the route-fix stage's last violations, in two trials
- ``run12.rst``: release 1.0, ``make signoff`` on the clean checkout brought to 36dc79c, and the record and release runs
- ``run13.rst``: the views stage rewritten and its timing models checked at a top, on run12's database
- ``run14.rst``: the whole flow from an empty build folder at 1350209, which diverged from run12 at the repair after the clock tree
- ``run15.rst``: release 1.1, ``make signoff`` and the release run on run12's build at e9ea1bf
- ``run16.rst``: the clock trunk rule corrected and run14's build rerun from the tree through sign-off, with the route-fix and views fixes
- ``run17.rst``: repair margins, the repeatable tree repair, the loss between global and detailed route, stage times and memory, and run18, the second build from an empty folder compared stage by stage
- ``run19.rst``: ``make signoff`` from an empty folder at b984684, equal to run17 at every stage through the route fix, stopped at the end of the ECO apply stage with one route violation left and the final database deleted after a crash in the final timing
- ``run20.rst``: the ECO stages of 235a9d8 on run19's build: the slew split and the keep-out decaps over the VDD strap, whose reroute left 17 violations among the moved cells, and a rip-up that did not converge; lost with the machine
- ``run21.rst``: release 1.3 from an empty folder on a new machine, equal to run17 and run19 through the detailed route; the ECO with keep-out decaps and boxed guides after an incremental-global-route attempt that detoured nets; the record and release runs
- ``run22.rst``: the RTL repairs of 074a420 from an empty folder at 1c1f206, with release 1.2's repair margins; a first attempt stopped for the bench's run count, the ECO analysis aborted once on the new port hold query, the power-up fault of T_b that the gate-level runs found, and the utilization band missed by the larger RTL
- ``run23.rst``: the schedule engine's repairs from an empty folder at 6dd35f9: a first attempt with four remainder units stopped at the scan stitch, the strap keep-out that left the detailed route with no violation, and the ECO run again with driver resizes for setup
- ``run24.rst``: run23's routed database with the ECO run again at e0bfe9e, which buffers a register clock pin on a far leaf net; the record run, and the sign-off with the renewed views (SIGNOFF PASS; the floorplan check fails)
- ``run25.rst``: trial of the floorplan stage without the synthesis buffers through the global route: 54.9% after placement and 56.8% at global route against run23's 57.0% and 58.8%, setup +24.63 ps and hold +10.01 ps at global route
- ``run26.rst``: the whole flow from an empty folder with BUFx8 at the clock tree's leaf clusters: 56.3% at global route, a clean detailed route in 50.8 minutes, setup 24 ps short after the ECO's swaps and 68 violations on the tree's nets after its reroute; stopped in the fix stage, and the ECO's new pass for wire-limited setup paths tried on its routed database
- ``run27.rst``: the whole flow from an empty folder at b52a514, with hold repaired to 5 ps and the tree's nets held to the default rule in the ECO's reroute, which left no violation; its sign-off failed on one hold endpoint, one slew pin and one register's clock arrival. run28, the ECO again on its build with a hold delay cell and a slew buffer. The ECO trial on run26's routed database, and trials of the global route's repair margins and of the taps
- ``run29.rst``: run29, the ECO of 8813d44 on run27's routed database with the clock delay buffer on ``u_clk_rst.enable[0]`` (sign-off clocks 34 of 34, core_clk skew 65.9 ps) and 14.32 ps of setup lost on the reroute's wires; run30, the global route's repair to the Liberty limits (55.9%, floorplan check passing) with the ECO's reroute left at 659 violations and the fix stage's reroute of 16,473 nets, -27.34 ps and 23 slew pins. Neither went to a full sign-off
- ``run31.rst``: the whole flow from an empty folder at 15b335c through the ECO's second round (-22.60 ps, 17 slew pins on one net after its reroute), and the third round of eb4ec51 on that build: a slew split, repeaters on four long wires and capture clock delays held under the insertion delay target, in four versions; setup +5.22 ps on the final extraction, and sign-off with 3 slew pins over the limit on one net that the third round routed again
- ``run32.rst``: the remainder units of 4211331 (three units of one radix-8 digit a cycle) from an empty folder with the slew passes of b597665: the unit versions compared before the run, 15,898 core_clk scan flops, +23.20 ps at global route at 58% utilization and the tree's latest sink at 379.8 ps, a clean detailed route; stopped in the ECO's second round when its session ended, with no final database
- ``run33.rst``: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of e79fe69 on a new machine: the RTL of 4211331 with the ECO's three rounds and the slew passes of b597665 and c0fa15c; the third round's reroute left setup at -32.92 ps, and the slew passes of c95f62e, run on the same build, dropped it and took the second round's database (+7.07 ps, +3.97 ps, no slew pin over the limit) as final

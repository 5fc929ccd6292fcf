=====================================================
Run 20: release 1.3, the ECO stages again on run19's build
=====================================================

Run 20 is run19's build folder (``make signoff`` from an empty folder at
b984684, runs/run19.rst) carried on from its route-fix database with the
ECO stages of 235a9d8 and the rip-up stage ``eco_fix.tcl`` that follows
them. No input of a stage up to the route fix changed between b984684 and
the release commit (``git diff b984684`` touches only the ECO scripts, the
flow's ECO targets and the probe scripts), so those stages are the ones that
an empty folder at the release commit would build; run17 and run19, two
builds from empty folders, were equal at every one of them (runs/run19.rst,
section 2). The ECO stages themselves were run once here, not twice.

It was run from a checkout of main with ``build/`` linked to run19's
folder; nothing else ran on the machine beside the routing sessions.

1 What the ECO does differently
===============================

run19's final database failed sign-off on two things, both made or left by
the ECO (runs/run19.rst, sections 3 and 5):

- Four loads of net ``_080555_`` at 343.8 ps against the 320 ps slew limit.
  Its driver, a BUFx2 from synthesis's fanout tree at (88.4, 80.5) um,
  drives six gates beside it and four at x = 190.5 to 191.0 um, east of the
  scoreboard column, whose route runs north to y = 116 um and over the lnk5
  scoreboard on M5 and M6. The ECO had put a BUFx4f at the driver. Now a
  driver that no master brings under the 260 ps goal, with some loads under
  it, takes the master that leaves the least slew at its worst load and
  hands the loads over the goal to a BUFx4f at their centroid
  (``flow/scripts/eco.tcl``; the edit is ``split`` in
  ``6_eco_edits.txt``). Here: ``_134495_`` to BUFx24, whose worst load read
  303.3 ps on the route-fix database's extraction, and the far four loads on
  ``eco_split_buffer8989`` at (190.74, 67.03) um.
- One short on the VDD strap on M5 at x = 147.3 um after every reroute,
  moving along the strap between y = 72.1 and 75.3 um. Now each route or
  route-fix violation that names a supply puts fixed decap cells over the
  violation's width and 0.25 um each side in every row within 3.5 um of it,
  and the cells under them are legalized away
  (``flow/scripts/eco_apply.tcl``). Here: 34 decaps (DECAPx4 and DECAPx2,
  RVT) over x = 146.8 to 147.6 um in 31 rows from y = 68.6 to 76.9 um, and
  52 cells moved from under them, by up to 10.3 um.

The other choices were the same as run19's: 159 threshold-voltage swaps
(106 to LVT, 53 to SLVT; ``6_eco_swaps.txt`` equal), 23 driver resizes and
one clock pin move.

2 The reroutes
==============

The ECO apply stage rerouted 343 nets (261 in run19) and took 112 minutes
at ten threads, peak 41.7 GB. Its violations after each of its 25
iterations were 4,215, 1,553, 1,215, 786, 711, 606, 531, 472, 455, 425,
316, 230, 186, 138, 83, 70, 70, 70, 35, 29, 24, 24, 17, 17 and 17. None of
the 17 names a supply: the strap's short is gone. All lie at x = 144.0 to
145.8 um, y = 69.5 to 72.4 um (shorts, spacing and end-of-line rules on
M2 and M4, one cut spacing on V4), just west of the decaps, where the cells
moved from under them were legalized into rows that had no room to spare.

So the ECO gained a stage, ``flow/scripts/eco_fix.tcl``: the rip-up of the
route-fix stage on the ECO's output, rewriting the final database in place
(the third command of the final database's recipe in ``flow/flow.mk``).
Each violation's nets and the local nets of every cell within 2.0 um lose
their wires and are routed again.

Its first run, with the route stage's guides, rerouted 297 nets. The router
first stopped with DRT-1231 (no access point) on
``u_trunc_unit_lnk2.mark_queue[0][5]/SE``, a flop at (215.2, 30.2) um far
from the violations and outside the rerouted set (not traced); the stage
rerouted that cell's nets too and started again. Its violations after seven
iterations were 3,371, 2,351, 2,186, 2,003, 1,958, 1,923 and 1,859, and it
was stopped as not converging. The cause read from the placement: the 52
cells moved from under the keep-out decaps, up to 10.3 um, still had the
route stage's guides at their old places, so the router had to route their
nets outside their guides. A second run, with a box round each rerouted
net's pins added to its guides, was cut off when the machine was replaced,
with the build folder; it left no result.

3 Sign-off
==========

Not run: the final database of this run was lost with the machine before
the rip-up had finished. The next build (run21) starts from an empty folder.

4 What follows from it
======================

- The ECO's reroute now takes its guides from an incremental global route
  of the nets that its edits touch (``global_route -start_incremental`` and
  ``-end_incremental`` in ``flow/scripts/eco_apply.tcl``), so that moved
  and new cells have guides where they stand, and writes them out as
  ``6_eco.guide`` for ``eco_fix.tcl``.
- The route-fix stage is folded into the ECO's reroute, which routes the
  route stage's violations again anyway: one full-die routing pass (58
  minutes in run19) less.
- Release 1.3 was not cut from this run.

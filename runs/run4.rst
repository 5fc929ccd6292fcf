==================================================
run4: committed RTL through detailed placement
==================================================

run4 is the first run made entirely from committed files: the RTL of commit
7f89221 and the flow and constraints of commit b5d7d88. It repeats run3 with the
two crossing fixes of 7f89221. The figures of the README come from this run.

1 Results
=========

The table below gives the placement summary (func mode, SS corner for setup, FF
for hold, ideal clocks, placement parasitics).

========================= =================
Figure                    run4
========================= =================
Synthesized cells         122,328
Core                      238.14 x 182.79 um
Die                       240.30 x 184.95 um, 1.299:1
Utilization               54%
Standard cells            125,273
Taps                      5,997
SLVT share                8.6%
Setup WNS                 +1.35 ps
Setup TNS                 0
Hold WNS                  -3.85 ps
Hold TNS                  -21.1 ps
========================= =================

The worst setup paths are in sched_engine, from the stage that selects a key to
the best-duration register (+1.3 ps), and from the TSF to the SP-end flag
(+1.8 ps). The worst hold paths end on the retry pool's address pins, about
4 ps short, which the hold repair after the clock tree is meant to answer.

.. image:: run4_place.png

2 Own check
===========

``scripts/check_floorplan.py`` passed on the placed database: utilization
within 2 points of 54%, macro orientations, keep-outs, pin sides, 20 chains of
at most 1,000 flops each within one clock domain, and routing layers up to M7
with supply pins on M9.

3 Not checked
=============

No clock tree, hold repair or routing was done. The setup margins are thin:
many paths sit between +1 and +20 ps before the clock tree is built.

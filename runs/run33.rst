==================================================================
Run 33: make signoff from a clean checkout at e79fe69
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of e79fe69
on a new machine, with ``build/`` a link to an empty folder, from 06:29 UTC
on 2027-01-01: the RTL of 4211331 (three remainder units of one radix-8
digit a cycle) with the flow of b597665 and c0fa15c (the ECO's three rounds,
then the slew passes), on 8 threads a stage (10 in the router), alone on the
machine (15 cores, 47 GB and 16 GB of swap). Its stages through the
detailed route have the same inputs by content as run32's.

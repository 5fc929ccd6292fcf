==================================================
run3: placement with global-route estimate
==================================================

run3 is the flow's own run of the RTL of run2 (working tree between commits
716b5d2 and 7f89221) with the settings now committed: a fanout limit of 24 in
repair, a repair pass after legalization, and the M7 straps at 10.8 um. It also
ran the congestion estimate and the early sign-off. doc/physical.rst takes its
figures from this run.

1 Results
=========

The placement summary and the estimate of global routing are below.

========================= =================
Figure                    run3
========================= =================
Setup WNS, func, SS       +1.5 ps
Setup TNS                 0
Hold WNS, FF              -1.0 ps
Utilization               53.7%
Standard cells            126,807
Global route overflow     0
Routing use, M2 and M3    48.7%, 41.8%
Total routing use         27.1%
Wire length, estimate     1,126,502 um
========================= =================

The worst setup paths left are desc_tvalid through the wake logic into the
shared gate's enable (+1.5 ps), the lnk2 cut limit into the cut register
(+3.3 ps) and the lnk2 beat read pointer into the scoreboard inputs (+10.8 ps).

The routing map shows one hot strip, along the west pin edge of the three
scoreboards, where 512 data pins of each macro meet the reconciliation logic.
It holds no overflow at this stage. The pin edge is where detailed routing will
be judged first.

2 Early sign-off
================

``signoff run --early`` on the stitched database passed lock, placement,
constrained, exceptions and sdc in both modes (SIGNOFF PARTIAL, the best that an
early run gives). It noted the hold false paths of the crossings in shift, which
lie inside one clock there. Their proof is in the comment above them in
``flow/sdc/shift.sdc``.

3 Not checked
=============

No hold repair was done, the clock tree was not built, and the drop figures of
doc/physical.rst are hand estimates, not the sign-off check.

=====================================
Run 16: clock trunk rule and rebuild
=====================================

Run 16 continues run14's build, whose folder began empty at commit 1350209,
from the clock tree on. The trunk's non-default rule changed (commit 54859d4),
and the stages from the tree onward ran again at 54859d4, with the route-fix
and view scripts corrected on the way (a851d65, 36adade, 1c1df4c). The stages
before the tree were not run again, because their inputs' content had not
changed.

1 Cause
=======

run14's sign-off found one M6 spacing violation on the lnk2 branch net of the
trunk, which the router had not reported. Its ECO route had made a jog on M6
with two 64 nm wires of the net 64 nm apart:

.. code-block:: text

   NEW M6 ( 211164 32208 32 ) ( 213180 * 32 )
   NEW M5 ( 213180 32208 ) ( * 32336 )
   NEW M6 ( 213180 32336 32 ) ( 216780 * 32 )

The trunk's rule doubled the width on M6 and M7 to 64 nm with 64 nm of
spacing. The technology LEF's spacing table asks 72 nm beside any M6 or M7
wire wider than 32 nm, and its width table lists no 64 nm width on those
layers (32, 160, 288 nm and wider). The rule now keeps the default width on
M4 to M7 and doubles the spacing, which both tables allow. In run16's final
database the same net runs straight on M6 at 32 nm.

2 Flow
======

The stages are compared below with run14, from the flow's own reports.

============================== ==================== ====================
Figure                         run14                run16
============================== ==================== ====================
Global route overflow          0                    0
Setup at global route (SS)     not kept             +25.76 ps
Hold at global route (FF)      not kept             +10.01 ps
Violations left by the route   1                    2
Route fix                      0 left               0 left
Setup before the ECO (SS)      not kept             -27.47 ps
ECO edits                      12 resizes, 1        10 resizes, 80 Vt
                               buffer, 1 clock move swaps, 1 clock move
Setup after the ECO (SS)       +18.94 ps            +0.93 ps
Hold after the ECO (FF)        +2.06 ps             +2.56 ps
Router violations after ECO    0                    0
============================== ==================== ====================

The route stage left two violations beside the lnk5 scoreboard's pins. The
route-fix stage stopped twice on them. First it routed again a 25-pin scan
enable net, one of whose pins lay 50 um away, and the router found no access
point for that pin (DRT-1231). Neighbour nets with a pin more than 10 um from
a violation now keep their wires. It stopped again on the same pin, a net it
no longer touched, so it now routes that cell's nets again as well when the
router reports DRT-1231, and takes the fillers out first, as the ECO does.
The second attempt in the same session ended with no violation.

The views stage then stopped at the fast corner: the timing model gave the
two ctl_clk_out arcs in the other order, and the script took the first one
for the rising edge. It now looks for the rising-edge arc. The same script
unchanged had passed in a second session on the same database, so the order
changes from one session to the next. Both corners' models then matched the
block within 0.00 ps at 1,642 port checks.

3 Sign-off
==========

``signoff run --record`` on the final database printed SIGNOFF PASS, with 27
checks passed and the record renewed (``runs/signoff.csv``, commit 7fb3858;
excerpt in ``runs/run16_record.txt``).
The routing check, which had failed run14, passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1881 s
   SIGNOFF PASS pewaukee_rtwt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its main figures are compared below with run12's layout (release 1.1).

=============================== ==================== ====================
Figure                          run12 (release 1.1)  run16
=============================== ==================== ====================
Setup, func at SS               +12.7 ps             +0.9 ps
Hold, worst of all corners      +3.5 ps              +3.2 ps
IR drop, VSS                    0.92%                0.92%
Wire length                     1,104,650 um         1,105,350 um
Mutants, all and control        30 of 30, 19 of 20   30 of 30, 19 of 20
=============================== ==================== ====================

The setup margin is under 1 ps, on a reconciliation path in ba_recon
(``c2_sent[0]`` to ``c3_operand[224]``). The ECO's setup passes stopped once
every path met, so nothing was bought beyond zero.

The project's scripts on the same database all passed: the clock report
(core_clk insertion 316.3 ps at SS and 223.1 ps at FF, skew 48.1 and 33.7 ps,
ctl_clk 336.4 and 204.2 ps, 97.5% of the flops gated), the floorplan check
(utilization 55.8%, SLVT 10.4% of 133,836 cells), the scan shift of the 20
chains and the four-state reset simulation. The timing views matched the block
within 0.00 ps at 1,642 port checks at both corners, with ctl_clk_out at
358.9 ps (SS) and 221.8 ps (FF) from the core_clk pin.

4 Release
=========

``signoff run --release`` on the same build, with the checkout at 7fb3858,
printed SIGNOFF PASS with 28 checks passed, the record among them
(``runs/run16_release.txt``):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1906 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS pewaukee_rtwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a checkout outside the project's
folder, as in run15. run16's database is release 1.2.

5 Not run
=========

The stages before the tree were not run again in run16, because their inputs
had not changed, so run16 rests on run14's synthesis, floorplan and placement
from the empty folder. Why run14's repair after the tree differed once from
run12's on the same input is still not known, and run16 was not repeated.

6 make signoff
==============

``make signoff`` was then run once in the same checkout at 46250d6, the
release commit. It found every flow stage and view up to date, and printed
SIGNOFF PASS with 28 checks passed, followed by the clock report, floorplan
check, scan shift and reset simulation, all passing
(``runs/run16_make_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS pewaukee_rtwt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   CLOCK PASS
   CHECK_FLOORPLAN PASS (0 failed)
   SCAN PASS 20 chains, 18506 flops
   XCHECK PASS no control output unknown in 400 cycles after reset

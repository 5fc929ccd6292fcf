=====
run12
=====

run12 is ``make signoff`` on the clean checkout that ran run10, brought to
commit 36dc79c, the commit of release 1.0. The checkout's build folder began
empty at commit 460d18e (run10). Between 460d18e and 36dc79c no input of the
stages before the ECO changed (each stage's content stamp held), so make
reran the ECO, GDS, views and sign-off and kept run10's routed database. A
second rebuild from an empty build folder at commit 5e5ff79, started in this
session, gave ``4_tree.odb``, ``5_global.odb`` and ``5_route.guide`` byte for
byte equal to run10's; it was stopped at global route, so that the ECO trials
of run11 had the machine's memory.

1 ECO
=====

The ECO stage's log matches run11's trial 2: 203 threshold-voltage swaps,
11 resizes, one clock pin moved, 20 cells spread, 29 cells moved or resized,
252 nets routed again and no violation left; the final DEF is byte for byte
that of trial 2. Setup +12.72 ps and hold +3.49 ps by the flow's extraction.

2 Views
=======

``make views`` wrote the LEF abstract, Liberty and SPEF at SS and FF, the
netlist and the SDC of each mode into ``build/flow/views``; the GDS stays
at ``build/flow/final.gds``. Each mode's SDC was read back alone on the
delivered netlist: func compared 80,570 endpoints (setup +12.72 ps, hold
+3.49 ps) and shift 17,856 (setup +1,984.08 ps, hold +6.40 ps), with no
warning. Read once more after the run: OpenROAD read the LEF (one master,
242.244 x 186.570 um, 959 pins) and both Liberty views (982 pins each; one
warning STA-1212 each, a timing group from an output port), and KLayout read
the GDS (top cell pewaukee_rtwt, 226 cells, 242.244 x 186.570 um).

3 Sign-off
==========

The excerpt of the make log is ``run12_signoff.txt``. The verdict was
SIGNOFF FAIL, with 25 groups passing and three failing, none of them on the
design:

- electrical and clocks: every item passes, and the one failing item of
  each says that nothing fails under its pending row any more, so the row
  must be removed. The rows were removed in commit a6c28a6.
- record: excepted_endpoints (54,811 against 54,698 recorded, from run8) and
  wire_length_um (1.1047e+06 against 9.5504e+05, from run8) lie outside the
  record's tolerance. The record was renewed by a run of its own (section 4).

============================= =================================================================
Group                         run12
============================= =================================================================
slack                         42 of 42: setup +12.7 ps (func, SS), hold +3.5 ps (func, FF);
                              shift setup +2,051 ps (SS), hold +4.1 ps (FF)
electrical                    no pin over a limit; worst slew 316.8 ps at _134542_/B (SS),
                              against 320
clocks                        no clock pin over 60 ps at TT (worst 30.1 ps); port skews within
                              their limits
drc                           3 of 3 on 95 of the die's 475 windows; 62,038 markers in the 18
                              rules that stock blocks break too, not judged
lvs                           7 of 7, the SRAMs as black boxes with their LEF pins
ir                            VDD 0.87% (6.11 mV), VSS 0.92% (6.44 mV), static, ideal
                              supplies at the M9 pins
power                         62.0 mW at TT on the workload, SRAMs 32.1 mW (estimates)
mutants                       2 of 2, the same four survivors as run10
============================= =================================================================

The project's scripts passed: the clock report (``CLOCK PASS`` at SS and FF,
the figures of run11's trial 2), the floorplan check, the scan shift
simulation (20 chains, 18,506 flops, 611 to 951 a chain) and the four-state
reset simulation (no control output unknown in 400 cycles).

The make target failed on the sign-off verdict, as it must while any group
fails.

4 Record and release runs
=========================

``signoff run --record`` with only the groups that make the recorded figures
(bench, size, placement, routing, power, slack, constrained, exceptions)
renewed ``runs/signoff.csv`` from this database (commit cbfddd9); a release
run may not write the record. All eight groups passed.

``signoff run --release`` then ran on the same build, in the clean checkout
brought to cbfddd9 (the pending list of a6c28a6 and the renewed record; no
flow input differs from 36dc79c). Its verdict was **SIGNOFF PASS**: 28
checks passed, none open, and lock, frozen, antenna, rebuilt, levels and
faults had nothing to judge (no lock folder beside the checkout, nothing
frozen, no antenna rules in the kit, no rebuilt view, no hardened block, no
project fault). The excerpt is ``run12_release.txt``. Electrical passed 13
of 13 (worst slew 316.8 ps against 320), clocks 34 of 34, and record 17 of
17.

The release is tagged ``release-1.0`` (d7af9fb). ``make signoff`` then ran
on the clean checkout at the tag, in the same build, where make found every
flow stage up to date: SIGNOFF PASS (28 passed, none open), and the clock
report, floorplan check, scan shift and reset simulations passed
(``run12_make_tag.txt``).

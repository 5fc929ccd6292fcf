# pewaukee-rtwt

pewaukee-rtwt is the restricted-TWT and quieting controller of a tri-band Wi-Fi 7
access-point SoC. For each of the 6, 5 and 2.4 GHz links it walks the R-TWT
schedule against the link's TSF, cuts the A-MPDU in flight so that it ends with
its BlockAck before the next service period, and offers a quiet element for the
next beacon. For all links together it reconciles every BlockAck against the
MPDUs sent and cut, and hands unacknowledged and unsent MPDUs back to the host as
retry descriptors. It is one flat block, `pewaukee_rtwt`, in ASAP7 at 800 MHz,
with eight SRAMs and four regional clock gates.

The sign-off command prints **SIGNOFF PASS** on the current layout, but the
block is **not signed off**: `make signoff` fails on the project's
floorplan check, whose utilization band the larger RTL misses (58.3%
against 54% +/- 2, listed in `signoff/pending`).

The current layout is run33 (runs/run33.rst), the RTL of 4211331: `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of e79fe69 with an
empty build folder through the ECO's three rounds, continued on the same
build at c95f62e after the third round's reroute had left setup at
-32.92 ps. At c95f62e the slew passes judge the third round's output
against its input and drop it when timing is worse, so the final database
is the ECO's second round's. The first sign-off on it printed SIGNOFF FAIL
only on six slew rows of `signoff/pending` that nothing failed under any
more; with them removed (cc9b278), `make signoff SIGNOFF_FLAGS=--record` on
the same build printed SIGNOFF PASS with 29 checks passed
(`runs/run33_make_signoff.txt`): no pin over the 320 ps slew limit in
either mode at any corner (worst 316 ps at SS), setup +7.07 ps at SS and
hold +5.9 ps at FF, clocks 34 of 34, routing, DRC, LVS, IR drop, power, the
bench and its gate-level runs, equivalence, crossings, mutants, coverage,
the rebuilt views and the record. The project's clock report passes
(core_clk insertion delay 349.5 ps at SS against 350 ps), as do the scan
shift and four-state reset simulations; the floorplan check fails on
utilization alone.

Run31 (runs/run31.rst; RTL 6dd35f9, flow eb4ec51) was the layout before:
its sign-off failed on 3 pins over the slew limit, loads of one net whose
wires the ECO's third round had routed again.

Run32 (runs/run32.rst), the first layout of this RTL and flow, stopped in
the ECO's second round with its session and has no final database. The
committed views are run33's.

![Final database of run33, the ECO's second round, cells coloured by unit: the three link zones in the east column beside the scoreboard SRAMs, and the strap keep-out as the dark bar west of the lnk5 scoreboard](runs/run33_zones.png)

## RTL freeze

The RTL was frozen at commit e984084. After freeze an RTL change needs a reason
from a report, a review finding or a failing test. These changes have been
made since. In commit c1368b3 the bench case `models/counterexample_4` failed on
review finding L3, and link_cdc now holds the link ports from the first edge of
a core reset. In commit 93b79dc, on review finding L4, the reconciliation
arbiter serves the longest-waiting BlockAck first, so that every record is
written within 7 core cycles of its crossing output; an assertion in ba_recon
holds every record to that bound and fails on the earlier arbiter. In
commit 632bc3e the assertions of four units are checked only once their own
reset has been applied, so that the bench keeps them on from power-up; the
flags that this needs are read only by assertions and synthesis removes them.
In commit 074a420 eight faults found at the block's ports were repaired, each
with a test case that failed on the RTL before it (ce299c1, 1c1f206): the
quiet count, the order of dropped ENDs and records, a MARK's release bits, the
link ports under a core reset, the cut limit's width, the cut path under a
retry stall, the latency of the next SP and two reset crossings. In commits
dafc5bf and 66458d8, on a failing gate-level run and a failing four-state
reset simulation of run22, T_b advances only once the register file is out of
reset, and the ctl_clk divider takes its reset copy on the falling edge of
core_clk, so that ctl_clk restarts on the same edge as before the copy. In
commits 9895997 and 6dd35f9, on two faults of the schedule engine found at the
block's ports, a TSF load ends the walk in progress, and entries more than one
interval behind go to two remainder units while the walk goes on; the cases
that failed on the RTL before them are in c409ffb and 90cacfa. The
synthesized netlist of 6dd35f9 has 136,342 cells (run23). In commit 4211331,
on the bench case `schedule_latency/tsf_load_64_behind`, which failed on the
RTL before it (597 core cycles against 300), three remainder units of one
radix-8 digit a cycle replace the two of two bits a cycle; its synthesized
netlist has 145,726 cells (run32). The outline was fixed
at freeze from the netlist of that time: a core of 240.084 x 184.410 um and a
die of 242.244 x 186.570 um, and it does not follow later netlists.

## Targets and results

Each figure names the run that made it. Runs are described in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 800 MHz, setup at SS with 5% OCV | +7.07 ps at sign-off (run33, func, SS, `u_link_cdc_lnk2.beat_read_bin[2]` to `u_ba_recon.c2_bitmap[63]`); the flow read +23.20 ps at global route, -31.70 ps on the extracted route before the ECO and +7.07 ps after its second round, whose database is final | run33, c95f62e | met |
| Hold | SS and FF | +5.9 ps at sign-off (run33, FF, func; +6.0 ps in shift mode) | run33, c95f62e | met |
| Placed instances | about 50,000 (first estimate), corrected at freeze to about 125,000 at MPDU_WINDOW 32 | 145,718 synthesized cells at 4211331 by the sign-off's count (125,834 logic cells and 19,557 registers) and 137,945 placed cells on run33's final database | run33, c95f62e | corrected estimate: the first estimate of 50,000 did not allow for the load multiplexer of every held register bit on ASAP7; under the locked ceiling of 250,000 cells |
| SRAMs | 8 | 8 | run7 | met |
| Outline | 1.3:1, long side east-west, fixed at freeze | die 242.244 x 186.570 um, 1.298:1, 45,195 um2 | run9, the frozen outline | met |
| Utilization | 54% | 58.3% on run33's final database (cells, taps and macros over the core; floorplan check), 58% at global route, 55.1% after the stitch (which CI checks); run31, the RTL before the remainder units, ended at 55.9% | run33, c95f62e | open, over the band of 54% +/- 2 (`signoff/pending`): the nine remainder units of 4211331, which the 300-cycle rule of Interface 3.1 needs, add about 1,090 um2 at synthesis to the outline fixed at RTL freeze. Four earlier changes took the design from run24's 58.8% to run31's 55.9%: the synthesis buffers removed at the floorplan, BUFx8 at the tree's leaf clusters, hold repair to 5 ps (runs/run27.rst, section 7) and the global route's repair at the Liberty limits (55480e4) |
| Global route overflow | none | 0 | run33, c95f62e | met |
| Detailed route | no violations | 0 after the route stage and after each of the ECO's reroutes (run33); sign-off routing passes (0 violations, shorts or opens) | run33, c95f62e | met |
| core_clk insertion delay | 350 ps | 349.5 ps at SS, 248.6 ps at FF, extracted final database (clock report in `make signoff`); the tree stage read 379.8 ps with placement parasitics | run33, c95f62e | met, with 0.5 ps to spare |
| ctl_clk insertion delay | 420 ps | 358.1 ps at SS, 217.7 ps at FF, extracted final database | run33, c95f62e | met |
| Skew within core_clk | 80 ps | 63.2 ps at SS, 50.7 ps at FF, extracted final database | run33, c95f62e | met |
| Flops behind regional gates | 85% | 97.6% of the core_clk flops (15,600 of 15,984), extracted final database | run33, c95f62e | met |
| Scan chains | 20, at most 1,000 flops, one clock each | 20 chains, 19,347 flops in all, at most 994 a chain; the shift simulation passes on the final database | run33, c95f62e | met |
| Static IR drop | 2% per rail | 0.90% (6.31 mV), static, ideal supplies at the M9 pins (sign-off ir, 2 of 2) | run33, c95f62e | met |
| SLVT share | at most 35% | 9.7% of 137,945 cells on run33's final database (floorplan check) | run33, c95f62e | met |
| Routing layers | M1 to M7 signals, M8 and M9 supplies | sign-off routing passes | run33, c95f62e | met |
| BlockAck interval | at most 4.0 core cycles | 3.571 | `+test=workload`, dafc5bf | met |
| Retry interval | at most 4.0 core cycles | 4.000 | `+test=workload`, dafc5bf | met |
| Reconciliation latency | at most 7 core cycles from crossing output to scoreboard write | an assertion holds every BlockAck to it in every bench run and passes, also with stray ENDs and malformed records behind waiting operations (`recon/stray_drops`). A record held for release space is outside it | bench, dafc5bf | met |
| Cut command latency | Interface 4.4: the command rises on lnkN_cut_valid at the third lnkN_clk edge after the sixth core_clk edge after its MPDU event | `trunc/latency` checks 39 events on each link at every phase the bench clocks allow, and all rise exactly there; `cut_stall/retry_held_low` holds every command within 50 core cycles with the retry port stalled and the MARK places full | bench, dafc5bf | met |
| Cut latency from an SP start change | Interface 4.5: the command enters the crossing queue at C3 = S + 3, where the SP start register loads at S = W + 66 + n, and rises on lnkN_cut_valid at K3 | `trunc/sp_latency` checks 36 changes on each link; every command rises exactly at K3, 70 to 131 core_clk edges after its event | bench, dafc5bf | met |
| Four-state reset simulation | no control output unknown after reset | passes on the synthesized netlist of 4211331 (run33's and run32's `make`); failed on run22's (1c1f206: desc_tready and the quiet valids unknown in all 400 cycles) | `scripts/xcheck.sh`, run33, run32 and run22 | met |
| Testbench | every run passes | 12 of 12 runs pass with assertions on, the far-behind cases (`tb/run.sh sched_far`) inside the sched_quiet run; in run33's sign-off the bench check passes 18 of 18 items and the gate-level runs 24 of 24; on run31's RTL the extra bench's two runs and the reset capture cases (`tb/run.sh capture`) passed | run33's `make signoff`; bench, 04e9afe | met |
| Next SP after a change | Interface 3.1: visible in SP_START within 300 core cycles of the TSF load, table write or valid-bit change that moves it | 229 core cycles after a TSF load that leaves all 64 entries more than one interval behind (`schedule_latency/tsf_load_64_behind`; 597 on 735c273) and after one that leaves 64 entries of intervals from 1 to 65,535 us about 2^31 us behind; at most 291 for a valid-bit change 0 to 64 cycles after a TSF load that leaves 63 entries far behind. Each figure is the first read of SP_START that shows the new SP | bench (sched_quiet run), 04e9afe | met on the RTL; Interface 3.1 bounds the SCHED_WRITEs taken meanwhile (at most 8 in the worst case) |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 100% of all (30 of 30) and 90.0% of control mutants (18 of 20) in run33's sign-off; 96.7% and 85.0% by the design's own bench; survivors 91 (redundant after any reset) and 99 (a word that a link reset clears is never read) | run33's `make signoff` | met |
| Coverage | 90% of lines and branches | 99.5% of lines and 99.0% of branches by the design's own bench | run33's `make signoff` | met |
| Timing views | each view read at a top | run33's views committed under `views/` (fe02359) and equal to the views just built (sign-off's rebuilt check, 7 of 7); each corner's views written in a session of its own and read back at a top with one instance by `make views`: 1,642 port checks, model slack within 0.00 ps of the block's at SS and at FF | run33, c95f62e | met |
| Models | each under five minutes | message model 192 s (10,382,134 states), pipeline model 200 s, model of the implemented arbiter 86 s, at four threads | `make model` on the models of 0f8915a | met |
| Full sign-off | SIGNOFF PASS and every project script passing | SIGNOFF PASS, 29 checks passed (`runs/run33_make_signoff.txt`), after the six slew rows of `signoff/pending` that nothing failed under were removed at cc9b278 (the first run on the same database, `runs/run33_make_signoff_1.txt`, failed only on them); the clock report, scan shift and reset simulations pass; the floorplan check fails on utilization (58.3%), so `make signoff` fails | run33, cc9b278 | open: the floorplan check's utilization band |
| Rebuild | `make signoff` from a clean checkout | run33: `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of e79fe69 with an empty build folder ran synthesis to the slew passes' first pass in 4 h 24 min (detailed route 64.7 minutes at 41.4 GB, each ECO apply 25 to 27 minutes at 42.1 GB); it was stopped in the views and run again at c95f62e on the same build, which redid only the slew passes and what follows them (the views, final extraction, sign-off and scripts in 1 h 40 min, the sign-off run 58 minutes at 25.4 GB), and once more at cc9b278 with every flow stage up to date (1 h 4 min) | run33 | open: no single from-empty `make signoff` of the current commit has run to its end |

The cell count is about 2.5 times the plan's estimate because every held register
bit carries its own load multiplexer on ASAP7 (see runs/run1.rst). MPDU_WINDOW is
32, the value nearest the planned size.

## Current layout (run33)

Run33 (runs/run33.rst) is the layout of the RTL of 4211331. Its stages
through the ECO's three rounds ran from a clean checkout of e79fe69 with an
empty build folder; the slew passes, the final extraction, the GDS, the
views and the sign-off ran on that build at c95f62e, whose stages up to the
slew passes have the same inputs by content. Against run31 the layout
changes:

- Three remainder units of one radix-8 digit a cycle in each link's
  schedule engine (4211331): 145,718 synthesized cells against 136,334.
- The flow ends with slew passes (b597665, c0fa15c, c95f62e): each extracts
  its input, splits nets with a load within 10 ps of the slew limit and
  routes the splits for the next pass to judge; the first pass also judges
  the ECO's third round on its own extraction, and drops it when its
  routed result is worse than its input. On run33 the third round's two
  repeaters and one capture clock delay took setup from +7.07 ps to
  -32.92 ps once routed, so the final database is the second round's.

The ECO scripts that run31 ran stay in the tree and run in make as they did
at eb4ec51, except that the third round writes `6_eco3.odb` for the slew
passes, which judge it. On run33 the third round ran and was dropped.

Open items:

| Item | Best figure | Cause |
|---|---|---|
| Utilization band with the remainder units | 58.3% on run33's final database (floorplan check, `signoff/pending`), 58% at global route, 55.1% after the stitch | the nine remainder units of 4211331 add about 1,090 um2 at synthesis (24,081 against 22,993 um2) to the outline fixed at RTL freeze, which the 300-cycle rule of Interface 3.1 needs with one radix-8 digit a cycle a unit (runs/run32.rst, section 1); `make signoff` fails on the floorplan check while it stands |
| core_clk insertion delay margin | 349.5 ps at SS on run33's extracted final database against 350 ps (379.8 ps at the tree stage with placement parasitics) | the shared region's latest sinks sit seven buffer stages below the gate where the plan counts six; the target is met with 0.5 ps to spare, and the tree stage's own estimate is 30 ps pessimistic |
| The ECO's third round | dropped on run33: +7.07 ps before it, -32.92 ps after its reroute (estimate +16.47 ps) | it places repeaters by rule, with no parasitics for the new nets; the wire from `fanout5416` to its repeater took 89.0 ps where the direct wire took 56.8 ps (runs/run33.rst, section 3). The slew passes keep the better of its input and output |
| Setup at global route predicting the extracted route within about 10 ps | +23.20 ps estimated against -31.70 ps routed (run33, before the ECO's swaps); +25.04 ps against -36.20 ps (run31) | the crossing bundle over the scoreboard column has more coupling than any per-layer value gives (runs/run17.rst); the ECO closes setup on the routed database |
| Mutant survivors 91 and 99 | 17 of 20 in control logic by the design's own bench | 91: the term is redundant after any reset that the specification allows; 99: a crossing word cleared to ones instead of zeros by a link reset is never read, because the core reads only below the write pointer |
| Quiet element for an SP inside the first beacon interval | announced by its repetition one period later, or not at all | an SP repeating faster than one beacon interval, or at an interval that is not a whole number of beacon intervals, gets no element from the beacon just before it (Interface 7) |

Run22 (runs/run22.rst), the layout of 1c1f206, has no final database: its
ECO reroute of 549 nets around the keep-out decaps did not converge.

## Release 1.3

Release 1.3 is tagged `release-1.3`; its commit is named below, before the
open items. Its layout
is run21's (runs/run21.rst), built on a new machine from an empty build
folder: `make` ran from synthesis to the detailed route in a clean checkout
of 235a9d8, and the ECO, GDS and views at 4b8d7cd, whose stages up to the
detailed route have the same inputs by content. To build it, check out the
release commit in a clone of its own, make `build/` a link to an empty
folder and run `make signoff`.

Against release 1.2 it changes:

- Setup margin is bought before the route: the repairs keep 20 ps of setup
  and 15 ps of hold after the tree and 45 ps and 10 ps at global route, and
  the ECO's threshold-voltage swaps aim at +18 ps and +6 ps. Sign-off setup
  is +28.8 ps (release 1.2: +0.9 ps).
- The ECO hands the far loads of a slew-limited driver that no master brings
  under the goal to a buffer at their centroid (run19's four pins at
  343.8 ps are now under the limit).
- The route's last violations lay on a supply strap's via stacks beside the
  lnk5 scoreboard in every build; the ECO puts fixed decaps over the strap
  in the rows around them, legalizes the cells under them away, and reroutes
  with the route stage's guides and a box round the pins of each rerouted
  net. The route-fix stage is folded into that reroute, one full-die routing
  pass less.
- The repair after the tree repeats: optimize_mirroring runs first in the
  next stage. Three builds from an empty folder, run17, run19 and run21
  (this one on another machine), are equal at every stage through the
  detailed route, and the ECO analysis wrote the same edits twice on one
  input (`scripts/compare_builds.sh`, runs/run21.rst section 2).
- The final extraction runs in a session of its own.
- The hand-off views are committed under `views/` and the sign-off's
  rebuilt check compares them with the views just built.
- Interface, section 4.5, gives the cut latency from a change of the next SP
  start, and `trunc/sp_latency` checks it on every link.
- Every stage records its wall time and peak memory in
  `build/flow/logs/stage_times.txt`.

Sign-off on run21's final database: `signoff run --record` printed SIGNOFF
PASS with 28 checks passed and renewed `runs/signoff.csv`
(`runs/run21_record.txt`), and `signoff run --release`, in a checkout of
7d75074 with that record, printed SIGNOFF PASS with 29 checks passed, the
record's 41 items among them (`runs/run21_release.txt`, 39 minutes, peak
22.8 GB). Lock, frozen, antenna, levels and faults were not applicable; the
lock has nothing to compare in a checkout outside the project's folder.

Worst paths of the release database, from the sign-off's own reports:
`runs/run21_worst_setup.txt` (+28.8 ps, func, SS, from the lnk2 crossing's
`beat_read_bin[1]` to the lnk5 scoreboard's `addr_in[4]`) and
`runs/run21_worst_hold.txt` (+4.5 ps, func, FF, `desc_tdata[0]` into
`u_desc_ingress.skid[0]`).

Time and memory of the build, alone on the machine (run21, section 1):
46 minutes to the global route, 75 for the detailed route, 60 for the ECO
with its reroute (50) and final extraction, 14 for the views and 41 for a
whole `signoff run` (`--record`): about 3 h 56 min for what `make signoff`
does, with a peak of 41.6 GB in the ECO's reroute and 41.0 GB in the
detailed route, both at ten threads, and 22.5 GB in the sign-off run.

Views: `views/` holds the LEF abstract, the Liberty models at SS and FF with
their `_min` views, and the func and shift SDCs, each headed as generated by
`make views` (`flow/scripts/views.tcl`, `flow/scripts/views_sdc.tcl`) and
copied by `make views-commit`. The GDS, the SPEFs and the netlist are not
committed: they are large, follow from the database, and `make views` puts
them in `build/flow/views`.

Release 1.3 is commit 0667b9b, tagged `release-1.3`. It was not signed off:
the command printed SIGNOFF PASS, but `make signoff` failed on the project's
floorplan check, and `signoff/pending` did not list that miss.

Open items:

| Item | Best figure | Cause |
|---|---|---|
| Hold of at least +5 ps | +4.5 ps at FF (func), `desc_tdata[0]` into `u_desc_ingress.skid[0]` | the ECO aims at +6 ps on the flow's timing, which loads both corners; the flow's timing of the final database counts that port's budget from the register at the mean clock arrival as it finds it with both loaded, `u_desc_ingress.sched_write[64]` (180.2 ps at FF), and reads +7.1 ps on the path, where sign-off, one corner at a time, counts from `u_trunc_unit_lnk2.fit_base[16]` (177.6 ps). A hold pass timed at FF alone has not been written |
| Utilization on the final database | 56.4% against 54% +/- 2 in the project's floorplan check; 54.1% after placement | the repair margins of release 1.3: 136,401 cells against 133,836 in release 1.2. The outline was sized at freeze from placement; the check's band on the final database fails `make signoff` |
| A from-empty `make signoff` in about 4 hours and about 30 GB | about 3 h 56 min of work when its stages and a sign-off run are added up (run21); peak 41.6 GB | ten router threads at about 4 GB each in the router's first iterations; seven would fit 30 GB and lengthen both routing passes. run21 ran as `make` in two steps at two commits with the same stage inputs, and its sign-off runs apart, so no single from-empty `make signoff` was timed |
| A second from-empty build of the release commit, compared stage by stage | three builds equal through the detailed route; the ECO analysis equal twice | the ECO's reroute, the views and the sign-off were run once |
| Setup at global route predicting the extracted route within about 10 ps | +45.24 ps estimated against -26.96 ps routed (run21, equal to run19); -4.29 ps with a fitted per-layer capacitance | the crossing bundle over the scoreboard column has more coupling than any per-layer value gives (runs/run17.rst) |
| Mutant survivor 92 | 19 of 20 in control logic with the extra bench, 18 of 20 by the design's own | the term is redundant after any reset that the specification allows |

## Release 1.2

Release 1.2 is commit 46250d6, tagged `release-1.2`. To build it, check out
that commit in a clone of its own, make `build/` a link to an empty folder
and run `make signoff`; its stages, SDC and sign-off configuration are those
of that commit, and its copy of the locked limits still holds the ceiling of
100,000 cells of its time. Its layout is new (run16). Against
release 1.1 it changes:

- The clock trunk's non-default rule keeps the default width on M4 to M7 and
  doubles the spacing. The 64 nm width that release 1.1 used on M6 and M7 is
  not in the technology LEF's width table, and the LEF asks 72 nm of spacing
  beside it where the rule gave 64 nm; run14's ECO route made a same-net jog at
  64 nm that sign-off reported (physical design, section 5.1).
- The ECO buffers a slew-limited driver that has no stronger size (run14).
- The route-fix stage keeps the wires of far-reaching neighbour nets and
  recovers from a pin without an access point, and the views stage no longer
  depends on the order of the model's ctl_clk_out arcs (run16).
- Interface, section 4.4, gives the cut command latency in clock edges, and
  `trunc/latency` checks it at the ports on every link.

The release run, `signoff run --release` on run16's build at 7fb3858,
printed SIGNOFF PASS with 28 checks passed (`runs/run16_release.txt`). The
record run on the same build printed SIGNOFF PASS (`runs/run16_record.txt`).
`make signoff` in the same checkout at 46250d6 found every flow stage up to
date and printed SIGNOFF PASS, and the clock report, floorplan check, scan
shift and reset simulations passed (`runs/run16_make_signoff.txt`). Its hand-back is built from a
clean checkout:

| Item | Target | Where it lands |
|---|---|---|
| Routed database | `make eco` | `build/flow/final.odb`, with `final.def`, `final.v` and the extracted `6_eco_final.spef` |
| GDS | `make gds` | `build/flow/final.gds` |
| Views | `make views` | `build/flow/views`: GDS, LEF abstract, Liberty (plain and `_min`) and SPEF at SS and FF, netlist, and one self-contained SDC per mode |
| Clock report | `make clock-report CLOCK_RUN=<run>` | `doc/clock_report.rst`, generated from the final database |

Signed off: every check of the sign-off command, in release mode (timing in
both modes at every corner, electrical and clock limits, DRC on the sampled
windows, LVS, routing, IR drop, power, scan, crossings, equivalence, the
bench and its gate-level runs, the mutants, coverage and the record).

Open items:

| Item | Best figure | Cause |
|---|---|---|
| Setup margin | +0.9 ps at SS (func), on a reconciliation path in ba_recon | the ECO stops once every path meets; run12's layout had +12.7 ps. A hold or setup shift of a few ps at the top is not absorbed |
| Repeatability of the repair after the clock tree | found and fixed after release 1.2: at the end of the repair session optimize_mirroring flipped two cells differently in some runs on one input; it now runs first in the next stage, on the database just read, and five repairs on one input then gave one database | fixed in the flow at d716132; release 1.2's layout itself was not rebuilt |
| Mutant survivor 92 | 19 of 20 in control logic | the term is redundant after any reset that the specification allows, so no test reaches it |

Release 1.1 (`release-1.1`, commit aa8f88a) and release 1.0 (`release-1.0`,
commit d7af9fb) share the layout of 36dc79c (run12), signed off by the same
command. Release 1.0's timing views had no AXI4-Lite arcs and were up to
340.7 ps optimistic for hold at SS; they must not be used. Release 1.1's
layout carries the 64 nm trunk width on M6 and M7 described above.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys with read_slang, KLayout, Verilator, Icarus Verilog, Python 3
with pytest, and rumur for the Murphi models. `scripts/mtbf.py` also needs
ngspice with OSDI and the ASAP7 PDK's SPICE models and cell netlists
(`/opt/pdk/asap7`, or `ASAP7_PDK`).

Detailed routing peaks at about 41 GB of memory at its ten threads
(run19), and so does the ECO's reroute; two of them cannot run side by side
on a 48 GB machine, swap or not.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: reference-model tests, the reset capture cases (`tb/run.sh capture`), `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with early sign-off, and the floorplan and scan check |
| `make bench` | builds the testbench with Verilator and runs its twelve runs; `tb/run.sh extra` runs the extra bench with the clock gate probe, and `tb/run.sh capture` the reset capture cases, which read registers inside the design and so stand outside the sign-off's bench; `tb/run.sh sched_far` runs the far-behind cases of the sched_quiet run alone |
| `make model` | runs the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global`, `make place` | synthesis, floorplan with scan swap, global placement with scan stitch, detailed placement |
| `make cts`, `make groute`, `make route`, `make eco` | clock tree and its repair, global route and repair, detailed route and fill, and the ECO on the routed database: threshold-voltage swaps for setup, hold and slew, then driver resizes for slew and for the setup paths that the swaps leave short, stronger drivers and a faster capturing register on setup paths still short, splits, clock pin moves, clock buffers for register clock pins on far leaf nets, cell spreading and keep-out decaps by the route's supply violations, with an incremental global route and a reroute of the changed nets and of the route's violations, a rip-up of any violation left, in three rounds; then slew passes that extract the last round's output, drop the third round when its routed timing is worse than its input's, split and reroute nets with loads within 10 ps of the slew limit until none is left, and stop while a pin is over it; and the final extraction |
| `make gds`, `make views` | the GDS by KLayout, and the views: abstract, timing models and SPEF one corner a session, each corner's models checked at a top against the block, and one self-contained SDC per mode written by OpenSTA and read back on the delivered netlist |
| `make clock-report CLOCK_RUN=<run>` | the clock report of the final database at both corners, written to `doc/clock_report.rst` |
| `make place-report`, `make route-report` | pictures of the placement and of the routed block |
| `make signoff` | the whole flow to GDS, then `signoff run`, the clock report, the floorplan check, the scan shift simulation and the four-state reset simulation |

Each stage saves its database under `build/flow` and runs again only when the
content of its inputs changes.

`build/` is best made a link to a folder outside the checkout.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `rtl/files.f` in compile order |
| `sim/` | simulation models of the SRAM macros and instantiated cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `flow/` | synthesis settings, constraints by mode, and the Tcl stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, physical design, crossings, models, design review |
| `runs/` | table of runs and their records |
| `scripts/` | the project's own checks |
| `tests/` | reference-model tests and their cases |

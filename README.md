# pewaukee-rtwt

pewaukee-rtwt is the restricted-TWT and quieting controller of a tri-band Wi-Fi 7
access-point SoC. For each of the 6, 5 and 2.4 GHz links it walks the R-TWT
schedule against the link's TSF, cuts the A-MPDU in flight so that it ends with
its BlockAck before the next service period, and offers a quiet element for the
next beacon. For all links together it reconciles every BlockAck against the
MPDUs sent and cut, and hands unacknowledged and unsent MPDUs back to the host as
retry descriptors. It is one flat block, `pewaukee_rtwt`, in ASAP7 at 800 MHz,
with eight SRAMs and four regional clock gates.

![Routed block of run11, cells coloured by unit: the three link zones in the east column beside the scoreboard SRAMs](runs/run11_zones.png)

The block is **not signed off**. Release 1.0 is cut from commit 36dc79c,
whose final database is run10's routed database with the physical ECO of
run11: `make signoff` from a clean checkout built run10's layout (the
stages before the ECO are unchanged since), and run11 adds driver resizes
for the last slew misses, a clock pin moved off a branch net, and a reroute
of the spot where run10's router left two violations. On that database the
router has no violations, setup is +12.72 ps and hold +3.49 ps extracted,
no pin is over the slew limit at SS or FF, and the clock report meets every
limit (runs/run11.rst). The release run, `make signoff` on the clean
checkout of 36dc79c (run12), was running at this writing; the open items
are listed in `signoff/pending`, in the release section below and in the
review table of `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit e984084. After freeze an RTL change needs a reason
from a report, a review finding or a failing test. Two changes have been made
since. In commit c1368b3 the bench case `models/counterexample_4` failed on
review finding L3, and link_cdc now holds the link ports from the first edge of
a core reset. In commit 93b79dc, on review finding L4, the reconciliation
arbiter serves the longest-waiting BlockAck first, so that every record is
written within 7 core cycles of its crossing output; an assertion in ba_recon
holds every record to that bound and fails on the earlier arbiter. In
commit 632bc3e the assertions of four units are checked only once their own
reset has been applied, so that the bench keeps them on from power-up; the
flags that this needs are read only by assertions and synthesis removes them.
The synthesized netlist of the current RTL has 126,147 cells. The outline was fixed
at freeze from the netlist of that time: a core of 240.084 x 184.410 um and a
die of 242.244 x 186.570 um, and it does not follow later netlists.

## Targets and results

Each figure names the run that made it. Runs are described in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 800 MHz, setup at SS with 5% OCV | sign-off setup passes in both modes at every corner after the ECO, +11.4 ps | run8, full sign-off | met |
| Hold | SS and FF | sign-off hold passes in both modes at every corner after the ECO, +0.02 ps | run8, full sign-off | met |
| Placed instances | about 50,000 (first estimate), corrected to about 125,000 at MPDU_WINDOW 32 | 126,147 synthesized cells; 133,908 placed cells after global route's repair, without fill and decaps | run10, 632bc3e | corrected estimate, not a met target; over the locked ceiling of 100,000 cells, so pending |
| SRAMs | 8 | 8 | run7 | met |
| Outline | 1.3:1, long side east-west, fixed at freeze | die 242.244 x 186.570 um, 1.298:1, 45,195 um2 | run9, the frozen outline | met |
| Utilization | 54% | 54% after placement, 56% after global route's repair | run10 | met |
| Global route overflow | none | 0 (M2 49.4%, M3 44.9%, M4 33.9%, M6 21.7%) | run10 | met |
| Detailed route | no violations | 0 router violations after the ECO's reroute (run10 left 2 metal-spacing violations beside the lnk5 scoreboard) | run11 trial 2, 36dc79c | met |
| core_clk insertion delay | 350 ps | 319.2 ps at SS, 226.0 ps at FF, extracted final database (`scripts/clock_report.sh`) | run11 trial 2, 36dc79c | met |
| ctl_clk insertion delay | 420 ps | 333.9 ps at SS, 201.1 ps at FF, extracted | run11 trial 2, 36dc79c | met |
| Skew within core_clk | 80 ps | 50.4 ps at SS, 36.2 ps at FF, extracted | run11 trial 2, 36dc79c | met |
| Flops behind regional gates | 85% | 97.5% (14,747 of 15,128), extracted final database | run11 trial 2, 36dc79c | met |
| Scan chains | 20, at most 1,000 flops, one clock each | 20 chains, 611 to 951 flops; shift simulation passes on the final database | run8 | met |
| Static IR drop | 2% per rail | sign-off ir passes (static, ideal supplies at the M9 pins) | run8, full sign-off | met |
| SLVT share | at most 35% | 10.3% of 135,067 cells on the final database | run8 | met |
| Routing layers | M1 to M7 signals, M8 and M9 supplies | sign-off routing passes | run8, full sign-off | met |
| BlockAck interval | at most 4.0 core cycles | 3.571 | `+test=workload`, fb8bad3 | met |
| Retry interval | at most 4.0 core cycles | 4.000 | `+test=workload`, fb8bad3 | met |
| Reconciliation latency | at most 7 core cycles from crossing output to scoreboard write | an assertion holds every BlockAck to it in every bench run and passes; it fails on the earlier round-robin arbiter. A record held for release space is outside it | bench, fb8bad3 | met |
| Four-state reset simulation | no control output unknown after reset | passes: none unknown in 400 cycles | `scripts/xcheck.sh` on run10's synthesized netlist, RTL of 632bc3e | met |
| Testbench | every run passes | 12 of 12 runs pass with assertions on in every run, with the new case `trunc/every_cycle`; the sign-off's bench check passes 18 of 18 items | `signoff --only lock,design,bench,mutants,coverage` on a402432 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | the check passes with the same four survivors as before, listed in the review table | same run | met |
| Coverage | 90% of lines and branches | passes | same run | met |
| Models | each under five minutes | message model 58 s, pipeline model 118 s, model of the implemented arbiter 50 s, at four threads | 93b79dc | met |
| Full sign-off | SIGNOFF PASS | run10 (before the physical ECO): 23 groups pass; electrical (13 logic pins, worst 371.3 ps against 320) and clocks (one clock pin at 64.9 ps against 60 at TT) open. The flow's extraction of run11 shows neither miss; its sign-off is the release run (run12), running at this writing | run10, 460d18e; run12, 36dc79c | open |
| Rebuild | `make signoff` from a clean checkout | run10's clean checkout of 460d18e built synthesis to the routed database; a rebuild from an empty build folder at 5e5ff79 gave its tree, global-route database and guides byte for byte; run12 is `make signoff` on that checkout brought to 36dc79c, which reruns the ECO, GDS, views and sign-off | run10, run12 | open until run12 ends |

The cell count is about 2.5 times the plan's estimate because every held register
bit carries its own load multiplexer on ASAP7 (see runs/run1.rst). MPDU_WINDOW is
32, the value nearest the planned size.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys with read_slang, KLayout, Verilator, Icarus Verilog, Python 3
with pytest, and rumur for the Murphi models. `scripts/mtbf.py` also needs
ngspice with OSDI and the ASAP7 PDK's SPICE models and cell netlists
(`/opt/pdk/asap7`, or `ASAP7_PDK`).

Detailed routing peaks at about 45 GB of memory (run8), so a machine
with 48 GB needs some swap space for it.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: reference-model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with early sign-off, and the floorplan and scan check |
| `make bench` | builds the testbench with Verilator and runs every test |
| `make model` | runs the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global`, `make place` | synthesis, floorplan with scan swap, global placement with scan stitch, detailed placement |
| `make cts`, `make groute`, `make route`, `make eco` | clock tree and its repair, global route and repair, detailed route and fill with the route-fix stage, and the ECO on the routed database: threshold-voltage swaps for setup, hold and slew, then driver resizes, clock pin moves and cell spreading with a reroute of the changed nets, and the final extraction |
| `make gds`, `make views` | the GDS by KLayout, and the timing views and abstract, one corner a session, with one self-contained SDC per mode written by OpenSTA and read back on the delivered netlist |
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

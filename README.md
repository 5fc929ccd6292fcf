# pewaukee-rtwt

pewaukee-rtwt is the restricted-TWT and quieting controller of a tri-band Wi-Fi 7
access-point SoC. For each of the 6, 5 and 2.4 GHz links it walks the R-TWT
schedule against the link's TSF, cuts the A-MPDU in flight so that it ends with
its BlockAck before the next service period, and offers a quiet element for the
next beacon. For all links together it reconciles every BlockAck against the
MPDUs sent and cut, and hands unacknowledged and unsent MPDUs back to the host as
retry descriptors. It is one flat block, `pewaukee_rtwt`, in ASAP7 at 800 MHz,
with eight SRAMs and four regional clock gates.

![Routed layout of run8 without the supply straps](runs/run8_final.png)

The block is **not signed off**. The RTL is frozen (section below). run8 takes
the RTL of commit c1368b3 through scan, the clock tree, routing, fill, a
threshold-voltage ECO and GDS, and the whole sign-off has run on it in both
modes at every corner: 26 checks pass, setup and hold among them, and two
stay open (runs/run8.rst). Slew misses only at the inputs of eight lnk6 clock
leaf buffers, and clock slew at three of their flops, all on one branch net
that the tree builder ran 137 um. `make signoff` rebuilds the block from a
clean checkout and runs the command and the project's scripts in one call. The core_clk insertion delay and skew miss
their limits. The open items are listed in `signoff/pending` and in the review
table of `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit e984084. After freeze an RTL change needs a reason
from a report, a review finding or a failing test. One change has been made
since, in commit c1368b3: the bench case `models/counterexample_4` failed on
review finding L3, and link_cdc now holds the link ports from the first edge of
a core reset. The synthesized netlist of that RTL has 125,445 cells with
15,134 um2 of standard-cell area, and the eight SRAMs take 6,805 um2. At 54%
utilization and 1.3:1 this gives a core of 240.084 x 184.410 um and a die of
242.244 x 186.570 um (run7). Review finding L4 stays open in the frozen RTL
(the 7-cycle bound counted from a record's completion rather than its grant).

## Targets and results

Each figure names the run that made it. Runs are described in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 800 MHz, setup at SS with 5% OCV | sign-off setup passes in both modes at every corner after the ECO, +11.4 ps | run8, full sign-off | met |
| Hold | SS and FF | sign-off hold passes in both modes at every corner after the ECO, +0.02 ps | run8, full sign-off | met |
| Placed instances | about 50,000 | 125,445 synthesized cells; 135,067 placed cells without fill and decaps | run8, c1368b3 | open (review L5) |
| SRAMs | 8 | 8 | run7 | met |
| Outline | 1.3:1, long side east-west | die 242.244 x 186.570 um, 1.298:1 | run7, c1368b3 | met |
| Utilization | 54% | 54% after placement, 55.7% on the final database | run8 | met |
| Global route overflow | none | 0 (M2 49%, M3 42%, M4 30%) | run8 | met |
| Detailed route | no violations | 0 after eight iterations, 955,038 um of wire | run8 | met |
| core_clk insertion delay | 350 ps | 497.5 ps at SS, 376.2 ps at FF, extracted; eight tree trials, best 477.7 ps at placement | run8, final database | open |
| ctl_clk insertion delay | 420 ps | 368.5 ps at SS, 223.3 ps at FF, extracted | run8, final database | met |
| Skew within core_clk | 80 ps | 151.0 ps at SS, 134.9 ps at FF, extracted; best tree trial 87.1 ps at placement | run8, final database | open |
| Flops behind regional gates | 85% | 97.5% (14,732 of 15,113) | run8 | met |
| Scan chains | 20, at most 1,000 flops, one clock each | 20 chains, 611 to 951 flops; shift simulation passes on the final database | run8 | met |
| Static IR drop | 2% per rail | sign-off ir passes (static, ideal supplies at the M9 pins) | run8, full sign-off | met |
| SLVT share | at most 35% | 10.3% of 135,067 cells on the final database | run8 | met |
| Routing layers | M1 to M7 signals, M8 and M9 supplies | sign-off routing passes | run8, full sign-off | met |
| BlockAck interval | at most 4.0 core cycles | 3.571 | `+test=workload`, c32e4c0 | met |
| Retry interval | at most 4.0 core cycles | 4.000 | `+test=workload`, c32e4c0 | met |
| Four-state reset simulation | no control output unknown after reset | passes: none unknown in 400 cycles | `scripts/xcheck.sh` on run7's synthesized netlist, c1368b3 | met |
| Testbench | every run passes | 12 of 12 runs pass | `signoff --only lock,design,bench,mutants,coverage`, d49e202 | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 29 of 30 and 18 of 20; three survivors listed in the review table | same run, d49e202 | met |
| Coverage | 90% of lines and branches | passes | same run, d49e202 | met |
| Models | each under five minutes | message model 131 s, pipeline model 49 s (56 s with build), both at four threads | 96be014, f90e0ab | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; electrical (8 lnk6 clock leaf buffer inputs, up to 339 ps at FF against 320) and clocks (3 clock pins at 251 ps at TT against 60) are open | run8, full sign-off of the final database, 264e6dd | open |
| Rebuild | `make signoff` from a clean checkout | ran end to end in one call in 2 h 52 min (peak 45.0 GB); every stage equalled run8's | run8, clone of cfa2ef8 | met |

The cell count is about 2.5 times the plan's estimate because every held register
bit carries its own load multiplexer on ASAP7 (see runs/run1.rst). MPDU_WINDOW is
32, the value nearest the planned size.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys with read_slang, KLayout, Verilator, Icarus Verilog, Python 3
with pytest, and rumur for the Murphi models.

Detailed routing peaks at about 45 GB of memory (run8), so a machine
with 48 GB needs some swap space for it.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: reference-model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with early sign-off, and the floorplan and scan check |
| `make bench` | builds the testbench with Verilator and runs every test |
| `make model` | runs the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global`, `make place` | synthesis, floorplan with scan swap, global placement with scan stitch, detailed placement |
| `make cts`, `make groute`, `make route`, `make eco` | clock tree and its repair, global route and repair, detailed route and fill, timing repair on the routed database by threshold-voltage swaps, which need no new wires |
| `make gds`, `make views` | the GDS by KLayout, and the timing views and abstract, one corner a session |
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

# pewaukee-rtwt

pewaukee-rtwt is the restricted-TWT and quieting controller of a tri-band Wi-Fi 7
access-point SoC. For each of the 6, 5 and 2.4 GHz links it walks the R-TWT
schedule against the link's TSF, cuts the A-MPDU in flight so that it ends with
its BlockAck before the next service period, and offers a quiet element for the
next beacon. For all links together it reconciles every BlockAck against the
MPDUs sent and cut, and hands unacknowledged and unsent MPDUs back to the host as
retry descriptors. It is one flat block, `pewaukee_rtwt`, in ASAP7 at 800 MHz,
with eight SRAMs and four regional clock gates.

![Placement of run4, flops coloured by unit](runs/run4_place.png)

The block is **not signed off**. The RTL is not frozen, and the design has been
taken to detailed placement only. The open items are listed in
`signoff/pending` and in the review table of `doc/design_review.rst`.

## Targets and results

Each figure names the run that made it. Runs are described in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 800 MHz, setup at SS with 5% OCV | WNS +1.35 ps, TNS 0 after placement, ideal clock | run4, 7f89221 | met at placement, open at sign-off |
| Hold | SS and FF | -3.85 ps at FF after placement, before hold repair | run4, 7f89221 | open |
| Placed instances | about 50,000 | 125,273 cells and 5,997 taps | run4, 7f89221 | open |
| SRAMs | 8 | 8 | run4 | met |
| Outline | 1.3:1, long side east-west | die 240.30 x 184.95 um, 1.299:1 | run4 | met |
| Utilization | 54% | 54% | run4 | met |
| core_clk insertion delay | 350 ps | no clock tree yet | | open |
| ctl_clk insertion delay | 420 ps | no clock tree yet | | open |
| Skew within core_clk | 80 ps | no clock tree yet | | open |
| Flops behind regional gates | 85% | no clock report yet | | open |
| Static IR drop | 2% per rail | hand estimate 0.93% in doc/physical.rst; sign-off check not run | run3 | open |
| SLVT share | at most 35% | 8.6% after placement | run4 | met so far |
| Routing layers | M1 to M7 signals, M8 and M9 supplies | checked on the placed database by scripts/check_floorplan.py | run4 | met so far |
| BlockAck interval | at most 4.0 core cycles | 3.571 | `+test=workload`, 7f89221 | met |
| Retry interval | at most 4.0 core cycles | 4.000 | `+test=workload`, 7f89221 | met |
| Four-state reset simulation | no control output unknown after reset | fails: link crossing handshakes stay unknown (review L9) | `scripts/xcheck.sh` on run4's netlist | open |
| Testbench | every run passes | 10 of 11 runs pass; `+test=models` fails on review items L1 and L3 | `signoff --only bench`, 7f89221 | open |

The cell count is about 2.5 times the plan's estimate because every held register
bit carries its own load multiplexer on ASAP7 (see runs/run1.rst). MPDU_WINDOW is
32, the value nearest the planned size.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only
SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, Python 3
with pytest, and rumur for the Murphi models.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: reference-model tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement with early sign-off, and the floorplan and scan check |
| `make bench` | builds the testbench with Verilator and runs every test |
| `make model` | runs the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make global`, `make place` | flow stages, each saving its database under `build/flow` |
| `make signoff` | the whole flow and every sign-off check |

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

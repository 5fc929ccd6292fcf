# pewaukee-rtwt

pewaukee-rtwt is the restricted-TWT and quieting controller of a tri-band Wi-Fi 7
access-point SoC. For each of the 6, 5 and 2.4 GHz links it walks the R-TWT
schedule against the link's TSF, cuts the A-MPDU in flight so that it ends with
its BlockAck before the next service period, and offers a quiet element for the
next beacon. For all links together it reconciles every BlockAck against the
MPDUs sent and cut, and hands unacknowledged and unsent MPDUs back to the host as
retry descriptors. It is one flat block, `pewaukee_rtwt`, in ASAP7 at 800 MHz,
with eight SRAMs and four regional clock gates.

![Placement of run1, flops coloured by unit](runs/run1_place.png)

The block is **not signed off**. The RTL is not frozen, and the design has been
taken to detailed placement only.

## Targets and results

Each figure names the run that made it. Runs are described in `runs/`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 800 MHz, setup at SS with 5% OCV | WNS -334.8 ps after placement, ideal clock | run1, after 3568583 | open |
| Hold | SS and FF | -6.7 ps after placement, ideal clock | run1 | open |
| Placed instances | about 50,000 | 124,903 cells, 5,277 taps | run1 | open |
| SRAMs | 8 | 8 | run1 | met |
| Outline | 1.3:1, long side east-west | 230.1 x 177.1 um die, 1.299:1 | run1 | met |
| Utilization | 54% | 59% | run1 | open |
| core_clk insertion delay | 350 ps | no clock tree yet | | open |
| ctl_clk insertion delay | 420 ps | no clock tree yet | | open |
| Skew within core_clk | 80 ps | no clock tree yet | | open |
| Flops behind regional gates | 85% | no clock report yet | | open |
| Static IR drop | 2% per rail | not run | | open |
| SLVT share | at most 35% | 9.8% after placement | run1 | met so far |
| Routing layers | M1 to M7 signals, M8 and M9 supplies | set in the flow | | set |
| BlockAck interval | at most 4.0 core cycles | see the bench record | | open |
| Retry interval | at most 4.0 core cycles | see the bench record | | open |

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

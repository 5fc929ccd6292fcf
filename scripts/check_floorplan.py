# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin, macro and scan targets on a placed database
# ----------------------------------------------------------------------------
#
# openroad -python -exit scripts/check_floorplan.py DATABASE [SETTINGS]

import os
import re
import sys

from openroad import Design, Tech

os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
HALO_UM = 2.0
CHAINS = 20
CHAIN_LENGTH = 1000
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"
SLVT_SHARE = 35.0

MACRO_COUNTS = {
    "fakeram7_128x64": 3,
    "fakeram7_64x256": 3,
    "fakeram_256x64": 1,
    "fakeram7_256x32": 1,
}

# Port groups and their edges
PORT_EDGES = [
    (r"^(desc_|retry_)", "north"),
    (r"^(axil_|quiet[652]_|ctl_clk_out$|ctl_rst_n$)", "west"),
    (r"^lnk[652]_", "east"),
    (r"^(core_clk$|core_rst_n$|test_mode$|scan_)", "south"),
]

# Bands stacked north to south on the east edge, and for the stacked macros
LINK_ORDER = ["lnk6", "lnk5", "lnk2"]

# Full-height zones, x edges on the 197 um reference core, reported and not judged
ZONES = [
    ("west column", 0, 22),
    ("west centre", 22, 50),
    ("retry and ingress", 52, 88),
    ("reconciliation", 90, 124),
    ("scoreboard column", 126, 161),
    ("east column", 163, 197),
]
ZONE_LIMIT = 60.0

# Synchronizer stages stay out of the chains
SYNCHRONIZER = re.compile(r"u_sync_|u_clk_rst\.u_rst_")

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------------
# Database, Liberty and constraints
# ----------------------------------------------------------------------------

if len(sys.argv) < 2:
    print("usage: openroad -python -exit scripts/check_floorplan.py DATABASE [SETTINGS]")
    sys.exit(2)
database = sys.argv[1]
settings = sys.argv[2] if len(sys.argv) > 2 else "flow/scripts/settings.tcl"

tech = Tech()
design = Design(tech)
design.readDb(database)
design.evalTclString("source flow/scripts/libraries.tcl")
design.evalTclString("read_sdc " + os.environ.get("FLOW_SDC", "flow/sdc/flow.sdc"))

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
# Filler and decap cells, placed after routing, take no part in the targets
fill_prefixes = ("FILLER", "DECAP")
instances = [inst for inst in block.getInsts()
             if not inst.getMaster().getName().startswith(fill_prefixes)]
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

die_width = die[2] - die[0]
die_height = die[3] - die[1]
check(abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE,
      f"outline {die_width:.2f} x {die_height:.2f} um is {die_width / die_height:.3f}:1, "
      f"target {ASPECT} +/- {ASPECT_TOLERANCE}, long side east-west")

core_area = (core[2] - core[0]) * (core[3] - core[1])
used_area = 0.0
for inst in instances:
    master = inst.getMaster()
    used_area += um(master.getWidth()) * um(master.getHeight())
utilization = 100.0 * used_area / core_area
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization {utilization:.1f}% (cells, taps and macros over the core), "
      f"target {UTILIZATION}% +/- {UTILIZATION_TOLERANCE}")

core_width = core[2] - core[0]
core_height = core[3] - core[1]
for zone, west, east in ZONES:
    low = core[0] + west * core_width / 197.0
    high = core[0] + east * core_width / 197.0
    zone_area = 0.0
    for inst in instances:
        cell_box = box_um(inst.getBBox())
        overlap = max(0.0, min(cell_box[2], high) - max(cell_box[0], low))
        zone_area += overlap * (cell_box[3] - cell_box[1])
    print(f"INFO zone {zone} x {low - core[0]:.1f} to {high - core[0]:.1f} um: "
          f"{100.0 * zone_area / ((high - low) * core_height):.1f}% used (planned at {ZONE_LIMIT:.0f}% at most)")

standard = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
slvt = [inst for inst in standard if inst.getMaster().getName().endswith("_ASAP7_75t_SL")]
check(100.0 * len(slvt) <= SLVT_SHARE * len(standard),
      f"SLVT cells {100.0 * len(slvt) / len(standard):.1f}% of {len(standard)}, limit {SLVT_SHARE:.0f}%")

unplaced = [inst.getName() for inst in instances if not inst.isPlaced()]
check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

counts = {}
for macro in macros:
    name = macro.getMaster().getName()
    counts[name] = counts.get(name, 0) + 1
check(counts == MACRO_COUNTS, f"SRAM macros {counts}")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


for macro in macros:
    name = macro.getName()
    box = box_um(macro.getBBox())
    check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
          f"{name} fixed in place ({macro.getPlacementStatus()})")
    check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
          f"{name} inside the core")
    others = [other.getName() for other in macros if other is not macro and overlaps(box, box_um(other.getBBox()))]
    check(not others, f"{name} overlaps no other macro {others}")

    orientation = macro.getOrient()
    check(orientation in ("R0", "MY"), f"{name} orientation {orientation} is R0 or MY")

    # The pins lie on the west edge in R0 and the east edge in MY
    pin_x = []
    logic_x = []
    for iterm in macro.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pin_x.append(um(iterm.getBBox().xMin()))
        for other in net.getITerms():
            if other.getInst() is not macro and not other.getInst().getMaster().isBlock():
                cell_box = box_um(other.getInst().getBBox())
                logic_x.append((cell_box[0] + cell_box[2]) / 2)
    centre = (box[0] + box[2]) / 2
    pins_west = sum(pin_x) / len(pin_x) < centre if pin_x else False
    logic_west = sum(logic_x) / len(logic_x) < centre if logic_x else False
    check(pin_x and logic_x and pins_west == logic_west,
          f"{name} pins face its logic (pins {'west' if pins_west else 'east'}, "
          f"logic {'west' if logic_west else 'east'})")

    # The halo is kept by cutting the rows, so no cell can be legalized into
    # it. Rows are judged because a global placement is not legal yet.
    halo = (box[0] - HALO_UM + 0.001, box[1] - HALO_UM + 0.001, box[2] + HALO_UM - 0.001, box[3] + HALO_UM - 0.001)
    rows_inside = [row.getName() for row in block.getRows() if overlaps(halo, box_um(row.getBBox()))]
    check(not rows_inside, f"{name} keeps its {HALO_UM} um halo free of rows ({len(rows_inside)} rows inside)")


def macro_y(pattern):
    found = [macro for macro in macros if pattern in macro.getName()]
    return box_um(found[0].getBBox())[1] if len(found) == 1 else None


for kind in ("u_scoreboard_", "u_sched_engine_"):
    heights = [macro_y(kind + link) for link in LINK_ORDER]
    check(None not in heights and heights == sorted(heights, reverse=True),
          f"{kind}* stacked north to south as {', '.join(LINK_ORDER)}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def edge_of(box):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


pins = {}
unplaced_ports = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box_um(bpin.getBBox()) for bpin in bterm.getBPins()]
    if not boxes or any(bpin.getPlacementStatus() == "NONE" for bpin in bterm.getBPins()):
        unplaced_ports.append(bterm.getName())
    else:
        pins[bterm.getName()] = boxes[0]
check(not unplaced_ports, f"every port placed ({len(unplaced_ports)} unplaced)")

misplaced = []
for name, box in pins.items():
    expected = [edge for pattern, edge in PORT_EDGES if re.search(pattern, name)]
    if len(expected) != 1 or edge_of(box) != expected[0]:
        misplaced.append(f"{name} on {edge_of(box)}")
check(not misplaced, f"ports on their edges ({len(misplaced)} misplaced: {', '.join(misplaced[:4])})")

bands = []
for link in LINK_ORDER:
    heights = [(box[1] + box[3]) / 2 for name, box in pins.items() if name.startswith(link + "_")]
    bands.append((min(heights), max(heights)) if heights else None)
ordered = None not in bands and all(bands[i][0] > bands[i + 1][1] for i in range(len(bands) - 1))
check(ordered, f"east groups north to south as {', '.join(LINK_ORDER)}")

south = sorted((box[0], name) for name, box in pins.items() if edge_of(box) == "south")
check(south and south[0][1] == "core_clk", "core_clk at the west end of the south edge")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDFH")}
check(scan_flops, f"{len(scan_flops)} scan flops")

plain_synchronizers = [name for name in scan_flops if SYNCHRONIZER.search(name)]
check(not plain_synchronizers, f"no synchronizer stage is a scan flop ({len(plain_synchronizers)})")

clock_of = {}
clocks = design.evalTclString("join [lmap clock [all_clocks] {get_name $clock}] { }").split()
for clock in clocks:
    names = design.evalTclString(
        f"join [lmap cell [all_registers -clock {clock} -cells] {{[sta::sta_to_db_inst $cell] getName}}] \"\\n\"")
    for name in names.split("\n"):
        if name in scan_flops:
            clock_of.setdefault(name, set()).add(clock)


def through_buffers(net):
    """The nets reached from a net through buffers and inverters, itself first."""
    found = [net]
    for reached in found:
        for iterm in reached.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if iterm.isInputSignal() and (design.isBuffer(master) or design.isInverter(master)):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None and output.getNet() not in found:
                        found.append(output.getNet())
    return found


def scan_loads(net):
    return [iterm.getInst() for reached in through_buffers(net) for iterm in reached.getITerms()
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in scan_flops]


def ends_at(net, port):
    return any(bterm.getName() == port for reached in through_buffers(net) for bterm in reached.getBTerms())


stitched = set()
chain_count = 0
for index in range(CHAINS):
    head = block.findBTerm(f"scan_in[{index}]")
    net = head.getNet() if head else None
    order = []
    broken = None
    while net is not None:
        loads = scan_loads(net)
        if not loads:
            break
        if len(loads) > 1:
            broken = f"{net.getName()} feeds {len(loads)} SI pins"
            break
        flop = loads[0]
        if flop.getName() in stitched:
            broken = f"{flop.getName()} met twice"
            break
        order.append(flop.getName())
        stitched.add(flop.getName())
        net = flop.findITerm("QN").getNet()
    closed = net is not None and ends_at(net, f"scan_out[{index}]")
    if order:
        chain_count += 1
    domains = set()
    for name in order:
        domains |= clock_of.get(name, {"none"})
    check(order and broken is None and closed,
          f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({len(order)} flops"
          f"{', ' + broken if broken else ''})")
    check(len(order) <= CHAIN_LENGTH, f"chain {index} holds at most {CHAIN_LENGTH} flops")
    check(len(domains) == 1 and "none" not in domains,
          f"chain {index} within one clock domain ({', '.join(sorted(domains))})")

check(chain_count == CHAINS, f"{chain_count} chains, target {CHAINS}")
loose = set(scan_flops) - stitched
check(not loose, f"every scan flop in a chain ({len(loose)} left out)")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

text = open(settings).read()
found = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)\s+-clock\s+M(\d+)-M(\d+)", text)
check(found is not None, f"{settings} sets the signal and clock routing layers")
if found:
    top = max(int(found.group(2)), int(found.group(4)))
    check(top <= TOP_SIGNAL_LAYER, f"signals and clocks route on M{top} at most, limit M{TOP_SIGNAL_LAYER}")

# Signal wires and ports above M7 are judged by signoff's routing check
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
        check(layers == {SUPPLY_LAYER}, f"supply pin {bterm.getName()} on {SUPPLY_LAYER} ({', '.join(sorted(layers))})")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print(f"CHECK_FLOORPLAN {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)

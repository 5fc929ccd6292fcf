#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mtbf.py
# Synchronizer failure rate of every crossing at SS
# ----------------------------------------------------------------------------

import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_HOME = os.environ.get("ASAP7_PDK", "/opt/pdk/asap7")
LIBERTY_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"

SECONDS_PER_YEAR = 365.25 * 24 * 3600

# SS corner and the edges of the simulation
VDD = 0.63
TEMPERATURE = 100
CLOCK_EDGE_PS = 700.0
CLOCK_SLEW_PS = 40.0
EDGE_SLEW_PS = 20.0
OUTPUT_LOAD_FF = 1.44

# ----------------------------------------------------------------------------
# Clocks, func.sdc
# ----------------------------------------------------------------------------

# Period and setup uncertainty in ps
CLOCKS = {"core_clk": (1250.0, 38.0),
          "ctl_clk":  (2500.0, 75.0),
          "lnk6_clk": (1562.5, 47.0),
          "lnk5_clk": (3125.0, 94.0),
          "lnk2_clk": (6250.0, 188.0)}
LINKS = ("lnk6", "lnk5", "lnk2")

# No reset rate is specified, so every reset input is taken at this rate,
# far above any real one
RESETS_PER_S = 1000.0

# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(library, cell):
    text = read_text(f"{LIBERTY_DIR}/{library}")
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"mtbf: {cell} not in {library}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def block_after(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    return text[start:]


def timing_table(cell, pin, related, timing_type, table):
    pin_text = block_after(cell, cell.index(f"pin ({pin})"))
    for match in re.finditer(r"timing \(\)", pin_text):
        group = block_after(pin_text, match.start())
        if f'related_pin : "{related}"' in group and f"timing_type : {timing_type};" in group:
            body = block_after(group, group.index(table))
            index_1 = [float(x) for x in re.search(r'index_1 \("([^"]+)"\)', body).group(1).split(",")]
            index_2 = [float(x) for x in re.search(r'index_2 \("([^"]+)"\)', body).group(1).split(",")]
            rows = re.findall(r'"([-\d.,\s]+)"', body.split("values")[1])
            values = [[float(x) for x in row.split(",")] for row in rows]
            return index_1, index_2, values
    sys.exit(f"mtbf: no {timing_type} {table} from {related} on {pin}")


def interpolate(table, first, second):
    index_1, index_2, values = table

    def bracket(index, x):
        for position in range(len(index) - 1):
            if x <= index[position + 1]:
                return position, (x - index[position]) / (index[position + 1] - index[position])
        return len(index) - 2, 1.0

    row, row_weight = bracket(index_1, first)
    column, column_weight = bracket(index_2, second)
    low = values[row][column] * (1 - column_weight) + values[row][column + 1] * column_weight
    high = values[row + 1][column] * (1 - column_weight) + values[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def largest_setup(cell, slew_limit):
    worst = 0.0
    for table in ("rise_constraint", "fall_constraint"):
        index_1, index_2, values = timing_table(cell, "D", "CLK", "setup_rising", table)
        for row, data_slew in enumerate(index_1):
            for column, clock_slew in enumerate(index_2):
                if data_slew <= slew_limit and clock_slew <= slew_limit:
                    worst = max(worst, values[row][column])
    return worst


def clock_to_output_liberty(cell):
    return max(interpolate(timing_table(cell, "QN", "CLK", "rising_edge", table), CLOCK_SLEW_PS, OUTPUT_LOAD_FF)
               for table in ("cell_rise", "cell_fall"))


def inverter_delay(input_slew, load):
    cell = cell_text("asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "INVx1_ASAP7_75t_R")
    return max(interpolate(timing_table(cell, "Y", "A", "combinational", table), input_slew, load)
               for table in ("cell_rise", "cell_fall"))

# ----------------------------------------------------------------------------
# Transistor-level characterization
# ----------------------------------------------------------------------------

# The kit's flops are simulated from their extracted netlists with the SS
# model cards. ngspice runs BSIM-CMG through OSDI, which wants N instances
# without the W parameter, so the netlist is rewritten on the way in.
def extract_cell(netlist, cell, directory):
    lines = read_text(f"{PDK_HOME}/netlist/{netlist}").splitlines()
    start = lines.index(f"* Design:\t{cell}")
    end = lines.index(f"* End of included file {cell}.pex.sp.pxi", start)
    body = []
    for line in lines[start:end + 2]:
        if re.match(r"M\d", line):
            line = "N" + re.sub(r" W=\S+", "", line)
        body.append(line)
    path = f"{directory}/{cell}.sp"
    with open(path, "w") as handle:
        handle.write("\n".join(body) + "\n")
    return path


# D races the clock, with reset and set held off
INSTANCES = {
    "DFFHQNx1_ASAP7_75t_L":
        "X1 vss vdd clk edge qn DFFHQNx1_ASAP7_75t_L",
    "DFFASRHQNx1_ASAP7_75t_L":
        "X1 vss vdd clk edge vdd vdd qn DFFASRHQNx1_ASAP7_75t_L",
}


# One clock edge at 50 ps sets QN high, and the edge under test at 700 ps
# races the rising D. QN falls when the flop captures, and the last time it
# passes 10% of VDD is the resolution time. DFFASRHQNx1 takes QN past VDD/2
# while its latch still hangs, so the half-supply crossing would stop growing.
def deck(cell, netlist_path, edge_ps):
    clock_mid = CLOCK_EDGE_PS + CLOCK_SLEW_PS / 2
    return f"""* {cell} resolution at SS
.option temp={TEMPERATURE} reltol=1e-4 trtol=1
.include {PDK_HOME}/models/ngspice/7nm_SS.pm
.include {netlist_path}
VDD vdd 0 {VDD}
VSS vss 0 0
VCLK clk 0 PWL(0 0 50p 0 {50 + CLOCK_SLEW_PS}p {VDD} 350p {VDD} {350 + CLOCK_SLEW_PS}p 0
+ {CLOCK_EDGE_PS}p 0 {CLOCK_EDGE_PS + CLOCK_SLEW_PS}p {VDD})
VEDGE edge 0 PWL(0 0 {edge_ps:.12f}p 0 {edge_ps + EDGE_SLEW_PS:.12f}p {VDD})
{INSTANCES[cell]}
CLOAD qn 0 {OUTPUT_LOAD_FF}f
.tran 0.1p 1400p 0 0.2p
.control
run
meas tran resolved when v(qn)={0.1 * VDD} fall=LAST
meas tran crossed when v(qn)={VDD / 2} fall=LAST
meas tran final find v(qn) at=1399p
.endc
.end
""", clock_mid


def clock_to_output(cell, netlist_path, directory, edge_ps, tag, level="resolved"):
    text, clock_mid = deck(cell, netlist_path, edge_ps)
    path = f"{directory}/{tag}.sp"
    with open(path, "w") as handle:
        handle.write(text)
    result = subprocess.run(["ngspice", "-b", path], capture_output=True, text=True, cwd=directory,
                            env=dict(os.environ, OMP_NUM_THREADS="1"))
    final = re.search(r"^final\s*=\s*(\S+)", result.stdout, re.M)
    resolved = re.search(rf"^{level}\s*=\s*(\S+)", result.stdout, re.M)
    if not final:
        sys.exit(f"mtbf: ngspice failed on {path}\n{result.stderr[-2000:]}")
    if float(final.group(1)) > VDD / 2:
        return None
    return float(resolved.group(1)) * 1e12 - clock_mid


# The edge time at which the flop balances is found by bisection, eight
# probes a round, and the resolution time is sampled from 1e-14 to 1e-17 s
# before it. Time-step noise leaves the bisection up to a few 1e-17 s off the
# true balance, so the fit is t = a - tau ln(d + offset), with the offset
# fitted too.
def characterize(cell, netlist, directory, pool):
    netlist_path = extract_cell(netlist, cell, directory)
    probes = 8

    nominal = clock_to_output(cell, netlist_path, directory, CLOCK_EDGE_PS - 100.0, f"{cell}_nominal")
    half_supply = clock_to_output(cell, netlist_path, directory, CLOCK_EDGE_PS - 100.0, f"{cell}_nominal",
                                  "crossed")

    early, late = CLOCK_EDGE_PS - 60.0, CLOCK_EDGE_PS + 60.0
    if (clock_to_output(cell, netlist_path, directory, early, f"{cell}_early") is None
            or clock_to_output(cell, netlist_path, directory, late, f"{cell}_late") is not None):
        sys.exit(f"mtbf: {cell} has no balance point within 60 ps of the clock edge")
    while late - early > 1e-9:
        points = [early + (late - early) * (index + 1) / (probes + 1) for index in range(probes)]
        results = list(pool.map(
            lambda index: clock_to_output(cell, netlist_path, directory, points[index], f"{cell}_{index}"),
            range(probes)))
        for point, result in zip(points, results):
            if result is None:
                late = point
                break
            early = point

    distances = [10 ** (-exponent / 2) for exponent in range(28, 35)]
    times = list(pool.map(
        lambda index: clock_to_output(cell, netlist_path, directory, early - distances[index] * 1e12,
                                      f"{cell}_fit{index}"),
        range(len(distances))))
    if None in times:
        sys.exit(f"mtbf: {cell} did not capture on the fitted side")

    def line(offset):
        logs = [math.log(distance + offset) for distance in distances]
        mean_log = sum(logs) / len(logs)
        mean_time = sum(times) / len(times)
        tau = -(sum((x - mean_log) * (y - mean_time) for x, y in zip(logs, times))
                / sum((x - mean_log) ** 2 for x in logs))
        intercept = mean_time + tau * mean_log
        error = sum((y - (intercept - tau * x)) ** 2 for x, y in zip(logs, times))
        return error, tau, intercept, offset, max(abs(y - (intercept - tau * x)) for x, y in zip(logs, times))

    offsets = [0.0] + [10 ** (-20 + step / 50) for step in range(201)]
    _, tau, intercept, offset, residual = min(line(offset) for offset in offsets)
    if tau <= 0:
        sys.exit(f"mtbf: {cell} gave a tau of {tau:.2f} ps")

    # A capture that resolves after t_b needs the edge within
    # exp((a - t_b) / tau) of the balance point. Taken on both sides, that is
    # T0 exp(-t_b / tau) of the lecture, with T0 = 2 exp(a / tau).
    t0_ps = 2 * math.exp(intercept / tau) * 1e12
    return {"tau": tau, "t0": t0_ps, "nominal": nominal, "half_supply": half_supply,
            "residual": residual, "offset": offset,
            "points": list(zip(distances, times))}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def crossings():
    rows = []
    for link in LINKS:
        link_clock = f"{link}_clk"
        item_rate = 1e12 / CLOCKS[link_clock][0]
        rows += [
            (link, "MPDU event write pointer",   4, "core_clk", "sync_2ff",  item_rate),
            (link, "MPDU event read pointer",    4, link_clock, "sync_2ff",  item_rate),
            (link, "BlockAck beat write pointer", 4, "core_clk", "sync_2ff", item_rate),
            (link, "BlockAck beat read pointer", 4, link_clock, "sync_2ff",  item_rate),
            (link, "cut write pointer",          3, link_clock, "sync_2ff",  item_rate),
            (link, "cut read pointer",           3, "core_clk", "sync_2ff",  item_rate),
            (link, "finished END count",         5, link_clock, "sync_2ff",  item_rate),
            (link, "link request and answer",    2, "core_clk", "sync_2ff",  4 * RESETS_PER_S),
            (link, "core request and answer",    2, link_clock, "sync_2ff",  4 * RESETS_PER_S),
            (link, "link reset level",           1, "core_clk", "sync_2ff",  2 * RESETS_PER_S),
            (link, "core reset release",         1, link_clock, "rst_sync", RESETS_PER_S),
        ]
    for port, clock in (("core_rst_n", "core_clk"), ("ctl_rst_n", "ctl_clk"), ("lnk6_rst_n", "lnk6_clk"),
                        ("lnk5_rst_n", "lnk5_clk"), ("lnk2_rst_n", "lnk2_clk")):
        rows.append(("port", f"{port} release", 1, clock, "rst_sync", RESETS_PER_S))
    return rows


# Natural logarithm of the MTBF in years, because the longer ones overflow
def log_mtbf_years(period_ps, available_ps, flop, rate_per_s, tau=None):
    tau = tau or flop["tau"]
    return (math.log(period_ps / flop["t0"]) + available_ps / tau
            - math.log(rate_per_s) - math.log(SECONDS_PER_YEAR))


def scientific(log_value):
    exponent = math.floor(log_value / math.log(10))
    return f"{math.exp(log_value - exponent * math.log(10)):.2f}e{exponent:+d}"


def main():
    if not shutil.which("ngspice"):
        sys.exit("mtbf: ngspice not found")
    if not os.path.isfile(f"{PDK_HOME}/models/osdi/bsimcmg.osdi"):
        sys.exit(f"mtbf: no BSIM-CMG OSDI model under {PDK_HOME}")

    # Liberty figures
    data_cell = cell_text("asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_L")
    reset_cell = cell_text("asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "DFFASRHQNx1_ASAP7_75t_L")
    inverter = inverter_delay(40.0, OUTPUT_LOAD_FF)
    setup = {"sync_2ff": largest_setup(data_cell, 80.0), "rst_sync": largest_setup(reset_cell, 80.0)}
    liberty_clock_to_output = {"sync_2ff": clock_to_output_liberty(data_cell),
                               "rst_sync": clock_to_output_liberty(reset_cell)}

    # Simulated constants
    directory = tempfile.mkdtemp(prefix="mtbf_")
    with open(f"{directory}/.spiceinit", "w") as handle:
        handle.write(f"osdi {PDK_HOME}/models/osdi/bsimcmg.osdi\n")
    with ThreadPoolExecutor(8) as pool:
        flops = {"sync_2ff": characterize("DFFHQNx1_ASAP7_75t_L", "asap7sc7p5t_28_L.sp", directory, pool),
                 "rst_sync": characterize("DFFASRHQNx1_ASAP7_75t_L", "asap7sc7p5t_28_L.sp", directory, pool)}
    shutil.rmtree(directory)

    print(f"Flop constants at SS ({VDD} V, {TEMPERATURE} C), clock slew {CLOCK_SLEW_PS:.0f} ps, "
          f"edge slew {EDGE_SLEW_PS:.0f} ps, load {OUTPUT_LOAD_FF} fF")
    print("Flop                       tau (ps)  T0 (ps)   t_pd 10%  t_pd 50%  t_pd lib  W (ps)    "
          "fit error (ps)  offset (s)")
    for kind, name in (("sync_2ff", "DFFHQNx1_ASAP7_75t_L"), ("rst_sync", "DFFASRHQNx1_ASAP7_75t_L")):
        flop = flops[kind]
        window = flop["t0"] * math.exp(-flop["nominal"] / flop["tau"])
        print(f"{name:<25s}  {flop['tau']:8.2f}  {flop['t0']:8.1f}  {flop['nominal']:8.1f}  "
              f"{flop['half_supply']:8.1f}  {liberty_clock_to_output[kind]:8.1f}  {window:8.3f}  "
              f"{flop['residual']:8.2f}  {flop['offset']:.1e}")
    for kind in ("sync_2ff", "rst_sync"):
        print(f"  {kind} fit: " + ", ".join(f"{distance:.0e} s {time:.1f} ps" for distance, time in flops[kind]["points"]))
    print(f"INVx1_ASAP7_75t_R between the stages: {inverter:.1f} ps")
    print()

    # Resolution time
    rows = crossings()
    print("Clock     Flop      T (ps)   u (ps)   t_pd    t_inv   t_su    t_r (ps)  t_r/tau")
    available = {}
    for clock, (period, uncertainty) in CLOCKS.items():
        for kind in ("sync_2ff", "rst_sync"):
            if not any(row[3] == clock and row[4] == kind for row in rows):
                continue
            flop = flops[kind]
            settle = period - uncertainty - inverter - setup[kind]
            available[clock, kind] = settle
            resolution = settle - flop["nominal"]
            print(f"{clock:<8s}  {kind:<8s}  {period:7.1f}  {uncertainty:6.1f}  {flop['nominal']:6.1f}  "
                  f"{inverter:6.1f}  {setup[kind]:6.1f}  {resolution:8.1f}  {resolution / flop['tau']:7.2f}")
    print()

    # Crossings
    print("Link  Crossing                      Bits  Sampled on  Flop      lambda (1/s)  MTBF (years)")
    for link, name, bits, clock, kind, rate in rows:
        log_years = log_mtbf_years(CLOCKS[clock][0], available[clock, kind], flops[kind], rate)
        print(f"{link:<4s}  {name:<28s}  {bits:4d}  {clock:<10s}  {kind:<8s}  {rate:12.3g}  "
              f"{scientific(log_years):>12s}")
    print()

    # Block figure, the failure rates summed from the shortest MTBF up
    def block_log_years(scale):
        logs = sorted(log_mtbf_years(CLOCKS[clock][0], available[clock, kind], flops[kind], rate,
                                     flops[kind]["tau"] * scale)
                      for _, _, _, clock, kind, rate in rows)
        return logs[0] - math.log(sum(math.exp(logs[0] - value) for value in logs))

    print(f"Block MTBF: {scientific(block_log_years(1.0))} years")

    # Sensitivity to tau, with T0 held
    low, high = 1.0, 10.0
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if block_log_years(middle) > math.log(1000.0) else (low, middle)
    print(f"Block MTBF falls to 1000 years when tau grows by a factor of {low:.2f} "
          f"({flops['sync_2ff']['tau'] * low:.1f} ps for sync_2ff), with T0 held")


if __name__ == "__main__":
    main()

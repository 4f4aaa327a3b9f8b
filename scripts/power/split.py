#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

MACRO_CELLS = ("fakeram_256x64", "turda_adc")
GROUPS = ("clock network", "registers", "combinational", "memories and macro", "leakage")

# gating budget, in uW at TT and 1 GHz: an SDFHx1 clock pin and a closed gate
CLOCK_PIN_UW = 1.36
CLOSED_GATE_UW = 1.8
# registers a gate, as a leaf of the clock tree
GATE_FANOUT = 32
IDLE_SHARE = 0.10
CANDIDATE_UNITS = ("u_stats", "u_sram_port", "u_access", "u_event", "u_dmap", "u_class", "u_shadow")
FALLING_EDGE = re.compile(r"^(SDFL|DFFL)")


def fail(message):
    print(f"FAIL power_split: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# file list of the gate-level run
def write_files(args):
    with open(args.design_json) as handle:
        design = json.load(handle)
    bench = design["bench"]["files"]
    models = os.path.join(os.path.dirname(os.path.dirname(design["files"][0])), "models")
    model_files = sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith((".v", ".sv")))
    if not model_files:
        fail(f"no macro models in {models}")
    for path in [args.netlist, args.cells] + model_files + bench:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        print(path)


# toggle counts of the nets in one scope of a SAIF file
def write_nets(args):
    scope = args.scope.split("/")
    duration = None
    timescale = None
    path = []
    in_net = False
    rows = []
    net_line = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TC|IG|TB|TZ)\s+\d+\))+)\)$")
    with open(args.saif) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                timescale = line[len("(TIMESCALE"):].rstrip(")").replace(" ", "")
            elif line.startswith("(INSTANCE"):
                path.append(unescape(line.split(None, 1)[1]))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif path:
                    path.pop()
            elif in_net:
                match = net_line.match(line)
                if not match:
                    fail(f"{args.saif}:{number}: cannot read '{line[:80]}'")
                if path != scope:
                    continue
                values = dict(re.findall(r"\((T0|T1|TX|TC|IG|TB|TZ)\s+(\d+)\)", match.group(2)))
                high, low = int(values.get("T1", 0)), int(values.get("T0", 0))
                duty = high / (high + low) if high + low else 0.5
                rows.append((unescape(match.group(1)), int(values.get("TC", 0)), duty))
            elif not line.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME",
                                      "(DIVIDER", "(DATE", "(VENDOR", "(VERSION")):
                fail(f"{args.saif}:{number}: cannot read '{line[:80]}'")
    # the simulation's finest precision sets the time scale: 1 ps, or 1 fs where a model
    # asks for it (the 1.1 GHz grade's ADC model)
    scales_ps = {"1ps": 1.0, "100fs": 0.1, "10fs": 0.01, "1fs": 0.001}
    if timescale not in scales_ps:
        fail(f"{args.saif}: time scale {timescale}, where one of {', '.join(scales_ps)} is read")
    if not duration or not rows:
        fail(f"{args.saif}: no duration or no nets under {args.scope}")
    duration_ps = duration * scales_ps[timescale]
    print("net\ttoggles\tduty\tduration_ps")
    for name, toggles, duty in rows:
        print(f"{name}\t{toggles}\t{duty:.6f}\t{duration_ps:.3f}")


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != list(columns):
            fail(f"{path}: header is not {' '.join(columns)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, where {len(header)} are read")
            rows.append(dict(zip(header, fields)))
    return rows


def number(row, key, path):
    try:
        value = float(row[key])
    except ValueError:
        fail(f"{path}: {key} of {row.get('instance', row.get('net'))} is '{row[key]}'")
    # internal power may be slightly negative, where a cell's tables give back charge
    if not math.isfinite(value):
        fail(f"{path}: {key} of {row.get('instance', row.get('net'))} is {value}")
    return value


def unit_of(name):
    match = re.match(r"^(u_[a-z_]+)(\[\d+\])?(\.|$)", name)
    return match.group(1) if match else None


# cells without a unit prefix (repair, hold and port buffers), by the units of what they drive
def attribute(instances):
    loads = {name: row["loads"].split() for name, row in instances.items()}
    drivers = collections.defaultdict(list)
    for name, sinks in loads.items():
        for sink in sinks:
            drivers[sink].append(name)

    def reached(start, edges, named=None):
        units = collections.Counter()
        seen = {start}
        frontier = [start]
        while frontier:
            following = []
            for name in frontier:
                for other in edges.get(name, ()):
                    if other in seen:
                        continue
                    seen.add(other)
                    unit = unit_of(other)
                    if unit:
                        units[unit] += 1
                        if named is not None:
                            named.add(other)
                    elif other in instances:
                        following.append(other)
            frontier = following
        return units

    def rising_register(name):
        row = instances.get(name)
        return (row is not None and row["sequential"] == "1" and row["clock"] == "wclk"
                and not row["cell"].startswith("ICG") and not FALLING_EDGE.match(row["cell"]))

    units = {}
    gateable = set()
    for name, row in instances.items():
        unit = unit_of(name)
        if unit is None and row["clock_net"] == "1" and not row["cell"].startswith("ICG"):
            named = set()
            downstream = reached(name, loads, named)
            unit = next(iter(downstream)) if len(downstream) == 1 else "clock tree"
            if len(downstream) == 1 and all(rising_register(other) for other in named):
                gateable.add(name)
        elif unit is None:
            downstream = reached(name, loads) or reached(name, drivers)
            unit = downstream.most_common(1)[0][0] if downstream else "other"
        units[name] = unit
    return units, gateable


# name and fixed macro power of a sign-off configuration, its included files read first
def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    macro_mw = {}
    for included in config.get("include", []):
        macro_mw.update(read_config(included)[1])
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    return config.get("name", os.path.splitext(os.path.basename(path))[0]), macro_mw


def report(args):
    folder = args.power_dir
    instances_path = os.path.join(folder, "instances.tsv")
    nets_path = os.path.join(folder, "nets.tsv")
    columns = ("instance", "cell", "sequential", "clock_net", "internal_w", "switching_w", "leakage_w",
               "output_net", "clock", "loads")
    instances = {row["instance"]: row for row in read_table(instances_path, columns)}
    if not instances:
        fail(f"{instances_path} lists no instances")
    toggles = {}
    duration = None
    for row in read_table(nets_path, ("net", "toggles", "duty", "duration_ps")):
        toggles[row["net"]] = number(row, "toggles", nets_path)
        duration = number(row, "duration_ps", nets_path)

    # annotation
    with open(os.path.join(folder, "annotation.txt")) as handle:
        text = handle.read()
    match = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not match:
        fail("annotation.txt gives no count of unannotated pins")
    unannotated_pins = int(match.group(1))
    listed = re.findall(r"^ (\S+)/\S+$", text, re.M)
    unannotated = sorted({name for name in listed if name in instances})
    if len(unannotated) > args.max_unannotated:
        fail(f"{len(unannotated)} instances have unannotated pins, more than {args.max_unannotated}: "
             + " ".join(unannotated[:10]))

    # design total from the power report, for the sum of instances
    with open(os.path.join(folder, "report_power.txt")) as handle:
        totals = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", handle.read(), re.M)
    if not totals:
        fail("report_power.txt has no Total line")
    design_w = float(totals.group(4))
    liberty_mw = [float(totals.group(index)) * 1e3 for index in (1, 2, 3)]

    config_name, macro_mw = read_config(args.config)

    # clock cycles counted at each clock's source
    cycles = {}
    with open(os.path.join(folder, "clock_sources.tsv")) as handle:
        for line in handle:
            clock, net, period = line.rstrip("\n").split("\t")
            if unescape(net) in toggles:
                cycles[clock] = toggles[unescape(net)] / 2

    units, gateable = attribute(instances)
    groups = collections.Counter()
    unit_power = collections.defaultdict(collections.Counter)
    macro_count = collections.Counter()
    registers = collections.defaultdict(list)
    leaf_clock = collections.defaultdict(float)
    instance_sum = 0.0
    for name, row in instances.items():
        internal = number(row, "internal_w", instances_path) * 1e3
        switching = number(row, "switching_w", instances_path) * 1e3
        leakage = number(row, "leakage_w", instances_path) * 1e3
        instance_sum += internal + switching + leakage
        cell = row["cell"]
        unit = units[name]
        if cell in MACRO_CELLS:
            group = "memories and macro"
            added = macro_mw.get(cell, 0.0)
            macro_count[cell] += 1
            groups[group] += internal + switching + leakage + added
            unit_power[unit][group] += internal + switching + leakage + added
            continue
        if cell.startswith("ICG") or (row["clock_net"] == "1" and row["sequential"] == "0"):
            group = "clock network"
            if name in gateable:
                leaf_clock[unit] += internal + switching
        elif row["sequential"] == "1":
            group = "registers"
            net = unescape(row["output_net"])
            if net and net not in toggles:
                fail(f"register {name} drives {net}, which the activity file does not name")
            registers[unit].append((name, cell, row["clock"], toggles.get(net, 0.0), internal + switching))
        else:
            group = "combinational"
        groups[group] += internal + switching
        groups["leakage"] += leakage
        unit_power[unit][group] += internal + switching
        unit_power[unit]["leakage"] += leakage

    if abs(instance_sum - design_w * 1e3) > 0.002 * design_w * 1e3:
        fail(f"the instances sum to {instance_sum:.3f} mW, the design report to {design_w * 1e3:.3f} mW")

    total = sum(groups.values())
    lines = []
    lines.append(f"Power of {config_name} in the workload at TT ({duration / 1e3:.1f} ns of activity)")
    lines.append("")
    lines.append(f"{'group':<22}{'mW':>9}{'share':>8}")
    for group in GROUPS:
        lines.append(f"{group:<22}{groups[group]:9.3f}{groups[group] / total:8.1%}")
    lines.append(f"{'total':<22}{total:9.3f}")
    lines.append("")
    lines.append(f"Liberty power of all cells and macros: internal {liberty_mw[0]:.2f}, switching {liberty_mw[1]:.2f},")
    lines.append(f"leakage {liberty_mw[2]:.2f} mW.")
    lines.append("")
    lines.append("Clock network, registers and combinational are internal and switching power only. The leakage")
    lines.append("row holds the leakage of every standard cell. Memories and macro are the macros' Liberty power")
    lines.append("(internal, switching and leakage) plus the limits' fixed power per instance:")
    for cell, count in sorted(macro_count.items()):
        if cell in macro_mw:
            lines.append(f"  {cell}: {count} x {macro_mw[cell]} mW = {count * macro_mw[cell]:.2f} mW")

    # agreement with the recorded sign-off figure
    reference = None
    if os.path.isfile(args.record):
        with open(args.record) as handle:
            for row in csv.DictReader(handle):
                if row["name"] == config_name and row["figure"] == "power_mw":
                    reference = float(row["value"])
    lines.append("")
    if reference is None:
        lines.append(f"No recorded sign-off power for {config_name}.")
    else:
        difference = total - reference
        lines.append(f"Recorded sign-off power {reference:.2f} mW, difference {difference:+.2f} mW "
                     f"({difference / reference:+.1%}).")
        if abs(difference) > args.tolerance * reference:
            lines.append(f"The difference is beyond {args.tolerance:.0%}.")
    lines.append(f"Unannotated pins: {unannotated_pins}, on {len(unannotated)} instances (at most "
                 f"{args.max_unannotated} allowed).")

    # by unit
    lines.append("")
    lines.append("Cells without a unit prefix count with the unit that holds most of the cells they drive,")
    lines.append("through further such cells, or else the unit that drives them. A clock buffer counts with a")
    lines.append("unit only where every register below it belongs to that unit, otherwise with the clock tree.")
    lines.append("Loading is the mean share of its clock's cycles in which a register output changes, from its")
    lines.append(f"toggle count. Idle registers change in under {IDLE_SHARE:.0%} of the cycles.")
    for clock, count in sorted(cycles.items()):
        lines.append(f"  {clock}: {count:.0f} cycles")
    lines.append("")
    header = (f"{'unit':<14}{'clock net':>10}{'registers':>10}{'comb':>9}{'macros':>9}{'leakage':>9}{'total':>9}"
              f"{'regs':>7}{'loading':>9}{'idle':>7}  clocks")
    lines.append(header + "   (mW)")
    unit_names = sorted(unit_power, key=lambda unit: -sum(unit_power[unit].values()))
    shares = {}
    for unit in unit_names:
        power = unit_power[unit]
        loaded = []
        clocks = set()
        for name, cell, clock, count, power_mw in registers[unit]:
            if clock in cycles and cycles[clock] > 0:
                loaded.append(min(count / cycles[clock], 1.0))
                clocks.add(clock)
        shares[unit] = loaded
        mean = f"{sum(loaded) / len(loaded):9.1%}" if loaded else f"{'-':>9}"
        idle = sum(1 for share in loaded if share < IDLE_SHARE)
        lines.append(f"{unit:<14}{power['clock network']:10.3f}{power['registers']:10.3f}"
                     f"{power['combinational']:9.3f}{power['memories and macro']:9.3f}{power['leakage']:9.3f}"
                     f"{sum(power.values()):9.3f}{len(registers[unit]):7d}{mean}{idle:7d}  {' '.join(sorted(clocks))}")

    # budget of register gating for the candidate units
    lines.append("")
    lines.append(f"Gating budget: rising-edge word-clock registers x share of cycles closed x {CLOCK_PIN_UW} uW,")
    lines.append(f"plus the unit's own clock buffers x the mean share closed, less {CLOSED_GATE_UW} uW a gate at one")
    lines.append(f"gate per {GATE_FANOUT} registers. A register counts as closed in every cycle in which its output")
    lines.append("does not change, so the figure is an upper bound for gates shared by several registers.")
    lines.append("Only clock buffers whose registers are all such registers of the unit count. The column now")
    lines.append("is the present internal and switching power of those registers, and the measured budget takes")
    lines.append("that power in place of the clock-pin figure.")
    lines.append(f"{'unit':<14}{'registers':>10}{'closed':>8}{'gates':>7}{'now':>10}{'clock pins':>11}"
                 f"{'buffers':>9}{'gates':>8}{'budget':>9}{'measured':>10}   (uW)")
    budget_total = 0.0
    measured_total = 0.0
    for unit in CANDIDATE_UNITS:
        rising = []
        measured_uw = 0.0
        measured_closed_uw = 0.0
        for name, cell, clock, count, power_mw in registers.get(unit, []):
            if clock == "wclk" and not FALLING_EDGE.match(cell) and cycles.get(clock):
                share = min(count / cycles[clock], 1.0)
                rising.append(share)
                measured_uw += power_mw * 1e3
                measured_closed_uw += power_mw * 1e3 * (1.0 - share)
        if not rising:
            lines.append(f"{unit:<14}{0:10d}")
            continue
        closed = sum(1.0 - share for share in rising)
        mean_closed = closed / len(rising)
        gates = math.ceil(len(rising) / GATE_FANOUT)
        register_uw = closed * CLOCK_PIN_UW
        buffer_uw = leaf_clock.get(unit, 0.0) * 1e3 * mean_closed
        gate_uw = gates * CLOSED_GATE_UW
        budget = register_uw + buffer_uw - gate_uw
        budget_total += budget
        measured_budget = measured_closed_uw + buffer_uw - gate_uw
        measured_total += measured_budget
        lines.append(f"{unit:<14}{len(rising):10d}{mean_closed:8.1%}{gates:7d}{measured_uw:10.1f}{register_uw:11.1f}"
                     f"{buffer_uw:9.1f}{-gate_uw:8.1f}{budget:9.1f}{measured_budget:10.1f}")
    lines.append(f"{'total':<14}{'':>63}{budget_total:9.1f}{measured_total:10.1f}")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "split.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")


parser = argparse.ArgumentParser(description="Power of a final layout in the workload, by group and by unit.")
commands = parser.add_subparsers(dest="command", required=True)
files = commands.add_parser("files", help="file list of the gate-level workload run")
files.add_argument("--design-json", required=True)
files.add_argument("--netlist", required=True)
files.add_argument("--cells", required=True)
nets = commands.add_parser("nets", help="net toggle counts of one scope of a SAIF file")
nets.add_argument("saif")
nets.add_argument("--scope", required=True, help="instance path, levels divided by /")
split = commands.add_parser("report", help="split by group and unit, with the gating budget")
split.add_argument("power_dir")
split.add_argument("--config", required=True, help="sign-off configuration")
split.add_argument("--record", default="runs/signoff.csv")
split.add_argument("--tolerance", type=float, default=0.02)
split.add_argument("--max-unannotated", type=int, default=20)
args = parser.parse_args()
if args.command == "files":
    write_files(args)
elif args.command == "nets":
    if not os.path.isfile(args.saif):
        fail(f"no activity file at {args.saif}")
    write_nets(args)
else:
    report(args)

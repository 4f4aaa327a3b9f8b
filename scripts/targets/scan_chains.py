#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
default_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
default_lefs += [os.path.join(platform, "lef/fakeram_256x64.lef"), os.path.join(root, "views/turda_adc.lef")]

parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist and write their figures for "
                                             "the shift simulation.")
parser.add_argument("netlist")
parser.add_argument("--header", required=True, help="SystemVerilog include to write")
parser.add_argument("--chain-file", help="chain order written by the stitching stage, compared where given")
parser.add_argument("--lef", action="append", help="LEF that gives pin directions (default: the kit's and the macros')")
parser.add_argument("--extra-cycles", type=int, default=256, help="cycles shifted beyond the longest chain")
args = parser.parse_args()


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# pin directions
directions = {}
for path in args.lef or default_lefs:
    if not os.path.isfile(path):
        fail(f"LEF {path} cannot be read")
    master = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                directions[master] = {}
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and master and pin:
                directions[master][pin] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None

# netlist
if not os.path.isfile(args.netlist):
    fail(f"{args.netlist} cannot be read")
with open(args.netlist) as handle:
    text = handle.read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
    fail(f"{args.netlist} is not one flat module")


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return re.sub(r"\s+", "", expression)


alias = {}


def find(name):
    while alias.get(name, name) != name:
        name = alias[name]
    return name


ports = {}
instances = {}
for statement in text.split(";"):
    statement = statement.strip()
    declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, flags=re.S)
    if declaration:
        direction, high, low, names = declaration.groups()
        for name in names.split(","):
            ports[net_name(name)] = (direction, int(high) if high else None, int(low) if low else None)
        continue
    assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
    if assignment:
        left, right = (net_name(side) for side in assignment.groups())
        if not re.match(r"\d+'", right):
            alias[find(left)] = find(right)
        continue
    instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
    if instance and instance.group(1) not in ("module", "wire", "reg", "supply0", "supply1"):
        master, name, body = instance.groups()
        pins = {pin: net_name(expression) for pin, expression in
                re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", body, flags=re.S)}
        instances[net_name(name)] = (master, pins)

loads = defaultdict(list)
unknown = set()
for name, (master, pins) in instances.items():
    if master not in directions:
        unknown.add(master)
        continue
    for pin, net in pins.items():
        if net and directions[master].get(pin) == "INPUT":
            loads[find(net)].append((name, pin))
if unknown:
    fail(f"masters in no LEF: {' '.join(sorted(unknown)[:5])}")
output_ports = {}
for port, (direction, high, low) in ports.items():
    if direction == "output":
        bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            output_ports.setdefault(find(bit), []).append(bit)


def element(master):
    # kind, inverting, clocked edge
    if master.startswith("SDFH"):
        return "flop", True, "rise"
    if master.startswith("SDFL"):
        return "flop", True, "fall"
    if master.startswith(("BUF", "HB")):
        return "buffer", False, None
    if master.startswith(("INV", "CKINV")):
        return "buffer", True, None
    if master.startswith("DLL"):
        return "latch", False, "low"
    if master.startswith("DHL"):
        return "latch", False, "high"
    return None, False, None


def output_net(name):
    master, pins = instances[name]
    outputs = [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT" and net]
    return find(outputs[0]) if len(outputs) == 1 else None


def successors(net):
    """Scan flops and output ports that the net reaches through buffers, inverters and latches."""
    found = []
    pending = [(find(net), False, [])]
    seen = set()
    while pending:
        net, inverted, latches = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in output_ports.get(net, []):
            found.append(("port", port, inverted, latches))
        for name, pin in loads.get(net, []):
            kind, inverting, edge = element(instances[name][0])
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, inverted, latches))
            elif kind == "buffer" and pin == "A" or kind == "latch" and pin == "D":
                following = output_net(name)
                if following:
                    pending.append((following, inverted ^ inverting,
                                    latches + [edge] if kind == "latch" else latches))
    return found


# each chain from scan_in[i] to scan_out[i]
width = ports.get("scan_in", ("", None, None))
if width[0] != "input" or width[1] is None or ports.get("scan_out", ("",))[0] != "output":
    fail(f"{args.netlist} has no scan_in and scan_out buses")
count = abs(width[1] - width[2]) + 1
chains = []
on_chain = set()
for index in range(count):
    net = f"scan_in[{index}]"
    steps = []
    inverted = False
    while True:
        found = successors(net)
        flops = list({entry[1]: entry for entry in found if entry[0] == "flop"}.values())
        ends = [entry for entry in found if entry[0] == "port" and entry[1] == f"scan_out[{index}]"]
        if len(flops) > 1:
            fail(f"chain {index} forks after {len(steps)} flops into {' '.join(entry[1] for entry in flops[:3])}")
        if flops:
            kind, name, path_inverted, latches = flops[0]
            if name in on_chain:
                fail(f"chain {index} reaches {name} a second time")
            on_chain.add(name)
            for edge in latches:
                steps.append(("latch", edge, None))
            steps.append(("flop", element(instances[name][0])[2], name))
            inverted ^= path_inverted ^ True
            net = instances[name][1].get("QN", "")
            if not net:
                fail(f"{name} drives nothing from QN")
            continue
        if not ends:
            fail(f"chain {index} ends after {len(steps)} flops without reaching scan_out[{index}]")
        kind, name, path_inverted, latches = ends[0]
        for edge in latches:
            steps.append(("latch", edge, None))
        inverted ^= path_inverted
        break
    chains.append((steps, inverted))

scan_flops = {name for name, (master, pins) in instances.items() if element(master)[0] == "flop"}
if scan_flops - on_chain:
    fail(f"{len(scan_flops - on_chain)} scan flops on no chain, such as {sorted(scan_flops - on_chain)[0]}")


# Time in half periods from a rising edge. The bench changes scan_in a quarter period after
# a rising edge and samples scan_out a twentieth of a period before the next one.
def delay(steps):
    time = 0.5
    for kind, edge, name in steps:
        parity = 0 if edge in ("rise", "high") else 1
        if kind == "flop":
            time = math.floor(time) + 1
            if time % 2 != parity:
                time += 1
        elif math.floor(time) % 2 != parity:
            time = math.floor(time) + 1
    return math.ceil((time - 1.9) / 2)


# the order that the stitching stage wrote, where given
if args.chain_file:
    if not os.path.isfile(args.chain_file):
        fail(f"{args.chain_file} cannot be read")
    written = defaultdict(list)
    with open(args.chain_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#"):
                continue
            if words[3].startswith("SDF"):
                written[int(words[0])].append((int(words[1]), words[2].replace("\\", "")))
    for index, (steps, inverted) in enumerate(chains):
        traced = [name for kind, edge, name in steps if kind == "flop"]
        listed = [name for position, name in sorted(written.get(index, []))]
        if traced != listed:
            at = next((position for position, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]),
                      min(len(traced), len(listed)))
            fail(f"chain {index} differs from {os.path.basename(args.chain_file)} at flop {at} "
                 f"({len(traced)} traced, {len(listed)} listed)")

delays = [delay(steps) for steps, inverted in chains]
lengths = [sum(1 for step in steps if step[0] == "flop") for steps, inverted in chains]
for index, (steps, inverted) in enumerate(chains):
    falling = sum(1 for step in steps if step[0] == "flop" and step[1] == "fall")
    latches = sum(1 for step in steps if step[0] == "latch")
    print(f"chain {index}: {lengths[index]} flops ({falling} falling-edge), {latches} lockup latches, "
          f"out after {delays[index]} cycles, {'inverted' if inverted else 'upright'}")

cycles = max(delays) + args.extra_cycles
os.makedirs(os.path.dirname(os.path.abspath(args.header)), exist_ok=True)
with open(args.header, "w") as handle:
    handle.write(f"localparam int CHAINS = {count};\n")
    handle.write(f"localparam int CYCLES = {cycles};\n")
    handle.write(f"localparam int FLOPS = {len(on_chain)};\n")
    handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
    handle.write("localparam int DELAY [CHAINS] = '{" + ", ".join(map(str, delays)) + "};\n")
    handle.write("localparam bit INVERTED [CHAINS] = '{" +
                 ", ".join("1'b1" if inverted else "1'b0" for steps, inverted in chains) + "};\n")

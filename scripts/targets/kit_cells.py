#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLAVORS = ("L", "SL")

# Flop outputs change 10 ps after the clock. With zero-delay clock trees, a flop behind a
# deeper branch would otherwise take the value that its neighbour launched on the same edge.
CLOCK_TO_OUTPUT = "0.01"

parser = argparse.ArgumentParser(description="Write the kit's cell models for simulation, with every Vt flavor.")
parser.add_argument("output", help="Verilog file to write")
parser.add_argument("--models", help="folder of the kit's cell models",
                    default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                         "platforms/asap7/verilog/stdcell"))
args = parser.parse_args()

# the kit ships RVT models only, and its dff.v redefines three flops for another simulator
sources = sorted(name for name in os.listdir(args.models) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
sources.append("empty.v")
if len(sources) < 2:
    sys.exit(f"FAIL kit_cells: no cell models in {args.models}")

unit = re.compile(r"^(primitive|module)\s+(\w+)(.*?)^end\1\b[^\n]*\n", re.S | re.M)
seen = set()
units = []
for source in sources:
    with open(os.path.join(args.models, source)) as handle:
        text = handle.read()
    for match in unit.finditer(text):
        kind, name = match.group(1), match.group(2)
        if name in seen:
            continue
        seen.add(name)
        units.append((kind, name, match.group(0)))

modules = []
for kind, name, body in units:
    if kind == "module":
        if re.search(r"^\s*altos_dff\w*\s*\(", body, flags=re.M):
            body = re.sub(r"^(\s*)buf\s*\((Q|QN)\s*,", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2,", body, flags=re.M)
        modules.append(body)
primitives = [body for kind, name, body in units if kind == "primitive"]
if not modules or not any("SDFHx1_ASAP7_75t_R" in body for body in modules):
    sys.exit(f"FAIL kit_cells: the models in {args.models} lack the scan flops")

lines = ["`timescale 1ns/10ps", ""]
lines += primitives
for body in modules:
    lines.append("`celldefine")
    lines.append(body)
    lines.append("`endcelldefine")
    name = re.match(r"module\s+(\w+)", body).group(1)
    if name.endswith("_ASAP7_75t_R"):
        for flavor in FLAVORS:
            renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", body, count=1)
            lines.append("`celldefine")
            lines.append(renamed)
            lines.append("`endcelldefine")

os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"kit_cells: {len(modules)} cells in three flavors, {len(primitives)} primitives, to {args.output}")

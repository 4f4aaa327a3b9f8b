#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLVT_LIMIT = 0.35
PLANNED_CELLS = 50000
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify"}

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
default_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
default_lefs += [os.path.join(platform, "lef/fakeram_256x64.lef"), os.path.join(root, "views/turda_adc.lef")]

parser = argparse.ArgumentParser(description="Cell figures of a netlist or a DEF.")
parser.add_argument("figure", choices=["slvt", "count"])
parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
parser.add_argument("--lef", action="append", help="LEF that gives the masters' classes (default: the kit's and the macros')")
args = parser.parse_args()
name = "slvt_share" if args.figure == "slvt" else "cell_count"


def fail(message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def master_classes(paths):
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} cannot be read")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "CLASS":
                    classes[master] = " ".join(word for word in words[1:] if word != ";")
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return classes


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        fail(f"{args.design} is not one flat module")
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(", statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        fail(f"{args.design} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M)
    if len(masters) != int(section.group(1)):
        fail(f"{args.design} declares {section.group(1)} components and lists {len(masters)}")
    return masters


if not os.path.isfile(args.design):
    fail(f"{args.design} cannot be read")
with open(args.design) as handle:
    text = handle.read()
if args.design.endswith(".def"):
    masters = def_masters(text)
elif args.design.endswith((".v", ".sv")):
    masters = verilog_masters(text)
else:
    fail(f"{args.design} is neither a netlist (.v) nor a DEF")

classes = master_classes(args.lef or default_lefs)
unknown = sorted({master for master in masters if master not in classes})
if unknown:
    fail(f"masters in no LEF: {' '.join(unknown[:5])}")
cells = [master for master in masters if classes[master].startswith("CORE") and classes[master] not in PHYSICAL_CLASSES]
macros = [master for master in masters if classes[master].startswith("BLOCK")]
if not cells:
    fail(f"no standard cells in {args.design}")

if args.figure == "slvt":
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(cells)
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"{verdict} slvt_share: {100 * share:.1f}% ({slvt} of {len(cells)} cells in {os.path.basename(args.design)}), "
          f"limit {100 * SLVT_LIMIT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)

print(f"INFO cell_count: {len(cells)} cells in {os.path.basename(args.design)}, {len(cells) / PLANNED_CELLS:.2f} of the "
      f"planned {PLANNED_CELLS} ({len(macros)} macros and {len(masters) - len(cells) - len(macros)} physical cells "
      f"not counted)")

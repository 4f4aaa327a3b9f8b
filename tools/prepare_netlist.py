#!/usr/bin/env python3
"""Copy of a flat netlist for the equivalence check.

The RTL ties the scan outputs low, so they become wires of the copy. Scan inputs
that no chain reaches yet are tied low, because the checker refuses open pins and
no flop selects them while scan_en is held at 0.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--tie-open", default="SI")
    parser.add_argument("--tie-masters", default=r"SDF[HL]x\d+_ASAP7_75t_\w+")
    args = parser.parse_args()
    text = open(args.netlist).read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"prepare_netlist: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = set(args.drop_port) - set(names)
    if missing:
        sys.exit(f"prepare_netlist: {args.top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in args.drop_port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in args.drop_port:
        declaration = re.compile(
            r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"prepare_netlist: no output declaration of {port}")

    pin = re.escape(args.tie_open)
    instance = re.compile(r"(\n\s*(" + args.tie_masters + r")\s+(\\\S+\s|\S+)\s*\()(.*?)\);", re.S)
    tied = 0

    def tie(match):
        nonlocal tied
        connections = match.group(4)
        if re.search(r"\." + pin + r"\s*\(\s*[^)\s]", connections):
            return match.group(0)
        tied += 1
        connections = re.sub(r"\." + pin + r"\s*\(\s*\)\s*,?\s*", "", connections)
        return match.group(1) + "." + args.tie_open + "(1'b0), " + connections + ");"

    text = instance.sub(tie, text)
    print(f"prepare_netlist: {tied} open {args.tie_open} pins tied low, "
          f"ports dropped: {' '.join(args.drop_port) or 'none'}")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional patch from a released netlist to a resynthesized one.

Both netlists are simulated from the same random values on their cone leaves: the
outputs of registers and macros, and the input ports, which keep their names. A register
in scope whose next state differs gets a patch: the cells of the new netlist's cone that
compute a value which no net of the released cones already carries. The patch names
those released nets, so the layout's ECO script connects to them, and the equivalence
check of sign-off proves the result.
"""
import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
DATA_PINS = ("D", "ENA", "SE")
PATTERNS = 16384


def read_liberty(paths):
    """Output pins of every cell, with the function of each where Liberty gives one."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            cell = pin = None
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell is None or pin is None:
                    continue
                if re.match(r"\s*direction\s*:\s*\"?output", line):
                    cells[cell].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin in cells[cell]:
                    cells[cell][pin] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function of sums of products as a Python expression on bit vectors."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b([01])\b", lambda match: "0" if match.group(1) == "0" else "ones", expression)
    return compile(expression, text, "eval")


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit(f"{path}: assign statements are not supported")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);",
                                              text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net.lstrip("\\")
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return ports, cells


def bus_of(name):
    """Bus name and bit of a leaf, so that words can be given related values."""
    match = re.match(r"^(.*)\[(\d+)\]([^\[\]]*)$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.ports, self.cells = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in liberty:
                sys.exit(f"{path}: no Liberty view of {master}")
            for pin, net in pins.items():
                if pin in liberty[master]:
                    self.driver[net] = (name, pin)

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or "_ASAP7_75t_" not in master

    def leaf(self, net):
        """The register, macro or port behind a cone leaf, or None for a gate's output."""
        if net in self.driver:
            name, pin = self.driver[net]
            return f"{name}/{pin}" if self.is_leaf_cell(name) else None
        if self.ports.get(net) == "input":
            return net
        sys.exit(f"{self.path}: net {net} has no driver")

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in self.liberty[master]}

    def cone(self, nets):
        """Gates in the fan-in of the nets, leaves first."""
        order, seen = [], set()
        stack = [(net, False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if self.leaf(net) is not None:
                continue
            name = self.driver[net][0]
            if expanded:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((net, True))
            stack.extend((input_net, False) for input_net in self.inputs(name).values())
        return order

    def simulate(self, cells, leaf_values, ones):
        values = {}
        for name in cells:
            master, pins = self.cells[name]
            v = {}
            for pin, net in self.inputs(name).items():
                leaf = self.leaf(net)
                v[pin] = leaf_values[leaf] if leaf is not None else values[net]
            for pin, function in self.liberty[master].items():
                if pin in pins:
                    if function is None:
                        sys.exit(f"{self.path}: {master}/{pin} has no function")
                    values[pins[pin]] = eval(compile_function(function), {"v": v, "ones": ones}) & ones
        return values


def tcl(value):
    """A Tcl list or dict of the value, every word braced."""
    if isinstance(value, dict):
        return " ".join(f"{{{key}}} {{{tcl(item)}}}" for key, item in value.items())
    if isinstance(value, list):
        return " ".join(f"{{{tcl(item)}}}" for item in value)
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the released design's synthesized netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--registers", required=True, help="instance pattern of the registers in scope")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.lib)
    old = Netlist(arguments.old, liberty)
    new = Netlist(arguments.new, liberty)

    # registers in scope, which both netlists must hold
    registers = sorted(name for name, (master, _) in new.cells.items()
                       if SEQUENTIAL.match(master) and fnmatch.fnmatchcase(name, arguments.registers))
    old_registers = sorted(name for name, (master, _) in old.cells.items()
                           if SEQUENTIAL.match(master) and fnmatch.fnmatchcase(name, arguments.registers))
    if registers != old_registers:
        sys.exit("the registers in scope differ between the netlists, and an ECO keeps them")
    endpoints = [(name, pin) for name in registers for pin in DATA_PINS if pin in new.cells[name][1]]
    old_cells = old.cone([old.cells[name][1][pin] for name, pin in endpoints])
    new_cells = new.cone([new.cells[name][1][pin] for name, pin in endpoints])

    # random values on the leaves, with whole words held at 0 or 1, or mostly 0 or 1, in
    # some patterns, so that comparators and equality terms see both outcomes
    generator = random.Random(arguments.seed)
    ones = (1 << PATTERNS) - 1
    leaves = set()
    for netlist, cells in ((old, old_cells), (new, new_cells)):
        for name in cells:
            for net in netlist.inputs(name).values():
                leaf = netlist.leaf(net)
                if leaf is not None:
                    leaves.add(leaf)
    for netlist in (old, new):
        for name, pin in endpoints:
            leaf = netlist.leaf(netlist.cells[name][1][pin])
            if leaf is not None:
                leaves.add(leaf)
    bits = defaultdict(list)
    for leaf in sorted(leaves):
        bits[bus_of(leaf)[0]].append(leaf)
    leaf_values = {}
    for bus in sorted(bits):
        first, second = generator.getrandbits(PATTERNS), generator.getrandbits(PATTERNS)
        third = generator.getrandbits(PATTERNS)
        free = first & second
        held_high = ~first & second & third & ones
        sparse = first & ~second & ones & third
        dense = first & ~second & ~third & ones
        for leaf in bits[bus]:
            draws = [generator.getrandbits(PATTERNS) for _ in range(3)]
            leaf_values[leaf] = (draws[0] & free) | held_high \
                | (draws[0] & draws[1] & draws[2] & sparse) | ((draws[0] | draws[1] | draws[2]) & dense)

    old_values = old.simulate(old_cells, leaf_values, ones)
    new_values = new.simulate(new_cells, leaf_values, ones)

    def value(netlist, values, net):
        leaf = netlist.leaf(net)
        return leaf_values[leaf] if leaf is not None else values[net]

    # released nets by value, the first in name order
    known = {}
    for net in sorted(old_values):
        known.setdefault(old_values[net], net)

    changed = [(name, pin) for name, pin in endpoints
               if value(new, new_values, new.cells[name][1][pin]) != value(old, old_values, old.cells[name][1][pin])]

    # the patch: new gates whose value the released cones lack
    patch_cells = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        leaf = new.leaf(net)
        if leaf is not None:
            result = {"leaf": leaf}
        elif new_values[net] in known:
            result = {"net": known[new_values[net]]}
        else:
            name = new.driver[net][0]
            master, pins = new.cells[name]
            connections = {}
            for pin, pin_net in pins.items():
                if pin in liberty[master]:
                    connections[pin] = {"new": pin_net}
                else:
                    connections[pin] = reference(pin_net)
            patch_cells[name] = {"instance": name, "master": master, "pins": connections}
            result = {"new": net}
        references[net] = result
        return result

    patch_registers = []
    for name, pin in changed:
        patch_registers.append({"instance": name, "pin": pin, "source": reference(new.cells[name][1][pin])})

    patch = {
        "old_netlist": arguments.old,
        "new_netlist": arguments.new,
        "scope": arguments.registers,
        "patterns": PATTERNS,
        "seed": arguments.seed,
        "registers": patch_registers,
        "cells": [patch_cells[name] for name in sorted(patch_cells)],
        "cone_cells": {"old": len(old_cells), "new": len(new_cells)},
    }
    with open(arguments.out, "w") as channel:
        json.dump(patch, channel, indent=1)
    with open(re.sub(r"\.json$", "", arguments.out) + ".tcl", "w") as channel:
        channel.write(f"set patch {{{tcl(patch)}}}\n")

    print(f"registers in scope: {len(registers)}, cone cells {len(old_cells)} released and {len(new_cells)} new")
    print(f"registers whose next state changes: {len(changed)}")
    for name, pin in changed:
        print(f"  {name}/{pin}")
    masters = defaultdict(int)
    for cell in patch_cells.values():
        masters[cell["master"]] += 1
    print(f"patch cells: {len(patch_cells)} ({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
    reused = sorted({ref["net"] for ref in references.values() if "net" in ref})
    print(f"released nets that the patch reads: {len(reused)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

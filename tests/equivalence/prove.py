#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent

UNITS = {
    "stats": ("u_stats", "dsc_stats"),
    "sram_port": ("u_sram_port", "dsc_sram_port"),
    "access": ("u_access", "dsc_access"),
    "event": ("u_event", "dsc_event"),
    "dmap": ("u_dmap", "dsc_dmap"),
    "class": ("u_class", "dsc_class"),
    "shadow": ("u_shadow", "dsc_shadow"),
    "top": (None, None),
}

# wrong copies of release 1.3 that the check must reject
MUTANTS = {
    "pass_gate_open": ("stats", "rtl/dsc_clkrst.sv",
                       ".en      (stats_pass_clk_en),", ".en      (1'b1),"),
    "acc_gate_no_reset": ("stats", "rtl/dsc_clkrst.sv",
                          "assign stats_acc_gate_en = stats_acc_clk_en | ~wrst_n;",
                          "assign stats_acc_gate_en = stats_acc_clk_en;"),
    "out_gate_open_in_reset": ("event", "rtl/dsc_clkrst.sv",
                               ".en      (event_out_clk_en),", ".en      (event_out_clk_en | ~wrst_n),"),
}

KEPT = {"dsc_pkg", "dsc_clkrst"}
MACROS = ["sram_256x64", "turda_adc"]
TIED_LOW = ["scan_en", "test_mode"]
REGISTER_CELLS = {"ff", "dff", "dffe", "adff", "adffe", "aldff", "aldffe", "sdff", "sdffe", "sdffce", "dlatch"}


def source_files(source):
    design = json.loads((source / "design.json").read_text())
    files = [str(source / name) for name in design["files"]]
    return files + [str(source / "models" / "fakeram_256x64.v")]


def cut_modules(files, kept):
    names = [Path(name).stem for name in files]
    units = [name for name in names if name.startswith("dsc_") and name not in KEPT and name != kept]
    return units + MACROS


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {log}")


# one release, with every unit but the kept one cut at its pins
def read_side(name, source, kept, work):
    files = source_files(source)
    blackboxes = " ".join(f"--blackboxed-module {module}" for module in cut_modules(files, kept))
    models = f"{HERE / 'macros.sv'} {HERE / 'cells.sv'}"
    script = work / f"{name}.ys"
    script.write_text("\n".join([
        f"read_slang {' '.join(files)} {models} --top turda_dsc {blackboxes}",
        "hierarchy -top turda_dsc",
        "proc",
        "flatten",
        "opt_expr -mux_undef",
        "memory -nordff",
        "setundef -undriven -zero",
        "opt_clean",
        "expose -evert " + " ".join(f"t:{module}" for module in cut_modules(files, kept)),
        f"rename turda_dsc {name}",
        f"hierarchy -top {name} -purge_lib",
        f"write_rtlil {work / name}.il",
        "",
    ]))
    yosys(script, work / f"{name}.log")
    rtlil = (work / f"{name}.il").read_text()
    ports = set(re.findall(r"^\s*wire .*\b(?:input|output|inout) \d+ \\?(\S+)$", rtlil, re.M))
    registers = set()
    for cell_type, body in re.findall(r"^  cell \$(\w+) .*?\n(.*?)^  end$", rtlil, re.M | re.S):
        output = re.search(r"connect \\Q \\(\S+)", body)
        if cell_type in REGISTER_CELLS and output:
            registers.add(output.group(1))
    return ports, registers


def build_miter(unit, gold, gate, work):
    instance, module = UNITS[unit]
    gold_ports, gold_registers = read_side("gold", gold, module, work)
    gate_ports, gate_registers = read_side("gate", gate, module, work)

    # a pin with no partner may only be a clock or clock enable of a cut unit, which that
    # unit's own miter covers
    unpaired = {"gold": sorted(gold_ports - gate_ports), "gate": sorted(gate_ports - gold_ports)}
    for port in unpaired["gold"] + unpaired["gate"]:
        owner = port.split(".", 1)[0]
        if owner == instance or not re.search(r"\.(\w+_)?clk(_en)?$", port):
            raise RuntimeError(f"port without a partner: {port}")

    # registers of the same name are compared beside the outputs, as the invariant
    lines = [f"read_rtlil {work / 'gold.il'}", f"read_rtlil {work / 'gate.il'}"]
    for side in ("gold", "gate"):
        lines.append(f"cd {side}")
        for port in TIED_LOW:
            lines += [f"delete -port w:{port}", f"connect -set {port} 1'0"]
        lines += [f"delete -port w:{escape(port)}" for port in unpaired[side]]
        if unpaired[side]:
            lines.append("setundef -undriven -anyseq " + " ".join(f"w:{escape(port)}" for port in unpaired[side]))
        lines.append("cd ..")
    lines += [
        "opt_clean",
        "select -set pairs " + " ".join(f"{side}/w:{escape(name)}" for side in ("gold", "gate")
                                        for name in sorted(gold_registers & gate_registers)),
        "expose -dff @pairs",
        "clk2fflogic",
        "setundef -init -zero",
        "miter -equiv -flatten -make_assert -make_outputs gold gate miter",
        "hierarchy -top miter",
        f"write_rtlil {work / 'miter.il'}",
        "",
    ]
    script = work / "miter.ys"
    script.write_text("\n".join(lines))
    yosys(script, work / "miter.log")


def register_bits(work):
    exposed = re.findall(r"^New module port: gold/(\S+)$", (work / "miter.log").read_text(), re.M)
    widths = dict((name, int(width or 1)) for width, name in
                  re.findall(r"^\s*wire (?:width (\d+) )?.*?\\?(\S+)$", (work / "gold.il").read_text(), re.M))
    return sum(widths.get(name, 1) for name in exposed)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def run_sby(work, depth, timeout):
    (work / "miter.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        f"depth {depth}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        "read_rtlil miter.il",
        "prep -top miter",
        "",
        "[files]",
        str(work / "miter.il"),
        "",
    ]))
    # a proof that runs out of time counts as undecided, never as a pass
    try:
        result = subprocess.run(["sby", "-f", "miter.sby"], cwd=work, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    (work / "sby.log").write_text(result.stdout)
    status_file = work / "miter" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if status == "FAIL":
        trace = work / "miter" / "engine_0" / "trace.vcd"
        if trace.exists():
            status += ": " + first_difference(trace)
    return status


# outputs that differ first in a counterexample
def first_difference(trace):
    names = {}
    values = {}
    scope = []
    step = -1
    for line in trace.read_text().splitlines() + ["#end"]:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            differing = sorted(name[5:] for name, value in values.items()
                               if name.startswith("gold_") and values.get("gate_" + name[5:], value) != value)
            if differing:
                shown = ", ".join(differing[:3]) + (f" and {len(differing) - 3} more" if len(differing) > 3 else "")
                return f"step {step}: {shown}"
            step += 1
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in names.get(words[0][1:], []):
                values[name] = words[0][0]
        elif words[0][0] == "b":
            for name in names.get(words[1], []):
                values[name] = words[0][1:].lstrip("0") or "0"
    return "no difference found in the trace"


def prove(unit, gold, gate, work, depth, timeout):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.time()
    bits = 0
    try:
        build_miter(unit, gold, gate, work)
        bits = register_bits(work)
        status = run_sby(work, depth, timeout)
    except RuntimeError as error:
        status = f"ERROR ({error})"
    return status, bits, time.time() - start


def mutant_source(name, gate, build):
    unit, path, old, new = MUTANTS[name]
    source = build / "mutants" / name
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(gate, source)
    text = (source / path).read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"mutant {name}: the line to change is not unique in {path}")
    (source / path).write_text(text.replace(old, new))
    return unit, source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", type=Path, required=True)
    parser.add_argument("--gate", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--mutants", action="store_true")
    parser.add_argument("units", nargs="*", default=list(UNITS))
    args = parser.parse_args()
    gold = args.gold.resolve()
    gate = args.gate.resolve()
    build = args.build.resolve()

    jobs = [(unit, unit, gate, "PASS") for unit in args.units]
    if args.mutants:
        for name in MUTANTS:
            unit, source = mutant_source(name, gate, build)
            jobs.append((f"{unit}/{name}", unit, source, "FAIL"))

    def run(job):
        label, unit, source, expected = job
        status, bits, seconds = prove(unit, gold, source, build / label.replace("/", "_"),
                                       args.depth, args.timeout)
        return label, status, bits, seconds, expected

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, jobs))

    failed = 0
    print(f"{'unit':30s} {'pairs':>6s} {'time':>8s}  {'check':5s}  result")
    for label, status, bits, seconds, expected in results:
        verdict = "ok" if status.split(":")[0] == expected else "WRONG"
        failed += verdict != "ok"
        print(f"{label:30s} {bits:6d} {seconds:6.1f} s  {verdict:5s}  {status}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import sys

DROP_LIMIT = 0.01

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
parser = argparse.ArgumentParser(description="Static drop at the ADC macro's supply pins, from the sign-off ir output.")
parser.add_argument("run", nargs="?", default=os.path.join(root, "build/signoff/turda_dsc"),
                    help="the sign-off run's output folder, which holds ir/")
parser.add_argument("--instance", default="u_adc")
parser.add_argument("--liberty", default=os.path.join(root, "views/turda_adc_tt.lib"),
                    help="the macro's view at the corner of the analysis, for its supply voltages")
args = parser.parse_args()


def fail(message):
    print(f"FAIL adc_ir_drop: {message}")
    sys.exit(1)


# supply pins and their voltages
if not os.path.isfile(args.liberty):
    fail(f"{args.liberty} cannot be read")
with open(args.liberty) as handle:
    liberty = handle.read()
supplies = {pin: float(volts) for pin, volts in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", liberty)}
pg_pins = re.findall(r"pg_pin\s*\(\s*(\w+)\s*\)", liberty)
if not pg_pins or any(pin not in supplies for pin in pg_pins):
    fail(f"{args.liberty} gives no voltage for each of its supply pins")
supply = max(supplies[pin] for pin in pg_pins)
if supply <= 0:
    fail(f"{args.liberty} gives no positive supply")

# the worst node of each supply pin, over the nets that were analysed
files = sorted(glob.glob(os.path.join(args.run, "ir", "*.voltage.csv")))
if not files:
    fail(f"no voltage files in {os.path.join(args.run, 'ir')}")
worst = {}
for path in files:
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {' '.join(sorted(needed))}")
        for row in reader:
            if row["Instance"].replace("\\", "") != args.instance or row["Terminal"] not in pg_pins:
                continue
            try:
                drop = abs(float(row["Voltage"]) - supplies[row["Terminal"]])
            except ValueError:
                fail(f"{path} holds the voltage {row['Voltage']!r} for {args.instance}/{row['Terminal']}")
            if drop >= worst.get(row["Terminal"], (-1.0, ""))[0]:
                worst[row["Terminal"]] = (drop, os.path.basename(path))

missing = [pin for pin in pg_pins if pin not in worst]
if missing:
    fail(f"no voltage for {' '.join(f'{args.instance}/{pin}' for pin in missing)} in {os.path.join(args.run, 'ir')}")

details = ", ".join(f"{pin} {1e3 * drop:.2f} mV" for pin, (drop, _) in sorted(worst.items()))
pin, (drop, _) = max(worst.items(), key=lambda item: item[1][0])
share = drop / supply
verdict = "PASS" if share <= DROP_LIMIT else "FAIL"
print(f"{verdict} adc_ir_drop: {100 * share:.2f}% of {supply:g} V at {args.instance}/{pin} ({details}), "
      f"limit {100 * DROP_LIMIT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)

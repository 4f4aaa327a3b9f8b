#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

seed=1
out=build/xcheck
replacements=()
adc_model=models/turda_adc.sv
plusargs=()
design=design.json
while getopts "s:o:r:m:p:d:" option; do
  case $option in
    s) seed=$OPTARG ;;
    o) out=$OPTARG ;;
    r) replacements+=("$OPTARG") ;;
    m) adc_model=$OPTARG ;;
    p) plusargs+=("$OPTARG") ;;
    d) design=$OPTARG ;;
    *) echo "FAIL xcheck: usage: run.sh [-s SEED] [-o FOLDER] [-d DESIGN_JSON] [-r RTL_FILE=REPLACEMENT]... [-m ADC_MODEL] [-p +PLUSARG]..."; exit 1 ;;
  esac
done
mkdir -p "$out"

# kit cells that the RTL instantiates, in every Vt flavor
python3 scripts/targets/kit_cells.py "$out/cells.v" || { echo "FAIL xcheck: no cell models"; exit 1; }

# file list: the RTL of the design description, a replacement where one is given, then
# models and bench
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || { echo "FAIL xcheck: $design cannot be read"; exit 1; }
{
  for file in $rtl; do
    for replacement in "${replacements[@]}"; do
      [ "${replacement%%=*}" = "$file" ] && file=${replacement#*=}
    done
    echo "$file"
  done
  echo "$out/cells.v"
  echo models/fakeram_256x64.v
  echo tb/adc_feed_pkg.sv
  echo tests/xcheck/xcheck_pkg.sv
  echo "$adc_model"
  echo tests/xcheck/adc_pin_probe.sv
  echo tests/xcheck/xcheck_tb.sv
} > "$out/files.f"
while read -r file; do
  [ -r "$file" ] || { echo "FAIL xcheck: $file cannot be read"; exit 1; }
done < "$out/files.f"
for replacement in "${replacements[@]}"; do
  grep -qx "${replacement#*=}" "$out/files.f" || { echo "FAIL xcheck: ${replacement%%=*} is not in $design"; exit 1; }
done

timeout 600 tools/simulate.sh "$out/files.f" xcheck_tb "$seed" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
result=$(grep -E '^(PASS|FAIL) xcheck' "$out/sim.log" | tail -1)
if [ $status -ne 0 ] || [[ $result != PASS* ]]; then
  grep -iE 'error' "$out/sim.log" | head -20
  echo "${result:-FAIL xcheck: the simulation ended without a result (exit $status), see $out/sim.log}"
  exit 1
fi
model=$(grep -m1 '^turda_adc: word period' "$out/sim.log" || true)
echo "$result (seed $seed${model:+; $model})"

#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=build/pnr/6_final.v
chain_file=build/pnr/scan_chains.txt
seed=1
out=build/scan
while getopts "n:c:s:o:" option; do
  case $option in
    n) netlist=$OPTARG ;;
    c) chain_file=$OPTARG ;;
    s) seed=$OPTARG ;;
    o) out=$OPTARG ;;
    *) echo "FAIL scan_shift: usage: run.sh [-n NETLIST] [-c CHAIN_FILE] [-s SEED] [-o FOLDER]"; exit 1 ;;
  esac
done
mkdir -p "$out"

python3 scripts/targets/kit_cells.py "$out/cells.v" || { echo "FAIL scan_shift: no cell models"; exit 1; }

# chains traced from the netlist, and held to the stitching stage's order where it wrote one
order=()
if [ -n "$chain_file" ]; then
  if [ -e "$chain_file" ]; then
    order=(--chain-file "$chain_file")
  else
    echo "note: no chain order at $chain_file, chains traced from the netlist alone"
  fi
fi
python3 scripts/targets/scan_chains.py "$netlist" --header "$out/chains.svh" "${order[@]}" || exit 1

cat > "$out/files.f" <<LIST
+incdir+$out
$netlist
$out/cells.v
models/fakeram_256x64.v
tb/adc_feed_pkg.sv
models/turda_adc.sv
tests/scan/scan_tb.sv
LIST

timeout 3600 tools/simulate.sh "$out/files.f" scan_tb "$seed" > "$out/sim.log" 2>&1
status=$?
grep -E '^chain ' "$out/sim.log"
result=$(grep -E '^(PASS|FAIL) scan_shift' "$out/sim.log" | tail -1)
if [ $status -ne 0 ] || [[ $result != PASS* ]]; then
  grep -iE 'error' "$out/sim.log" | head -20
  echo "${result:-FAIL scan_shift: the simulation ended without a result (exit $status), see $out/sim.log}"
  exit 1
fi
echo "$result"

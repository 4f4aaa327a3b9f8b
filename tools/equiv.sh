#!/usr/bin/env bash
set -euo pipefail

top=$EQUIV_TOP
trap 'echo "equivalence: FAILED before the check, see $EQUIV_DIR"' ERR
tools_dir=$(cd "$(dirname "$0")" && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# slow-corner libraries, as synthesis reads them
libs=()
for vt in R L SL; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz)
  done
  libs+=("$lib_dir"/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib)
done
for lib in $EQUIV_MACRO_LIBS; do
  libs+=("$(realpath "$lib")")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# the checker refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")
cp -r "$EQUIV_STAGES" "$work/in/stages"

# placed netlist, scan outputs taken off and unstitched scan inputs tied low
EQUIV_DB=$(realpath "$EQUIV_DB") EQUIV_NETLIST=$work/in/placed.v \
  laypnr -exit -no_init -no_splash "$tools_dir/placed_netlist.tcl" > "$work/placed_netlist.log" 2>&1
python3 "$tools_dir/prepare_netlist.py" "$work/in/placed.v" "$work/in/net.v" --top "$top" --drop-port scan_out

# reference from the RTL, without the scan outputs that it ties low
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1

# an x of the RTL may take any value only where the reference reports one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open (in/ref.findings), so golden_x is dont_care"
fi

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@THREADS@|$EQUIV_THREADS|" "$tools_dir/equiv.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict' eqcheck.out || tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAILED (eqcheck exit $status), see $work/eqcheck.out"
  exit 1
fi
echo "equivalence: the placed netlist equals the RTL"

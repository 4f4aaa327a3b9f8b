#!/bin/bash
# reference-model adaptation at delays 6, 7 and 8; runs from the project's root
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/tests/adapt_model
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module dsc_adapt_tb --Mdir "$out" -o adapt_model \
  tb/adc_feed_pkg.sv tb/dsc_ref_pkg.sv tests/dsc_adapt_tb.sv > "$out/build.log"
"$out/adapt_model" | tee "$out/run.log"
grep -q "^MODEL PASS" "$out/run.log"

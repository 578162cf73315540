#!/usr/bin/env bash
# ============================================================================
# synth.sh
# Whole-design synthesis for the LFE5U-85F
# ============================================================================
set -euo pipefail

out=$1
top=$2
shift 2
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
read_slang -D SYNTHESIS $* --top $top
synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -o $out/utilization.txt stat
"
cat "$out/utilization.txt"

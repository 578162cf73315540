#!/usr/bin/env bash
# ============================================================================
# synth_units.sh
# Synthesis that keeps every unit instance as a module
# ============================================================================
set -euo pipefail

out=$1
top=$2
shift 2
mkdir -p "$out"

# read_slang names every instance body after its path, so each kept module is
# exactly one instance and opt_hier may rewrite its ports. Logic between the
# units is flattened into the top.
units="mac_port\$* sfc_ingress\$* sfc_flowtable\$* sfc_pool\$* sfc_reorder\$* pbuf_top\$*
       sfc_egress\$* usb_bridge\$* sfc_regbus\$* sfc_trace\$* sfc_xbar\$* sfc_free_merge\$*"

# Constants and unused outputs are pushed across the kept boundaries twice, so
# that a unit whose results are dropped in its parent loses its logic here as
# it does in the flattened synthesis.
yosys -q -l "$out/synth.log" -p "
read_slang -D SYNTHESIS --keep-hierarchy $* --top $top
hierarchy -top $top
setattr -mod -set keep_hierarchy 1 $(echo $units)
synth_ecp5 -nowidelut -top $top -run begin:coarse
proc
flatten
opt -full
opt_hier
opt -full
opt_hier
opt_clean
synth_ecp5 -nowidelut -top $top -run coarse: -json $out/$top.json
tee -o $out/utilization.txt stat
"

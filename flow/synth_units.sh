#!/usr/bin/env bash
# ============================================================================
# synth_units.sh
# Separate synthesis of every unit instance and of the logic between them
# ============================================================================
set -euo pipefail

out=$1
top=$2
units=$3
shift 3
rm -rf "$out/instances"
mkdir -p "$out/instances"

# ----------------------------------------------------------------------------
# Instance list
# ----------------------------------------------------------------------------
yosys -q -l "$out/list.log" -p "read_slang -D SYNTHESIS --dump-ast $* --top $top" > "$out/ast.json"
python3 flow/unit_instances.py "$out/ast.json" "$out" --top "$top" --units $units --sources "$@"

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Every instance gets a Yosys process of its own with the parameters of the
# instance, because the mapping of a module depends on what the process did
# before it. The crossbar maps to 4,079 LUT4 alone and to 4,674 after an
# unrelated module was synthesized and deleted in the same process.
synth_unit() {
  local name=$1 module=$2
  shift 2
  yosys -q -l "$out/instances/$name.log" -p "
read_slang -D SYNTHESIS $sources --top $module $*
hierarchy -top $module
synth_ecp5 -nowidelut -top $module -json $out/instances/$name.json
" > /dev/null
}
export -f synth_unit
export out
export sources="$*"

# Parameter values such as 1'b0 must reach Yosys unquoted, so every job line
# is split by the shell alone.
xargs -d '\n' -n 1 -P "${UNIT_JOBS:-4}" bash -c 'synth_unit $1' _ < "$out/jobs.txt"

# ----------------------------------------------------------------------------
# Logic outside the units
# ----------------------------------------------------------------------------
# The units enter as blackbox stubs, so this count does not move with their
# bodies. Their instances lose the parameters, which Yosys refuses on a
# blackbox.
yosys -q -l "$out/instances/$top.log" -p "
read_slang -D SYNTHESIS -f $out/remainder.f --top $top
script $out/unset.ys
hierarchy -top $top
synth_ecp5 -nowidelut -top $top -json $out/instances/$top.json
" > /dev/null

#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Place, route and time one seed
# ============================================================================
set -uo pipefail

json=$1
lpf=$2
seed=$3
out=$4
pre_place=${5:-}
mkdir -p "$out"
rm -f "$out"/{sfc_top.config,report.json,routed.json,sfc_top.sdf,pnr.log,timing_status}

placement=()
if [ -n "$pre_place" ]; then
  [ -f "$pre_place" ] || { echo "pnr.sh: $pre_place is missing"; exit 1; }
  placement=(--pre-place "$pre_place")
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$json" --lpf "$lpf" \
  --seed "$seed" --placer static "${placement[@]}" \
  --textcfg "$out/sfc_top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --sdf "$out/sfc_top.sdf" \
  --log "$out/pnr.log"
status=$?

# ----------------------------------------------------------------------------
# Timing status
# ----------------------------------------------------------------------------
# nextpnr exits 1 when a clock misses its constraint, after it has written
# every output. That case still gives a routed seed, whose verdict comes from
# tools/report.py. Any other error, a missing output or a log that does not
# finish fails the seed.
for file in sfc_top.config report.json routed.json sfc_top.sdf pnr.log; do
  [ -s "$out/$file" ] || { echo "pnr.sh: seed $seed wrote no $file"; exit 1; }
done
if grep -v 'Max frequency for clock .*FAIL at' "$out/pnr.log" | grep -q '^ERROR'; then
  grep '^ERROR' "$out/pnr.log" | head -5
  exit 1
fi
grep -q 'Program finished normally' "$out/pnr.log" || { echo "pnr.sh: seed $seed did not finish"; exit 1; }
if [ "$status" -ne 0 ] && ! grep -q '^ERROR: Max frequency' "$out/pnr.log"; then
  echo "pnr.sh: nextpnr exited with $status"
  exit 1
fi

if grep -q '^ERROR: Max frequency' "$out/pnr.log"; then
  echo "timing: NOT MET on seed $seed (see pnr.log and tools/report.py)" > "$out/timing_status"
else
  echo "timing: met on seed $seed" > "$out/timing_status"
fi
cat "$out/timing_status"

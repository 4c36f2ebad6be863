#!/usr/bin/env bash
# Place and route proto_top for one seed: pnr.sh NETLIST LPF SEED OUT
set -uo pipefail
netlist=$1 lpf=$2 seed=$3 out=$4

# The static placer was quicker than the default on this design and left less
# wire, but on some seeds it never spreads the RAM cells and runs on for good,
# so the run is cut off after PNR_TIMEOUT seconds and counts as failed.
timeout "${PNR_TIMEOUT:-5400}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf "$lpf" --seed "$seed" --placer static \
  --textcfg "$out/proto_top.config" --write "$out/routed.json" \
  --report "$out/report.json" -l "$out/nextpnr.log" >/dev/null
status=$?

# picture even when timing fails, so the record can show it
if [ -f "$out/routed.json" ]; then
  python3 flow/placement.py "$out/routed.json" "$out/placement.png" || status=1
fi
exit $status

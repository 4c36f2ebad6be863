#!/usr/bin/env bash
# Place and route proto_top for one seed: pnr.sh NETLIST LPF SEED OUT
set -uo pipefail
netlist=$1 lpf=$2 seed=$3 out=$4

# HeAP with parallel refinement places every seed we have tried. The static
# placer stalled with 18.6 % of the block RAM overlapping on five seeds of
# six, and router2 did not bring the overuse below 20,000 wires, so both are
# left out (run 06). A run that does not finish in PNR_TIMEOUT seconds fails.
# At HeAP's default density limit of 0.9, router1 still had 82,000 to
# 100,000 overused wires after 3,000 s on every seed of the RTL of cf14b4e,
# so cells are spread to a density of 0.8 to leave more wires around them.
timeout "${PNR_TIMEOUT:-14400}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf "$lpf" --seed "$seed" \
  --placer heap --placer-heap-beta 0.8 --parallel-refine --threads 2 --detailed-timing-report \
  --textcfg "$out/proto_top.config" --write "$out/routed.json" \
  --report "$out/report.json" -l "$out/nextpnr.log" >/dev/null
status=$?

# picture and placement tables even when timing fails, for the run record
if [ -f "$out/routed.json" ]; then
  python3 flow/placement.py "$out/routed.json" "$out/placement.png" || status=1
  python3 flow/floorplan.py "$out" > "$out/floorplan.md" || status=1
  python3 flow/fanout.py "$out" > "$out/fanout.md" || status=1
fi
exit $status

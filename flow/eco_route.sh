#!/usr/bin/env bash
# DETAILED ROUTE OF THE ECO
# Routes flow/eco.tcl's database (7_eco_placed.odb) into 7_eco.odb, or copies
# it where the ECO changed no cell's footprint or place (Vt swaps alone keep
# every wire).
#
# The route takes every signal net again from its guide, as the route stage
# does; the changed nets have new guides from flow/eco.tcl. A route of the changed nets alone was
# tried on route-6 and route-7 (eco-7): each pass of the router swept the
# whole block (about 18 minutes at 14 threads, however few nets), the
# violations fell slowly (2,900, 832, 807), and the router stopped in its
# third pass on a pin of a net that no change touched but that it had ripped
# up, which had no access point (DRT-1231).
set -euo pipefail
: "${FLOW_DIR:?}" "${NUM_CORES:?}"

if [ "$(cat "$FLOW_DIR/7_eco_nets.txt")" = 0 ]; then
  echo "eco route: no net to route" | tee -a "$FLOW_DIR/reports/7_eco.txt"
  cp "$FLOW_DIR/7_eco_placed.odb" "$FLOW_DIR/7_eco.odb"
  exit 0
fi
openroad -exit -no_init -threads "$NUM_CORES" -log "$FLOW_DIR/logs/7_eco_route.log" flow/eco_route.tcl

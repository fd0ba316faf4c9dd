#!/usr/bin/env bash
# DETAILED ROUTE OF THE ECO
# Routes flow/eco.tcl's database (7_eco_placed.odb) into 7_eco.odb, or copies
# it where the ECO changed no cell's footprint or place (Vt swaps alone keep
# every wire).
#
# The route takes the changed nets alone and keeps every other wire, first
# with every other net held as special wiring (flow/eco_route_held.py), then,
# where that fails, with the other nets' guides cleared (flow/eco_route.tcl
# says how). Where an attempt stops on a pin without
# access point (DRT-1231), the next one routes that pin's net again too; each
# attempt starts from the same database, so a run repeats. After three such
# attempts, or where an attempt ends with violations, a last attempt routes
# every signal net again from its guide, as the route stage does, and the
# report says so. After a route of the changed nets, flow/compare_wires.py
# counts the nets whose wiring the router changed, from the DEF written
# before and after it.
set -euo pipefail
: "${FLOW_DIR:?}" "${NUM_CORES:?}"
report=$FLOW_DIR/reports/7_eco.txt

if [ "$(cat "$FLOW_DIR/7_eco_nets.txt")" = 0 ]; then
  echo "eco route: no net to route" | tee -a "$report"
  cp "$FLOW_DIR/7_eco_placed.odb" "$FLOW_DIR/7_eco.odb"
  exit 0
fi

# HELD ROUTE
# The changed nets are routed with every other net held as special wiring
# (flow/eco_route_held.py), so that the router rips up no routed net. The
# router's check with every net plain (flow/eco_route_check.py) follows,
# since the router does not hold the new wires to every rule against the
# held ones. Where either finds a violation or stops, the attempts below
# follow.
log=$FLOW_DIR/logs/7_eco_route_held.log
start=$(date +%s)
status=0
openroad -python -exit -threads "$NUM_CORES" flow/eco_route_held.py >"$log" 2>&1 || status=$?
if [ "$status" = 0 ]; then
  log=$FLOW_DIR/logs/7_eco_route_check.log
  openroad -python -exit -threads "$NUM_CORES" flow/eco_route_check.py >"$log" 2>&1 || status=$?
  grep '^eco route check' "$log" || true
fi
if [ "$status" = 0 ]; then
  echo "eco route: the held route and its check took $(( $(date +%s) - start )) s" | tee -a "$report"
  python3 flow/compare_wires.py "$FLOW_DIR/7_eco_route_before.def" "$FLOW_DIR/7_eco_route_after.def" \
    --list "$FLOW_DIR/reports/7_eco_route_nets.txt" | tee -a "$report"
  rm -f "$FLOW_DIR/7_eco_route_before.def" "$FLOW_DIR/7_eco_route_after.def"
  exit 0
fi
echo "eco route: the held route failed after $(( $(date +%s) - start )) s (see $log)" | tee -a "$report"

pins=""
attempt=1
all=0
while true; do
  log=$FLOW_DIR/logs/7_eco_route_$attempt.log
  out=$FLOW_DIR/logs/7_eco_route_$attempt.out
  echo "eco route: attempt $attempt (every net: $all, pins of earlier attempts: $(echo $pins | wc -w))"
  start=$(date +%s)
  if ECO_ROUTE_ATTEMPT=$attempt ECO_ROUTE_ALL=$all ECO_ROUTE_PINS="$pins" \
      openroad -exit -no_init -threads "$NUM_CORES" -log "$log" flow/eco_route.tcl >"$out" 2>&1; then
    echo "eco route: attempt $attempt took $(( $(date +%s) - start )) s" | tee -a "$report"
    break
  fi
  echo "eco route: attempt $attempt failed after $(( $(date +%s) - start )) s" | tee -a "$report"
  if [ "$all" = 1 ]; then
    echo "eco route: the route of every net failed too (see $log)" >&2
    exit 1
  fi
  # The router's error can reach its standard output and not the log.
  new=$(cat "$log" "$out" | sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' | sort -u)
  if grep -q 'eco route: [0-9]* routing violations' "$log" "$out"; then
    echo "eco route: attempt $attempt ended with violations; the next routes every net" | tee -a "$report"
    all=1
  elif [ -n "$new" ]; then
    echo "eco route: attempt $attempt stopped on pins without access point: $(echo $new)" | tee -a "$report"
    pins="$pins $new"
    if [ "$attempt" -ge 3 ]; then
      echo "eco route: three attempts stopped; the next routes every net" | tee -a "$report"
      all=1
    fi
  else
    echo "eco route: attempt $attempt failed for another reason (see $log)" >&2
    exit 1
  fi
  attempt=$((attempt + 1))
done

if [ "$all" = 0 ]; then
  python3 flow/compare_wires.py "$FLOW_DIR/7_eco_route_before.def" "$FLOW_DIR/7_eco_route_after.def" \
    --list "$FLOW_DIR/reports/7_eco_route_nets.txt" | tee -a "$report"
fi
rm -f "$FLOW_DIR/7_eco_route_before.def" "$FLOW_DIR/7_eco_route_after.def"

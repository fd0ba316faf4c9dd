#!/usr/bin/env bash
# DETAILED ROUTE OF THE ECO
# Routes flow/eco.tcl's database (7_eco_placed.odb) into 7_eco.odb. The router
# can stop on a pin without access point (DRT-1231) of a net that the ECO did
# not touch but that it rips up beside a new wire. Such a pin's net then loses
# its wire too and the next attempt routes it. After three attempts, or when
# an attempt ends with violations, the last one routes every signal net again
# from the guides. Each attempt starts from the same database, so a run
# repeats.
set -euo pipefail
: "${FLOW_DIR:?}" "${NUM_CORES:?}"

pins=""
attempt=1
all=0
while true; do
  log=$FLOW_DIR/logs/7_eco_route_$attempt.log
  echo "eco route: attempt $attempt (every net: $all, more pins: $(echo $pins | wc -w))"
  if ECO_ROUTE_ATTEMPT=$attempt ECO_ROUTE_ALL=$all ECO_ROUTE_PINS="$pins" \
      openroad -exit -no_init -threads "$NUM_CORES" -log "$log" flow/eco_route.tcl; then
    exit 0
  fi
  if [ "$all" = 1 ]; then
    echo "eco route: the full route failed too (see $log)" >&2
    exit 1
  fi
  new=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if grep -q 'eco route: [0-9]* routing violations' "$log"; then
    all=1
  elif [ -n "$new" ]; then
    pins="$pins $new"
    if [ "$attempt" -ge 3 ]; then
      all=1
    fi
  else
    echo "eco route: attempt $attempt failed for another reason (see $log)" >&2
    exit 1
  fi
  attempt=$((attempt + 1))
done

#!/usr/bin/env bash
set -euo pipefail

NUM_CORES=${NUM_CORES:-8}
BUILD=${BUILD:-build/flow}
FINAL=$BUILD/sca
source flow/steps.sh

# SIGN-OFF
# The command reads the final database, the GDS and the synthesized netlist
# that make has just built. A run with open items ends in SIGNOFF OPEN with
# exit 0, so the verdict is printed again at the end.
signoff_run() {
  signoff run signoff/$1.toml -D flow=$BUILD -j $NUM_CORES | tee build/signoff_$1.log
}

mkdir -p build
step signoff_run sca

# OWN CHECKS ON THE FINAL DATABASE
step make reset-sim
step make scan-sim SCAN_DB=$FINAL/8_final.odb SCAN_CHAINS=$FINAL/scan_chains_cts.txt \
  SCAN_SIM_DIR=build/scan_sim_final NUM_CORES=$NUM_CORES
step make bus-sim NUM_CORES=$NUM_CORES
step make bus-sim-sdf NUM_CORES=$NUM_CORES
step make loops NUM_CORES=$NUM_CORES
step make design-report NUM_CORES=$NUM_CORES
step make macro-clock NUM_CORES=$NUM_CORES
step make hold-report NUM_CORES=$NUM_CORES
step make power-breakdown NUM_CORES=$NUM_CORES

# HAND-OFF VIEWS
step make views NUM_CORES=$NUM_CORES
step make views-check NUM_CORES=$NUM_CORES

echo "sign-off sca: $(grep '^SIGNOFF' build/signoff_sca.log | tail -1 || echo "no verdict")"
finish

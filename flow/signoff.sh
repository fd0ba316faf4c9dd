#!/usr/bin/env bash
set -euo pipefail

NUM_CORES=${NUM_CORES:-8}
BUILD=${BUILD:-build/flow}
ECO1=$BUILD/sca_eco1
source flow/steps.sh

# SIGN-OFF
# The command reads the final database, the GDS and the synthesized netlist
# that make has just built. A run with open items ends in SIGNOFF OPEN with
# exit 0, so each verdict is printed again at the end.
signoff_run() {
  signoff run signoff/$1.toml -D flow=$BUILD -j $NUM_CORES | tee build/signoff_$1.log
}

mkdir -p build
step make macro-clock NUM_CORES=$NUM_CORES

# ECO 1
# Release 1.3's final database, then the ECO on it; the ECO's sign-off runs
# first, since it takes the new work.
step make eco1-gds NUM_CORES=$NUM_CORES
step signoff_run sca_eco1
step signoff_run sca

# OWN CHECKS ON THE ECO'S DATABASE
step make reset-sim DESIGN_JSON=eco/design.json RESET_SIM_CELLS=eco/sim_cells.sv RESET_SIM_DIR=build/reset_sim_eco1
step make scan-sim SCAN_DB=$ECO1/8_final.odb SCAN_CHAINS=$BUILD/sca/scan_chains_cts.txt \
  SCAN_SIM_DIR=build/scan_sim_eco1 NUM_CORES=$NUM_CORES
step make bus-sim FINAL=$ECO1 BUS_SIM_DIR=build/bus_sim_eco1 NUM_CORES=$NUM_CORES
step make bus-sim-sdf FINAL=$ECO1 BUS_SDF_DIR=build/bus_sim_sdf_eco1 NUM_CORES=$NUM_CORES
step make loops FINAL=$ECO1 NUM_CORES=$NUM_CORES
step make design-report FINAL=$ECO1 NUM_CORES=$NUM_CORES
step make macro-clock FINAL=$ECO1 NUM_CORES=$NUM_CORES
step make hold-report FINAL=$ECO1 NUM_CORES=$NUM_CORES
step make power-breakdown FINAL=$ECO1 CLASSES=$BUILD/classes_eco1.csv SIGNOFF_DIR=build/signoff/sca_eco1 \
  NUM_CORES=$NUM_CORES

# HAND-OFF VIEWS
step make views NUM_CORES=$NUM_CORES
step make views-check NUM_CORES=$NUM_CORES
step make views FINAL=$ECO1 NUM_CORES=$NUM_CORES
step make views-check FINAL=$ECO1 NUM_CORES=$NUM_CORES

for level in sca sca_eco1; do
  echo "sign-off $level: $(grep '^SIGNOFF' build/signoff_$level.log | tail -1 || echo "no verdict")"
done
finish

#!/usr/bin/env bash
set -euo pipefail

NUM_CORES=${NUM_CORES:-4}
mkdir -p build/ci
source flow/steps.sh

# PATCHED COPIES
# The design and the bench are the frozen RTL and bench with the patches in
# eco/, in copies under build/eco.
step make eco-rtl eco-tb

# SIGN-OFF ON RTL
# The bench, coverage and mutants run beside the flow, at four cores each, so
# that the landing check stays near 20 minutes.
rtl_checks="lock,design,bench,mutants,coverage"
signoff run signoff/sca.toml --only $rtl_checks -j $NUM_CORES > build/ci/signoff_rtl.log 2>&1 &
rtl_job=$!

# MODEL
step /usr/bin/python3 -m pytest -q -p no:cacheprovider model

# FLOW THROUGH PLACEMENT
step make place NUM_CORES=$NUM_CORES
step make check NUM_CORES=$NUM_CORES
step signoff run signoff/sca.toml --early build/flow/sca/5_place.odb -j $NUM_CORES

# OWN SIMULATIONS
step make reset-sim
step make scan-sim NUM_CORES=$NUM_CORES

echo "== signoff run signoff/sca.toml --only $rtl_checks"
if wait $rtl_job; then
  cat build/ci/signoff_rtl.log
  passed=$((passed + 1))
else
  cat build/ci/signoff_rtl.log
  failed=$((failed + 1))
  echo "== failed: signoff run signoff/sca.toml --only $rtl_checks"
fi

finish

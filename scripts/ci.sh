#!/bin/bash
# Landing checks: sources, bench, the bank through global placement, early sign-off

set -uo pipefail
cd "$(dirname "$0")/.."
export NUM_CORES=4
export TMPDIR=/tmp
mkdir -p build/ci
status=0

# Run one step in the background with its own log
start() {
  local name=$1
  shift
  echo "ci: start $name at $(date +%T)"
  ( "$@" > build/ci/$name.log 2>&1; echo $? > build/ci/$name.rc ) &
}

# Report a step's result and its last lines
finish() {
  local name=$1
  local rc
  rc=$(cat build/ci/$name.rc 2>/dev/null || echo 1)
  echo "ci: $name exit $rc at $(date +%T)"
  tail -n 25 build/ci/$name.log | sed "s/^/  $name | /"
  [ "$rc" = 0 ] || status=1
}

# Run the testbench, its coverage and mutants, and the source checks of one level
bench() {
  signoff run signoff/$1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$1.ci
}

# Place the bank and the lookup, then synthesize the top on their views
flow() {
  make ci-rsd_bank &&
  make synth-rsd_lookup &&
  make synth-exuma_rsd TOP_ABSTRACT_STAGE=3_place
}

rm -f build/ci/*.rc

# Check the reset in a four-state simulation
scripts/four_state.sh > build/ci/four_state.log 2>&1; echo $? > build/ci/four_state.rc
finish four_state

# Hold the spacing deck that sign-off runs on every level's GDS to its test case
make spacing-case > build/ci/spacing_case.log 2>&1; echo $? > build/ci/spacing_case.rc
finish spacing_case

# The three levels' benches run side by side with the flow, four threads each
for level in rsd_bank rsd_lookup exuma_rsd; do
  start bench_$level bench $level
done
start flow flow
wait
for level in rsd_bank rsd_lookup exuma_rsd; do
  finish bench_$level
done
finish flow

# Judge each level's constraints before routing
if [ -f build/ci/flow.rc ] && [ "$(cat build/ci/flow.rc)" = 0 ]; then
  signoff run signoff/rsd_bank.toml --early build/rsd_bank/results/asap7/rsd_bank/base/3_3_place_gp.odb \
    > build/ci/early_bank.log 2>&1; echo $? > build/ci/early_bank.rc
  finish early_bank
  signoff run signoff/rsd_lookup.toml --early build/rsd_lookup/results/asap7/rsd_lookup/base/1_2_yosys.v \
    > build/ci/early_lookup.log 2>&1; echo $? > build/ci/early_lookup.rc
  finish early_lookup
  signoff run signoff/exuma_rsd.toml --early build/exuma_rsd/results/asap7/exuma_rsd/base/1_2_yosys.v \
    > build/ci/early_top.log 2>&1; echo $? > build/ci/early_top.rc
  finish early_top
else
  echo "ci: early checks not run, since the flow failed"
  status=1
fi

if [ $status = 0 ]; then
  echo "ci: 1 passed, 0 failed"
else
  echo "ci: 0 passed, 1 failed"
fi
exit $status

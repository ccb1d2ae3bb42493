#!/bin/bash
# Whole sign-off: every level to GDS, the signoff command and the project's own checks

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/signoff_logs
failed=()

# Run one step with its own log and note a failure
step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" > build/signoff_logs/$name.log 2>&1; then
    echo "signoff: $name passed"
  else
    echo "signoff: $name FAILED (build/signoff_logs/$name.log)"
    tail -n 15 build/signoff_logs/$name.log | sed "s/^/  $name | /"
    failed+=("$name")
  fi
}

# Build the partitions to GDS side by side, close their timing on the routed
# layouts in rounds, each from the sign-off parasitics of the layout before
# it (two for the bank, three for the lookup), and build the top on the last
# round's views
step build_partitions make -j 2 final-rsd_bank final-rsd_lookup
step closure make -j 2 closure-rsd_bank closure-rsd_lookup
step closure2 make -j 2 closure2-rsd_bank closure2-rsd_lookup
step closure3 make closure3-rsd_lookup
step build_top make final-exuma_rsd

# Apply both functional ECOs, as make eco does, with the ECO revision's scan
# checks further down
step eco_build make eco-exuma_rsd eco-abstract-rsd_bank
step handoff make handoff

# Run the command on every level of both revisions
for level in rsd_bank rsd_lookup exuma_rsd rsd_bank_eco exuma_rsd_eco; do
  step signoff_$level signoff run signoff/$level.toml --out build/signoff/$level
  grep -E '^SIGNOFF ' build/signoff_logs/signoff_$level.log | tail -n 1
done

# Run the project's own checks
for level in rsd_bank rsd_lookup exuma_rsd; do
  step scan_shift_$level make scan-shift-$level
  step area_$level make area-$level
done
step clock_tree make clock-tree
step flat_timing make flat-timing
step four_state make four-state
step four_state_netlist make four-state-netlist

# Run the ECO revision's own checks
for level in rsd_bank exuma_rsd; do
  step eco_scan_shift_$level make eco-scan-shift-$level
  step eco_moved_$level make eco-moved-$level
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: ${#failed[@]} steps failed: ${failed[*]}"
  exit 1
fi
echo "signoff: every step passed"

#!/bin/bash
# Four-state reset check in Icarus

set -uo pipefail
cd "$(dirname "$0")/.."

# Fail with a reason
fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# Take the RTL and the sim models, or a file list given as the argument
# A netlist's list must name its own cell and macro models, one file a line, and # starts a comment line.
sources=()
if [ $# -ge 1 ]; then
  [ -f "$1" ] || fail "file list $1 not found"
  while read -r line || [ -n "$line" ]; do
    case "$line" in
      ''|'#'*) continue ;;
    esac
    sources+=("$line")
  done < "$1"
  echo "four_state: sources from $1"
else
  sources=(rtl/*.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv)
  echo "four_state: RTL sources"
fi
[ ${#sources[@]} -gt 0 ] || fail "no sources"
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "source $source not found"
done

# Compile
work=${FOUR_STATE_DIR:-build/four_state}
mkdir -p "$work"
start=$(date +%s)
echo "four_state: compiling ${#sources[@]} files with $(iverilog -V 2>/dev/null | head -n 1)"
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" tests/four_state_tb.sv \
  > "$work/compile.log" 2>&1
compile_rc=$?

# Treat an unsupported construct as a failed compile, since Icarus may go on without it
if [ $compile_rc != 0 ] || grep -qi "sorry" "$work/compile.log"; then
  grep -i "error\|sorry" "$work/compile.log" | head -n 20 | sed "s/^/  /"
  fail "Icarus could not compile the sources, see $work/compile.log"
fi
echo "four_state: compiled in $(( $(date +%s) - start )) s with $(grep -c "warning" "$work/compile.log") warnings, see $work/compile.log"

# Simulate
echo "four_state: simulating"
sim_start=$(date +%s)
timeout 900 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1
sim_rc=$?
sed "s/^/  /" "$work/sim.log"
echo "four_state: simulated in $(( $(date +%s) - sim_start )) s, $(( $(date +%s) - start )) s in all"

# Judge the result
[ $sim_rc = 0 ] || fail "simulation exit $sim_rc"
if grep -q "^four_state_tb: result pass" "$work/sim.log"; then
  echo "four_state: PASS"
  exit 0
fi
unknown=$(sed -n "s/^four_state_tb: unknown \([^ ]*\) = .*/\1/p" "$work/sim.log" | tr '\n' ' ')
[ -n "$unknown" ] || fail "no result from the testbench"
fail "unknown after reset: ${unknown% }"

#!/bin/bash
# File list for the four-state check on netlists

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "four_state_files: FAIL $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: $0 OUT_DIR NETLIST..."
out=$1
shift
netlists=("$@")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
families=(AO INVBUF OA SEQ SIMPLE)

# Check the inputs
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "netlist $netlist not found"
done
for family in "${families[@]}"; do
  ls "$kit"/asap7sc7p5t_${family}_RVT_*.v > /dev/null 2>&1 || fail "no $family cell models in $kit"
done
models=(sim/*.sv)
[ -f "${models[0]}" ] || fail "no models in sim"

# Collect the modules that the project's own models replace
own=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${models[@]}" | tr '\n' ' ')
echo "four_state_files: own models for ${own% }"

# Write the cell models once for each threshold voltage. The kit names every cell
# _R, and the netlists use _L and _SL too. The kit's ifnone paths on edges are
# dropped because Icarus refuses them, and they carry only zero delays.
mkdir -p "$out/cells"
cells=()
for vt in R L SL; do
  for family in "${families[@]}"; do
    source_file=$(ls "$kit"/asap7sc7p5t_${family}_RVT_*.v | head -n 1)
    copy="$out/cells/asap7sc7p5t_${family}_${vt}.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$source_file" |
      awk -v own=" $own " '
        /^module / {
          name = $2
          sub(/[ (].*/, "", name)
          if (index(own, " " name " ")) { skipping = 1; next }
        }
        skipping { if (/^endmodule/) skipping = 0; next }
        /^[ \t]*ifnone \((pos|neg)edge / { next }
        { print }
      ' > "$copy" || fail "could not write $copy"
    cells+=("$copy")
  done
  echo "four_state_files: cell models _$vt, $(cat "$out"/cells/asap7sc7p5t_*_${vt}.v | grep -c '^module') modules"
done

# Write the list: netlists, cell models, then the project's own models
list="$out/files.txt"
{
  echo "# Four-state netlist sources"
  printf '%s\n' "${netlists[@]}" "${cells[@]}" "${models[@]}"
} > "$list"
echo "four_state_files: ${#netlists[@]} netlists, ${#cells[@]} cell model files, ${#models[@]} own models in $list"

#!/bin/bash
# Scan shift simulation of a level's netlist

set -uo pipefail
cd "$(dirname "$0")/.."

# Fail with a reason
fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

level=${1:-}
given=${2:-}
case "$level" in
  rsd_lookup|rsd_bank|exuma_rsd) ;;
  *) fail "usage: scripts/scan_shift.sh rsd_lookup|rsd_bank|exuma_rsd [netlist .v or .odb]" ;;
esac
[ -z "$given" ] || [ -f "$given" ] || fail "netlist $given not found"

# SCAN_BUILD and SCAN_STAGE point the defaults at another copy of the results or another stage
build=${SCAN_BUILD:-build}
stage=${SCAN_STAGE:-6_final}
work=${SCAN_WORK:-build/scan_shift/$level}
case "$work" in
  build/?*) ;;
  *) fail "work folder $work must lie under build/" ;;
esac
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rm -rf "$work"
mkdir -p "$work/models" "$work/netlists"
start=$(date +%s)
echo "scan_shift: $level, work folder $work"

# A partition's final layout is that of its last closure round (the lookup's third, the bank's
# second), the top's its routed base layout
results() {
  if [ "$1" = rsd_lookup ] && [ "$stage" = 6_final ]; then
    echo "$build/$1/results/asap7/$1/closure_3"
  elif [ "$1" = rsd_bank ] && [ "$stage" = 6_final ]; then
    echo "$build/$1/results/asap7/$1/closure_2"
  else
    echo "$build/$1/results/asap7/$1/base"
  fi
}

# The chains are stitched at placement, so every level's chain list stays beside its base results
chain_list() {
  echo "$build/$1/results/asap7/$1/base/scan_chains.txt"
}

# Find a level's netlist, or write it from its database, and leave its path in $netlist
find_netlist() {
  local name=$1
  local path=$2
  if [ -z "$path" ]; then
    path=$(results "$name")/$stage.v
    [ -f "$path" ] || path=$(results "$name")/$stage.odb
  fi
  [ -f "$path" ] || fail "$name has no netlist or database at $(results "$name")/$stage.{v,odb}"
  case "$path" in
    *.v)
      netlist=$path
      ;;
    *.odb)
      netlist=$work/netlists/$name.v
      echo "scan_shift: writing the netlist of $name from $path"
      printf 'read_db %s\nwrite_verilog %s\n' "$path" "$netlist" > "$work/netlists/$name.tcl"
      openroad -exit -no_init -threads 1 "$work/netlists/$name.tcl" > "$work/netlists/$name.log" 2>&1 ||
        fail "openroad could not write $netlist, see $work/netlists/$name.log"
      ;;
    *)
      fail "$path is neither a Verilog netlist nor a database"
      ;;
  esac
  [ -s "$netlist" ] || fail "netlist $netlist is empty"
  grep -q "^module $name " "$netlist" || fail "netlist $netlist holds no module $name"
  echo "scan_shift: $name netlist $netlist"
}

# Read a chain list written by the stitch: a header line for each chain and one line for each flop.
# Print index, length and inversion of each chain, whose first index must be $2.
read_chain_list() {
  awk -v first="$2" '
    BEGIN {
      chains = 0
    }
    /^chain [0-9]+ scan_in\[[0-9]+\] [0-9]+ flops, output QN inverted at each$/ {
      if ($2 != first + chains || $3 != "scan_in[" $2 "]") {
        print "scan_shift: " FILENAME " line " FNR " names chain " $2 ", expected " first + chains
        bad = 1
      }
      size[chains] = $4
      members[chains] = 0
      chains++
      next
    }
    /^  [^ ]+$/ && chains > 0 {
      members[chains - 1]++
      next
    }
    {
      print "scan_shift: " FILENAME " line " FNR " not understood: " $0
      bad = 1
    }
    END {
      if (chains == 0) {
        print "scan_shift: " FILENAME " lists no chain"
        bad = 1
      }
      for (i = 0; i < chains; i++) {
        if (members[i] != size[i]) {
          print "scan_shift: " FILENAME " gives chain " first + i " " size[i] " flops and lists " members[i]
          bad = 1
        }
      }
      if (bad) {
        exit 1
      }
      # Every flop inverts, so a chain of odd length inverts
      for (i = 0; i < chains; i++) {
        print first + i, size[i], size[i] % 2
      }
    }' "$1"
}

# Build the chain table: index, length, inversion and label of every chain
table=$work/chains.txt
: > "$table"
if [ "$level" = exuma_rsd ]; then
  for part in rsd_lookup rsd_bank; do
    list=$(chain_list $part)
    [ -f "$list" ] || fail "chain list $list not found"
    read_chain_list "$list" 0 > "$work/$part.chains" || { cat "$work/$part.chains"; fail "chain list $list not read"; }
    echo "scan_shift: $part chains from $list"
  done

  # Chains 0 to 3 pass through u_lookup and 4 to 19 through the banks, four each
  lookup_count=$(wc -l < "$work/rsd_lookup.chains")
  bank_count=$(wc -l < "$work/rsd_bank.chains")
  [ "$lookup_count" = 4 ] && [ "$bank_count" = 4 ] ||
    fail "expected four chains in each partition, found $lookup_count and $bank_count"
  awk '{print $1, $2, $3, "u_lookup/" $1}' "$work/rsd_lookup.chains" >> "$table"
  for bank in 0 1 2 3; do
    awk -v bank=$bank '{print 4 + 4 * bank + $1, $2, $3, "u_bank" bank "/" $1}' "$work/rsd_bank.chains" >> "$table"
  done

  # The top's own chains, from its list when the flow writes one, else from the stitch's log lines
  list=$(results exuma_rsd)/scan_chains.txt
  log=$build/exuma_rsd/logs/asap7/exuma_rsd/base/3_3_place_gp.log
  if [ -f "$list" ]; then
    read_chain_list "$list" 20 > "$work/exuma_rsd.chains" || { cat "$work/exuma_rsd.chains"; fail "chain list $list not read"; }
    awk '{print $1, $2, $3, "exuma_rsd/" $1}' "$work/exuma_rsd.chains" >> "$table"
    echo "scan_shift: exuma_rsd chains from $list"
  elif [ -f "$log" ]; then
    sed -n 's/^\[INFO FLW-0930\] scan chain \([0-9]*\) on \([a-z_]*\): \([0-9]*\) flops$/\1 \3 \2/p' "$log" |
      awk 'BEGIN {next_chain = 20}
        $1 != next_chain {print "scan_shift: stitch line for chain " $1 ", expected " next_chain; exit 1}
        {print $1, $2, $2 % 2, "exuma_rsd/" $3; next_chain++}' > "$work/exuma_rsd.chains" ||
      { cat "$work/exuma_rsd.chains"; fail "stitch lines of $log not read"; }
    [ -s "$work/exuma_rsd.chains" ] || fail "$log reports no stitched top chain"
    cat "$work/exuma_rsd.chains" >> "$table"
    echo "scan_shift: exuma_rsd chains from the stitch lines of $log, since $list does not exist"
  else
    fail "neither $list nor $log exists"
  fi
else
  list=$(chain_list "$level")
  [ -f "$list" ] || fail "chain list $list not found"
  read_chain_list "$list" 0 > "$work/$level.chains" || { cat "$work/$level.chains"; fail "chain list $list not read"; }
  awk -v level="$level" '{print $1, $2, $3, level "/" $1}' "$work/$level.chains" >> "$table"
  echo "scan_shift: $level chains from $list"
fi
chains=$(wc -l < "$table")
lengths=$(awk '{printf "%s%s", (NR > 1 ? " " : ""), $2}' "$table")
flops=$(awk '{sum += $2} END {print sum}' "$table")
echo "scan_shift: $chains chains, $flops flops, lengths $lengths"

# Find the netlists, the partitions' as well at the top
find_netlist "$level" "$given"
level_netlist=$netlist
part_netlists=()
if [ "$level" = exuma_rsd ]; then
  for part in rsd_lookup rsd_bank; do
    find_netlist $part ""
    part_netlists+=("$netlist")
  done
  for instance in "rsd_lookup u_lookup" "rsd_bank u_bank0" "rsd_bank u_bank1" "rsd_bank u_bank2" "rsd_bank u_bank3"; do
    grep -q "^ *$instance " "$level_netlist" || fail "$level_netlist has no instance $instance"
  done
fi

# Copy the kit's cell models for each threshold flavour, since the kit has RVT names only.
# The copies keep each cell's function and drop its timing section, whose timing checks would
# drive the delayed pins. The function reads the pins themselves instead, and the project's
# model replaces ICGx1. A flop's output gets 50 ps, so that a flop clocked a few zero-delay gates
# later in the tree still takes its neighbour's old value.
[ -d "$kit" ] || fail "cell models $kit not found"
models=()
for flavour in R L SL; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    source=$(ls "$kit"/asap7sc7p5t_${family}_RVT_*.v 2>/dev/null | head -n 1)
    [ -f "$source" ] || fail "no $family model in $kit"
    copy=$work/models/${family}_$flavour.v
    awk -v flavour=$flavour '
      skip != "" {
        if ($1 == skip) {
          skip = ""
        }
        next
      }
      /^primitive / && flavour != "R" {
        skip = "endprimitive"
        next
      }
      /^module ICGx1_ASAP7_75t_R / {
        skip = "endmodule"
        next
      }
      /^module / {
        sub(/_ASAP7_75t_R /, "_ASAP7_75t_" flavour " ")
        body = 0
      }
      /\/\/ Function/ {
        body = 1
      }
      !body && $1 == "wire" && $2 ~ /^delayed_/ {
        next
      }
      /\/\/ Timing/ {
        timing = 1
        next
      }
      timing {
        if ($1 == "endspecify") {
          timing = 0
        }
        next
      }
      /^[ \t]*buf \(QN?, int_fwire_IQN?\);/ {
        sub(/buf \(/, "buf #0.05 (")
      }
      {
        gsub(/delayed_/, "")
        print
      }' "$source" > "$copy" || fail "could not copy $source"
    grep -q "specify" "$copy" && fail "timing section left in $copy"
    models+=("$copy")
  done
  [ -f "$kit/empty.v" ] || fail "no model of the physical cells in $kit"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/" "$kit/empty.v" > "$work/models/empty_$flavour.v"
  sed "s/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_$flavour/" sim/ICGx1_ASAP7_75t_R.sv > "$work/models/ICGx1_$flavour.sv"
  models+=("$work/models/empty_$flavour.v" "$work/models/ICGx1_$flavour.sv")
done
models+=(sim/fakeram_256x64.sv sim/fakeram_256x128.sv)
echo "scan_shift: ${#models[@]} model files in $work/models"

# Wrap the level so that the testbench sees its clocks, resets, scan controls and chains.
# Other inputs are tied low and other outputs left open.
awk -v level="$level" '
  $1 == "module" && $2 == level {
    inside = 1
    next
  }
  inside && ($1 == "input" || $1 == "output" || $1 == "inout") {
    name = ($2 ~ /^\[/) ? $3 : $2
    sub(/;$/, "", name)
    print $1, ($2 ~ /^\[/) ? $2 : "-", name
  }
  inside && $1 == "endmodule" {
    exit
  }' "$level_netlist" > "$work/ports.txt"
scan_range=$(awk '$3 == "scan_in" && $1 == "input" {print $2}' "$work/ports.txt")
width=$(echo "$scan_range" | sed -n 's/^\[\([0-9]*\):0\]$/\1/p')
[ -n "$width" ] || fail "$level has no scan_in bus"
width=$((width + 1))
[ "$width" = "$chains" ] || fail "$level has $width scan inputs and $chains chains in its lists"
for port in scan_out scan_en test_mode core_clk; do
  grep -q " $port$" "$work/ports.txt" || fail "$level has no port $port"
done
wrapper=$work/scan_shift_dut.sv
{
  echo "// Scan shift wrapper of $level"
  echo
  echo "module scan_shift_dut ("
  echo "  input  logic clock,"
  echo "  input  logic reset,"
  echo "  input  logic scan_en,"
  echo "  input  logic test_mode,"
  echo "  input  logic [$((width - 1)):0] scan_in,"
  echo "  output logic [$((width - 1)):0] scan_out"
  echo ");"
  echo
  echo "  $level u_level ("
  awk '
    $1 == "inout" {
      print "inout " $3 > "/dev/stderr"
      exit 1
    }
    $3 == "core_clk" || $3 == "fabric_clk" { connection = "clock" }
    $3 == "core_rst" { connection = "reset" }
    $3 == "core_rst_n" || $3 == "fabric_rst_n" { connection = "~reset" }
    $3 == "scan_en" || $3 == "test_mode" || $3 == "scan_in" || $3 == "scan_out" { connection = $3 }
    connection == "" && $1 == "input" { connection = "'"'"'0" }
    {
      lines[++count] = "    ." $3 " (" connection ")"
      connection = ""
    }
    END {
      for (i = 1; i <= count; i++) {
        print lines[i] (i < count ? "," : "")
      }
    }' "$work/ports.txt" || fail "$level has an inout port"
  echo "  );"
  echo
  echo "endmodule"
} > "$wrapper"

# Compile
echo "scan_shift: compiling with $(iverilog -V 2>/dev/null | head -n 1)"
compile_start=$(date +%s)
iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS="$chains" -o "$work/scan_shift.vvp" \
  "${models[@]}" "${part_netlists[@]}" "$level_netlist" "$wrapper" tb/scan_shift_tb.sv \
  > "$work/compile.log" 2>&1
compile_rc=$?
compile_seconds=$(( $(date +%s) - compile_start ))

# Treat an unsupported construct as a failed compile, since Icarus may go on without it
if [ $compile_rc != 0 ] || grep -qEi ": (error|sorry)|error\(s\)" "$work/compile.log"; then
  grep -Ei ": (error|sorry)|error\(s\)" "$work/compile.log" | head -n 20 | sed "s/^/  /"
  fail "Icarus could not compile $level, see $work/compile.log"
fi
echo "scan_shift: compiled in $compile_seconds s with $(grep -ci "warning" "$work/compile.log") warnings, see $work/compile.log"

# Shift
echo "scan_shift: shifting"
sim_start=$(date +%s)
timeout 3600 vvp -n "$work/scan_shift.vvp" +chains="$table" 2>&1 | tee "$work/sim.log" | sed -u "s/^/  /"
sim_rc=${PIPESTATUS[0]}
sim_seconds=$(( $(date +%s) - sim_start ))

# Judge the chains
passed=$(grep -c "^scan_shift_tb: chain .* pass$" "$work/sim.log")
failed=$(grep -c "^scan_shift_tb: chain .* FAIL" "$work/sim.log")
summary="$chains chains of $lengths flops, compiled in $compile_seconds s, shifted in $sim_seconds s, $(( $(date +%s) - start )) s in all"
[ $sim_rc = 0 ] || fail "$level simulation exit $sim_rc, $summary"
if [ "$passed" = "$chains" ] && [ "$failed" = 0 ] && grep -q "^scan_shift_tb: result pass" "$work/sim.log"; then
  echo "scan_shift: $level PASS, $summary"
  exit 0
fi
[ $((passed + failed)) = "$chains" ] || fail "$level: $passed of $chains chains reported pass and $failed fail, $summary"
fail "$level: $failed of $chains chains, $summary"

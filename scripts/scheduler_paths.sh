#!/usr/bin/env bash
# Scheduler paths at SS
#
# Synthesizes the crossbar scheduler alone in the platform's LVT cells at SS, with every input at
# the clock edge and no wires, and prints the longest path into each group of its registers as the
# period less the slack, so the register's setup is included. The mapping uses the flow's speed
# script for ABC, with its driver cell and load.
# Usage: scripts/scheduler_paths.sh OUT_DIR [RTL_DIR]
set -euo pipefail

out=$(realpath -m "$1")
rtl=$(realpath "${2:-rtl}")
mkdir -p "$out"
groups="grant_valid grant_slot lead_lane turn wait_count held_bank masked"

# Unpack the SS Liberty files outside the repository
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=()
for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
            SEQ_LVT_SS_nldm_220123 SIMPLE_LVT_SS_nldm_211120; do
  file="$lib_dir/asap7sc7p5t_$name.lib"
  if [ -f "$file.gz" ]; then
    zcat "$file.gz" > "$out/$name.lib"
  else
    cp "$file" "$out/$name.lib"
  fi
  libs+=("$out/$name.lib")
done
liberty_args=$(printf -- '-liberty %s ' "${libs[@]}")

printf "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n" > "$out/abc.constr"

# Map for delay
echo "scheduler_paths: synthesizing $rtl/rsd_xbar.sv"
{
  echo "read_slang $rtl/rsd_xbar.sv $rtl/rsd_xbar_lane.sv --top rsd_xbar"
  echo "synth -top rsd_xbar -flatten"
  echo "rename -wire -suffix _reg t:*DFF*"
  for lib in "${libs[@]}"; do echo "read_liberty -lib $lib"; done
  echo "dfflibmap -liberty ${libs[3]}"
  echo "abc -script $FLOW_HOME/scripts/abc_speed.script -D 1176 -constr $out/abc.constr $liberty_args"
  echo "opt_clean -purge"
  echo "stat $liberty_args"
  echo "write_verilog -noattr $out/rsd_xbar_ss.v"
} > "$out/synth.ys"
yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null

# Time each register group
{
  for lib in "${libs[@]}"; do echo "read_liberty $lib"; done
  cat <<EOF
read_verilog $out/rsd_xbar_ss.v
link_design rsd_xbar
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports core_clk]]
set_load 2 [all_outputs]
set flops [get_cells -hierarchical -filter "ref_name =~ DFF*"]
foreach group {$groups} {
  set pins {}
  foreach flop \$flops {
    set name [get_full_name \$flop]
    if {[string match "*\${group}*" \$name]} {
      lappend pins [get_pins \$name/D]
    }
}
if {[llength \$pins] == 0} {
  puts "scheduler_paths: FAIL no register of \$group"
  exit 1
}
set path [find_timing_paths -to \$pins -path_delay max]
if {[llength \$path] == 0} {
  puts "scheduler_paths: FAIL no path to \$group"
  exit 1
}
set slack [get_property [lindex \$path 0] slack]
set endpoint [get_full_name [get_property [lindex \$path 0] endpoint]]
puts [format "PATH %s %.1f %s" \$group [expr {1176.0 - \$slack}] \$endpoint]
}
EOF
} > "$out/paths.tcl"
sta -no_init -exit "$out/paths.tcl" > "$out/paths.log" 2>&1 || { tail -n 20 "$out/paths.log"; exit 1; }
if grep -q FAIL "$out/paths.log"; then
  grep FAIL "$out/paths.log"
  exit 1
fi

# Print each group
echo "scheduler_paths: longest path into each register group, ps"
for group in $groups; do
  line=$(grep -h "^PATH $group " "$out/paths.log" || true)
  if [ -z "$line" ]; then
    echo "scheduler_paths: FAIL $group not timed"
    exit 1
  fi
  echo "$line" | awk '{printf "  %-12s %7.1f  %s\n", $2, $3, $4}'
done

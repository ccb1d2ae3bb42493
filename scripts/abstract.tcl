# Partition views for the top: a Liberty model at one corner, and the LEF
#
# Run once for each corner, each in a session of its own: with several corners loaded,
# write_timing_model gives every view the slow clock-to-output. The SDC is read without
# set_driving_cell, because write_timing_model would count the clock port's driver into
# every arc.

set design $::env(ABSTRACT_DESIGN)
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
file mkdir $out
puts "abstract: $design, $corner corner, from [file tail $::env(ABSTRACT_ODB)]"

# Load the corner's libraries and the partition
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Copy the partition's SDC without its drivers
set source [open $::env(ABSTRACT_SDC)]
set commands [split [string map [list "\\\n" " "] [read $source]] "\n"]
close $source
set sdc_copy $out/${design}_${corner}.sdc
set copy [open $sdc_copy w]
set dropped 0
foreach command $commands {
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
    continue
  }
  puts $copy $command
}
close $copy
puts "abstract: left out $dropped set_driving_cell commands"
read_sdc $sdc_copy

# Take the parasitics of the stage. Before the clock tree the clocks stay ideal, so the
# partition's registers are clocked at its clock pin, as the top's own are before its tree.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(ABSTRACT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
  puts "abstract: propagated clocks"
} else {
  puts "abstract: ideal clocks"
}

# Write the registers' and macros' clock latency from the clock pin, which the top's trunk
# must allow for
set latencies {}
set register_latencies {}
sta::worst_slack_cmd max
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    set pin_name CLK
  } elseif {[string match fakeram_* $master]} {
    set pin_name clk
  } else {
    continue
  }
  set vertex [lindex [[sta::find_pin [$inst getName]/$pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "abstract: no clock arrival at [$inst getName]/$pin_name"
  }
  lappend latencies [expr {[$path arrival] * 1e12}]
  if {$pin_name eq "CLK"} {
    lappend register_latencies [expr {[$path arrival] * 1e12}]
  }
}
set latencies [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
set report [open $out/${design}_${corner}_clock.txt w]
puts $report [format "sinks %d\nregister_mean_ps %.1f\nmin_ps %.1f\nmax_ps %.1f" [llength $latencies] $mean \
  [lindex $latencies 0] [lindex $latencies end]]
close $report
puts [format "abstract: %d clock sinks, latency %.1f to %.1f ps, registers' mean %.1f ps" [llength $latencies] \
  [lindex $latencies 0] [lindex $latencies end] $mean]

# Leave the source latency out of the model, which counts from the clock pin
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_${corner} $out/${design}_${corner}.lib
puts "abstract: wrote $out/${design}_${corner}.lib"
if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/${design}.lef
  puts "abstract: wrote $out/${design}.lef"
}

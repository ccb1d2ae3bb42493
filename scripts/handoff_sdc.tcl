# Hand-off constraints of one mode

set corners $::env(HANDOFF_CORNERS)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
puts "handoff_sdc: [file tail $sdc] on $::env(HANDOFF_ODB), corners $corners"

# Load every corner's libraries and the layout
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)

# Annotate the extracted parasitics at every corner, or estimate them from placement without a SPEF
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
  puts "handoff_sdc: parasitics from $::env(HANDOFF_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "handoff_sdc: parasitics estimated from placement"
}

# Read the constraints on the built tree. The sign-off helper that they source then propagates
# the clocks and gives each budget a reference pin, the register clock pin nearest the registers'
# mean clock arrival at every loaded corner.
set clock_tree_built 1
read_sdc $sdc

# Write them as the timer holds them
write_sdc -no_timestamp $out.written
set channel [open $out.written]
set written [read $channel]
close $channel
file delete $out.written

# Report the reference pins and the mean arrivals that they stand for
set named {}
foreach {command clock pin} [regexp -all -inline \
    {\-clock \[get_clocks \{([^\}]+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set named $clock $pin 1
}
dict for {clock pins} $named {
  set means [lmap corner $corners { format "%s %.1f" $corner [mean_clock_arrival $clock $corner] }]
  puts "handoff_sdc: $clock budgets count from [join [dict keys $pins] {, }], mean arrival [join $means {, }]"
}
if {![dict size $named]} {
  puts "handoff_sdc: no port delay carries a reference pin"
  exit 1
}

# Add a title and the units, which write_sdc leaves out. Drop the repeats of a derate on a
# library cell, which is written once for each corner's copy of the library.
regexp {^(.*)_([^_]+)$} [file rootname [file tail $sdc]] -> level mode
set time_unit [sta::unit_scale_abbrev_suffix time]
set corner_list [join [lrange $corners 0 end-1] ", "][expr {[llength $corners] > 1 ? " and " : ""}][lindex $corners end]
set channel [open $out w]
puts $channel "# $level hand-off constraints, $mode mode"
puts $channel "#"
puts $channel "# Written by write_sdc from [file tail $sdc], whose comments give the reasons for the"
puts $channel "# exceptions, on [file tail $::env(HANDOFF_ODB)]. Clocks are propagated. Every port budget counts from its"
puts $channel "# -reference_pin, the register clock pin in this level's netlist nearest the registers' mean"
puts $channel "# clock arrival at $corner_list. Times are in $time_unit."
puts $channel "set_units -time $time_unit -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
set derates {}
foreach line [split [string trimright $written "\n"] "\n"] {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $derates $line]} {
      continue
    }
    dict set derates $line 1
  }
  puts $channel $line
}
close $channel
puts "handoff_sdc: wrote $out"

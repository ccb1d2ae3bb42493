# Hand-off constraints load check

set sdc $::env(CHECK_SDC)
set level $::env(CHECK_LEVEL)
set faults {}
puts "handoff_sdc_check: $sdc on $::env(CHECK_NETLIST)"

proc fault {text} {
  lappend ::faults $text
  puts "handoff_sdc_check: fault: $text"
}

proc finish {} {
  if {[llength $::faults]} {
    set count [llength $::faults]
    puts "handoff_sdc_check: FAIL, $::sdc, $count [expr {$count == 1 ? "fault" : "faults"}]"
    exit 1
  }
  puts "handoff_sdc_check: PASS, $::sdc"
  exit 0
}

# Look for what needs the sign-off helper or the flow's session
set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[\[;])\s*source\s} $line] || [regexp {/opt/signoff|clock_tree_built|at_mean_arrival|mean_clock_arrival} $line]} {
    fault "line $number sources a file or needs the sign-off helper: [string trim $line]"
  }
}

# Load the hand-off netlist and one corner's libraries
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
if {![link_design -no_black_boxes $level]} {
  fault "the netlist does not link"
  finish
}
puts "handoff_sdc_check: linked $level, [llength [get_cells *]] instances"

# Refuse every sourced file, so that the helper can't be reached, and take no built tree
rename source sourced_file
proc source {args} {
  error "the constraints source [lindex $args end]"
}
unset -nocomplain ::clock_tree_built

# Record every port delay as it is set
set delays {}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay

proc record_delay {arguments} {
  set reference ""
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-reference_pin"} {
      set reference [lindex $arguments [incr index]]
    } elseif {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word] || ![string match -* $word]} {
      lappend positional $word
    }
  }
  lassign $positional value ports
  set pin_name ""
  if {[llength $reference]} {
    set pin [get_pins -quiet $reference]
    set pin_name [expr {[llength $pin] == 1 ? [get_full_name $pin] : "unresolved $reference"}]
  }
  foreach port [get_ports -quiet $ports] {
    dict lappend ::delays [get_full_name $port] [list $value $pin_name]
  }
}

proc set_input_delay {args} {
  record_delay $args
  sdc_set_input_delay {*}$args
}

proc set_output_delay {args} {
  record_delay $args
  sdc_set_output_delay {*}$args
}

# Read the constraints, and take any warning as a fault
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
foreach line [split $output "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fault "reading the constraints gave: $line"
  }
}
if {$failed} {
  fault "the constraints do not load: [lindex [split $message "\n"] 0]"
  finish
}

# Check that every clock is propagated
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    fault "[get_name $clock] is not propagated"
  }
}

# Check that every budget counts from a register clock pin of this netlist
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set unreferenced {}
set references {}
dict for {port entries} $delays {
  set values [lmap entry $entries { lindex $entry 0 }]
  if {[tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]] == 0} {
    continue
  }
  foreach entry $entries {
    set pin_name [lindex $entry 1]
    if {$pin_name eq ""} {
      lappend unreferenced $port
    } else {
      dict set references $pin_name 1
    }
  }
}
set unreferenced [lsort -unique $unreferenced]
if {[llength $unreferenced]} {
  fault "budgets without a -reference_pin at [llength $unreferenced] ports: [join [lrange $unreferenced 0 4] {, }]"
}
foreach pin_name [dict keys $references] {
  if {![dict exists $register_pins $pin_name]} {
    fault "the reference pin $pin_name is no register clock pin of $level"
  }
}

# Check that every port other than a clock source has a delay
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict set sources [get_full_name $pin] 1
  }
}
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $delays $name] && ![dict exists $sources $name]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fault "no delay at [llength $untimed] ports: [join [lrange $untimed 0 4] {, }]"
}

set reference_list [expr {[dict size $references] ? [join [dict keys $references] {, }] : "no reference pin"}]
puts "handoff_sdc_check: [dict size $delays] ports with delays, budgets from $reference_list"
finish

# Hierarchy check procedures

# These read the calling script's globals: tool, out and partitions, with verb, session, result,
# result_file, stage and parasitics while measuring, and report and misses while summing up.

# A partition's final layout is that of its last closure round (the lookup's third, the bank's
# second), the top's its routed base layout
proc results {level} {
  set layout base
  if {$level eq "rsd_lookup" && $::env(HIERARCHY_STAGE) eq "6_final"} {
    set layout closure_3
  } elseif {$level eq "rsd_bank" && $::env(HIERARCHY_STAGE) eq "6_final"} {
    set layout closure_2
  }
  return "$::env(HIERARCHY_BUILD)/$level/results/asap7/$level/$layout"
}

# Measuring step
proc progress {text} {
  puts "$::tool: $::session: $text"
  flush stdout
}

proc save {} {
  set file [open $::result_file w]
  puts $file $::result
  close $file
}

proc stop {message} {
  dict set ::result message $message
  save
  progress "could not $::verb: $message"
  exit 1
}

# Return what a command reports, and pass its errors on
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

proc netlist {level} {
  set flow_netlist [results $level]/$::stage.v
  set own_netlist $::env(HIERARCHY_VIEWS)/$level.v
  foreach file [list $flow_netlist $own_netlist] {
    if {[file exists $file]} {
      return $file
    }
  }
  stop "no netlist of $level: $flow_netlist is missing, and none was written from [results $level]/$::stage.odb"
}

proc spef {level} {
  if {$::parasitics eq "extracted"} {
    # ASAP7 has one set of extraction rules, so one SPEF serves every corner
    set file [results $level]/${::stage}.spef
  } else {
    set file $::env(HIERARCHY_VIEWS)/$level.spef
  }
  if {![file exists $file]} {
    stop "no $::parasitics parasitics of $level: $file is missing"
  }
  return $file
}

# Read the corner's libraries and the netlists under a level, and link them
proc read_design {level} {
  progress "reading [llength $::env(LIBS)] libraries and the netlists"
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  set members [expr {$level eq "exuma_rsd" ? [concat $::partitions exuma_rsd] : [list $level]}]
  foreach member $members {
    read_verilog [netlist $member]
  }
  set link_report [capture { set linked [link_design -no_black_boxes $level] }]
  puts -nonewline $link_report
  if {!$linked} {
    stop "the netlists do not link: [lindex [split [string trim $link_report] "\n"] 0]"
  }
}

# Read each level's parasitics, a partition's once for each of its instances
proc read_parasitics {level} {
  read_spef [spef $level]
  if {$level eq "exuma_rsd"} {
    set instances 0
    foreach partition $::partitions {
      foreach instance [get_cells -quiet -filter "ref_name == $partition" *] {
        read_spef -path [get_full_name $instance] [spef $partition]
        incr instances
      }
    }
    if {$instances != 5} {
      stop "the top holds $instances partition instances, not five"
    }
  }

  # Count the nets that drive a load but have no parasitics
  set annotation [capture { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    stop "the parasitics annotation report could not be read"
  }
  set unannotated {}
  set loadless 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> driver_name]} {
      continue
    }
    set driver [get_pins -quiet $driver_name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $driver_name]
    }
    if {$driver ne "" && [llength [get_fanout -from $driver -flat -pin_levels 1]] == 1} {
      incr loadless
    } else {
      lappend unannotated $driver_name
    }
  }
  dict set ::result unannotated [llength $unannotated]
  dict set ::result unannotated_names [lrange $unannotated 0 19]
  progress "parasitics $::parasitics, [llength $unannotated] loaded nets without them\
    ($loadless drivers with no load left out)"
}

# Free scan_en where it holds a clock gate's test enable at 1, and return how many gates it held.
# OpenSTA passes no rising edge through such a gate, so the scan flops take the shift value on
# their own SE pins instead.
proc free_scan_enable {} {
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == SE"]
  set held [lmap pin $gate_enables { expr {[sta::pin_sim_logic_value $pin] eq "1" ? $pin : [continue]} }]
  if {[llength $held]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
    foreach pin $gate_enables {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        stop "[get_full_name $pin] is still held at 1 with scan_en free"
      }
    }
    progress "scan_en freed at [llength $held] clock gates, held at 1 on the scan flops"
  }
  return [llength $held]
}

# Summing up
proc open_report {} {
  file mkdir $::out
  set ::report [open $::out/$::tool.rpt w]
  set ::misses {}
}

proc say {{text ""}} {
  puts $text
  puts $::report $text
}

# Return a session's result, or nothing with a miss where it could not measure
proc read_session {file name} {
  if {![file exists $file]} {
    lappend ::misses "$name: no result, see [file rootname $file].log"
    return {}
  }
  set channel [open $file]
  set session [read $channel]
  close $channel
  if {[dict get $session status] ne "ok"} {
    lappend ::misses "$name: [dict get $session message]"
    return {}
  }
  return $session
}

# List the misses and end with the verdict
proc finish {} {
  say
  foreach text $::misses {
    say "miss: $text"
  }
  if {[llength $::misses]} {
    say "$::tool: FAIL, [llength $::misses] misses, report in $::out/$::tool.rpt"
    close $::report
    exit 1
  }
  say "$::tool: PASS, report in $::out/$::tool.rpt"
  close $::report
  exit 0
}

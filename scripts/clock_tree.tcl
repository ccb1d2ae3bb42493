# Clock tree across the hierarchy

set out $::env(CLOCK_TREE_DIR)
set stage $::env(HIERARCHY_STAGE)
set parasitics $::env(HIERARCHY_PARASITICS)
set levels {exuma_rsd rsd_lookup rsd_bank}
set partitions {rsd_lookup rsd_bank}
set modes {func shift}
set corners {SS TT FF}
set clocks {core_clk fabric_clk}

# Load the shared procedures
set tool clock_tree
source [file join [file dirname [info script]] hierarchy_procs.tcl]

proc format_ps {value} {
  return [format %.1f $value]
}

# Measure one level at one corner and mode
if {$::env(CLOCK_TREE_STEP) eq "measure"} {
  set level $::env(LEVEL)
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set session "$level $mode $corner"
  set result_file $out/sessions/$level/${mode}_$corner.result
  set report_file $out/sessions/$level/${mode}_$corner.rpt
  file mkdir [file dirname $result_file]
  set result [dict create status error stage $stage parasitics $parasitics]
  set verb measure

  # Give each sink the mean of its early and late arrival, so that the derates cancel. ASAP7's
  # DFFL and DLL cells act on the falling edge.
  proc latency {pin reference} {
    set edge [expr {[regexp {^(DFFL|DLL)} $reference] ? "fall" : "rise"}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      return ""
    }
    return [expr {($early + $late) / 2.0}]
  }

  proc statistics {values} {
    if {![llength $values]} {
      return {count 0}
    }
    set sorted [lsort -real $values]
    set sum [tcl::mathop::+ {*}$values]
    return [list count [llength $values] min [lindex $sorted 0] max [lindex $sorted end] \
      mean [expr {$sum / [llength $values]}]]
  }

  if {[catch {
    # Read the design and its parasitics
    read_design $level
    read_parasitics $level

    # Read the mode's constraints and propagate the clocks
    read_sdc flow/constraints/${level}_$mode.sdc
    set_propagated_clock [all_clocks]

    # Free scan_en at the clock gates
    free_scan_enable

    # Find the registers on the interfaces' paths
    set interface [get_ports -quiet {hit_* fill_* launch_* ahb_*}]
    set port_cells {}
    if {[llength $interface]} {
      set inputs [get_ports -quiet -filter "direction == input" $interface]
      set outputs [get_ports -quiet -filter "direction == output" $interface]
      foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                          [get_fanin -to $outputs -flat -startpoints_only]] {
        if {[sta::object_type $pin] eq "Pin"} {
          dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }

    # Measure every register and macro clock pin
    set sinks [all_registers -clock_pins]
    progress "measuring [llength $sinks] register and macro clock pins"
    array set latencies {}
    set sink_latency {}
    set listing {}
    set unmeasured {}
    foreach pin $sinks {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set reference [get_property $cell ref_name]
      set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      set value [latency $pin $reference]
      if {[llength $pin_clocks] != 1 || $value eq ""} {
        lappend unmeasured "[get_full_name $pin] ([expr {[llength $pin_clocks] ? [join $pin_clocks] : "no clock"}])"
        continue
      }
      set clock [lindex $pin_clocks 0]
      set groups [list all [expr {[string match fakeram* $reference] ? "macros" : "registers"}]]
      if {$level eq "exuma_rsd"} {
        lappend groups [expr {[regexp {^([^/]+)/} $cell_name -> instance] ? $instance : "top"}]
      }
      if {[dict exists $port_cells $cell_name]} {
        lappend groups ports
      }
      foreach group $groups {
        lappend latencies([list $clock $group]) $value
      }
      dict set sink_latency [get_full_name $pin] $value
      lappend listing [list $value $clock [get_full_name $pin]]
    }
    dict set result unmeasured [llength $unmeasured]
    dict set result unmeasured_names [lrange $unmeasured 0 19]

    # Compare each macro with the registers that drive its inputs
    set leads {}
    foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
      set clock_pin [get_pins -of_objects $macro -filter "is_clock == 1"]
      set macro_name [get_full_name $macro]
      if {![dict exists $sink_latency [get_full_name $clock_pin]]} {
        continue
      }
      set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
      set driving {}
      foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        set start_name [get_full_name $start]
        if {[dict exists $sink_latency $start_name]} {
          lappend driving [dict get $sink_latency $start_name]
        }
      }
      if {[llength $driving]} {
        set driver_mean [expr {[tcl::mathop::+ {*}$driving] / [llength $driving]}]
        dict set leads $macro_name [expr {$driver_mean - [dict get $sink_latency [get_full_name $clock_pin]]}]
      }
    }

    # Keep the figures of each clock and group
    if {![array size latencies]} {
      stop "no register or macro clock pin has a clock arrival"
    }
    foreach key [lsort [array names latencies]] {
      dict set result clocks {*}$key [statistics $latencies($key)]
    }
    dict set result sram_lead [statistics [dict values $leads]]

    # Write the session's report: the figures, then the earliest and latest sinks
    set report [open $report_file w]
    puts $report "Clock tree of $level, $mode mode, $corner corner, stage $stage, $parasitics parasitics\n"
    dict for {clock groups} [dict get $result clocks] {
      dict for {group figures} $groups {
        if {[dict get $figures count]} {
          puts $report [format "%-10s %-10s %6d sinks  %8.1f to %8.1f ps, mean %8.1f ps" $clock $group \
            [dict get $figures count] [dict get $figures min] [dict get $figures max] [dict get $figures mean]]
        }
      }
    }
    puts $report "\nSRAM clock pins ahead of their driving registers (ps)"
    dict for {macro lead} $leads {
      puts $report [format "  %8.1f  %s" $lead $macro]
    }
    set listing [lsort -real -index 0 $listing]
    puts $report "\nEarliest sinks (ps)"
    foreach entry [lrange $listing 0 19] {
      puts $report [format "  %8.1f  %-10s %s" {*}$entry]
    }
    puts $report "\nLatest sinks (ps)"
    foreach entry [lrange $listing end-19 end] {
      puts $report [format "  %8.1f  %-10s %s" {*}$entry]
    }
    puts $report "\nSinks without a single clock arrival: [llength $unmeasured]"
    foreach name [lrange $unmeasured 0 99] {
      puts $report "  $name"
    }
    close $report

    dict set result status ok
    save
    foreach clock [dict keys [dict get $result clocks]] {
      set figures [dict get $result clocks $clock all]
      progress "$clock [dict get $figures count] sinks, [format_ps [dict get $figures min]] to\
        [format_ps [dict get $figures max]] ps"
    }
  } error]} {
    stop [lindex [split $error "\n"] 0]
  }
  exit 0
}

# Gather the sessions into the report
open_report

# Take a limit from the environment, which may tighten the target but never relax it
proc limit {name target side} {
  if {![info exists ::env($name)]} {
    return $target
  }
  set value $::env($name)
  if {![string is double -strict $value]} {
    error "$name=$value is not a number"
  }
  if {($side eq "max" && $value > $target) || ($side eq "min" && $value < $target)} {
    error "$name=$value would relax the target of $target ps"
  }
  return $value
}

if {[catch {
  set insertion_max [limit CLOCK_INSERTION_MAX_PS 600 max]
  set latency_min [limit CLOCK_LATENCY_MIN_PS 500 min]
  set port_min [limit CLOCK_PORT_LATENCY_MIN_PS 560 min]
  set skew_max [limit CLOCK_SKEW_MAX_PS 100 max]
} error]} {
  say "clock_tree: $error"
  close $report
  exit 1
}

proc format_range {figures} {
  if {![dict get $figures count]} {
    return "none"
  }
  return "[format_ps [dict get $figures min]]..[format_ps [dict get $figures max]]"
}

# Read every session, and note those that could not measure
foreach level $levels {
  foreach mode $modes {
    foreach corner $corners {
      set file $out/sessions/$level/${mode}_$corner.result
      set session [read_session $file "$level $mode $corner"]
      if {$session eq ""} {
        continue
      }
      if {![file exists [file rootname $file].rpt]} {
        lappend misses "$level $mode $corner: the session report [file rootname $file].rpt is missing"
      }
      if {[dict get $session unannotated]} {
        lappend misses "$level $mode $corner: [dict get $session unannotated] loaded nets without parasitics\
          ([join [lrange [dict get $session unannotated_names] 0 4] {, }])"
      }
      if {[dict get $session unmeasured]} {
        lappend misses "$level $mode $corner: [dict get $session unmeasured] sinks without a single clock arrival\
          ([join [lrange [dict get $session unmeasured_names] 0 4] {, }])"
      }
      set sessions($level,$mode,$corner) $session
    }
  }
}

say "Clock tree at stage $stage, $parasitics parasitics"
if {$parasitics ne "extracted"} {
  say "The parasitics are the placer's estimates, so every figure below is an estimate."
}
say
say "Block, flat from its clock pins (ps). Limits: latest $insertion_max at every corner, skew $skew_max at\
  every corner, and at SS every core_clk sink from $latency_min and its port registers from $port_min, since\
  the neighbours balance their core_clk trees to 600 ps."
say [format "%-6s %-6s %-10s %6s %9s %9s %7s %17s %13s  %s" mode corner clock sinks earliest latest skew \
  "port registers" "SRAM lead" result]
foreach mode $modes {
  foreach corner $corners {
    if {![info exists sessions(exuma_rsd,$mode,$corner)]} {
      say [format "%-6s %-6s %s" $mode $corner "not measured"]
      continue
    }
    set session $sessions(exuma_rsd,$mode,$corner)
    foreach clock $clocks {
      if {![dict exists $session clocks $clock all]} {
        lappend misses "exuma_rsd $mode $corner: no sink of $clock has a clock arrival"
        say [format "%-6s %-6s %-10s %s" $mode $corner $clock "no sinks"]
        continue
      }
      set all [dict get $session clocks $clock all]
      set earliest [dict get $all min]
      set latest [dict get $all max]
      set skew [expr {$latest - $earliest}]
      set found {}
      if {$latest > $insertion_max} {
        lappend found "latest [format_ps $latest] ps over $insertion_max"
      }
      if {$skew > $skew_max} {
        lappend found "skew [format_ps $skew] ps over $skew_max"
      }
      if {$corner eq "SS" && $clock eq "core_clk" && $earliest < $latency_min} {
        lappend found "earliest [format_ps $earliest] ps under $latency_min"
      }
      set ports "none"
      if {[dict exists $session clocks $clock ports]} {
        set port_figures [dict get $session clocks $clock ports]
        set ports [format_range $port_figures]
        if {$corner eq "SS" && $clock eq "core_clk" && [dict get $port_figures min] < $port_min} {
          lappend found "port register at [format_ps [dict get $port_figures min]] ps, under $port_min"
        }
      } else {
        lappend found "no port registers found"
      }
      set lead ""
      if {$clock eq "core_clk"} {
        set lead [format_range [dict get $session sram_lead]]
      }
      foreach text $found {
        lappend misses "exuma_rsd $mode $corner $clock: $text"
      }
      say [format "%-6s %-6s %-10s %6d %9.1f %9.1f %7.1f %17s %13s  %s" $mode $corner $clock [dict get $all count] \
        $earliest $latest $skew $ports $lead [expr {[llength $found] ? "MISS" : "pass"}]]
    }
  }
}
say "SRAM lead is the mean latency of the registers that drive a macro's inputs less that of its clock pin."

say
say "Partitions (ps). Own tree: alone, from the partition's core_clk pin. Trunk: the flat mean of its sinks\
  less the own tree's mean."
say [format "%-6s %-6s %-9s %6s %9s %9s %9s %7s %13s %9s" mode corner instance sinks earliest "own mean" latest skew \
  "SRAM lead" trunk]
foreach mode $modes {
  foreach corner $corners {
    foreach instance {u_lookup u_bank0 u_bank1 u_bank2 u_bank3} {
      set partition [expr {$instance eq "u_lookup" ? "rsd_lookup" : "rsd_bank"}]
      if {![info exists sessions($partition,$mode,$corner)]
          || ![dict exists $sessions($partition,$mode,$corner) clocks core_clk all]} {
        say [format "%-6s %-6s %-9s %s" $mode $corner $instance "not measured"]
        continue
      }
      set own [dict get $sessions($partition,$mode,$corner) clocks core_clk all]
      set trunk ""
      if {[info exists sessions(exuma_rsd,$mode,$corner)]
          && [dict exists $sessions(exuma_rsd,$mode,$corner) clocks core_clk $instance]} {
        set flat [dict get $sessions(exuma_rsd,$mode,$corner) clocks core_clk $instance]
        set trunk [format_ps [expr {[dict get $flat mean] - [dict get $own mean]}]]
      }
      set lead [format_range [dict get $sessions($partition,$mode,$corner) sram_lead]]
      say [format "%-6s %-6s %-9s %6d %9.1f %9.1f %9.1f %7.1f %13s %9s" $mode $corner $instance [dict get $own count] \
        [dict get $own min] [dict get $own mean] [dict get $own max] [expr {[dict get $own max] - [dict get $own min]}] \
        $lead $trunk]
    }
  }
}

finish

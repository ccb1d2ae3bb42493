# Flat timing across the hierarchy

set out $::env(FLAT_TIMING_DIR)
set stage $::env(HIERARCHY_STAGE)
set parasitics $::env(HIERARCHY_PARASITICS)
set partitions {rsd_lookup rsd_bank}
set modes {func shift}
set checks {{SS setup} {SS hold} {FF hold}}
set neighbour_latency 600

# Load the shared procedures
set tool flat_timing
source [file join [file dirname [info script]] hierarchy_procs.tcl]

# Time the block at one corner and mode
if {$::env(FLAT_TIMING_STEP) eq "measure"} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set session "$mode $corner"
  set result_file $out/sessions/${mode}_$corner.result
  set report_file $out/sessions/${mode}_$corner.rpt
  file mkdir [file dirname $result_file]
  set result [dict create status error stage $stage parasitics $parasitics]
  set verb time

  # Count the port budgets from the neighbours' clocks in place of the block's own. The SDC counts
  # them from the mean arrival at the block's registers, which would hide a tree that lands away
  # from the neighbours' 600 ps. Each neighbours' clock is made with its own clock, so that the
  # SDC's uncertainty on all clocks reaches it too.
  rename create_clock sdc_create_clock
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay

  proc create_clock {args} {
    sdc_create_clock {*}$args
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {[$clock is_virtual] || [llength [get_clocks -quiet ${name}_neighbours]]} {
        continue
      }
      sdc_create_clock -name ${name}_neighbours -period [sta::time_sta_ui [$clock period]] \
        -waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
      set_clock_latency -source $::neighbour_latency [get_clocks ${name}_neighbours]
    }
  }

  # Move a delay counted from the mean arrival (one with a reference pin) to the neighbours' clock,
  # and leave a plain bound on the block's clock as it is
  set moved_delays 0
  proc neighbour_arguments {arguments} {
    if {"-reference_pin" ni $arguments} {
      return $arguments
    }
    incr ::moved_delays
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word eq "-reference_pin"} {
        incr index
      } elseif {$word eq "-clock"} {
        incr index
        lappend words -clock [get_name [get_clocks [lindex $arguments $index]]]_neighbours
      } else {
        lappend words $word
      }
    }
    return $words
  }

  proc set_input_delay {args} {
    sdc_set_input_delay {*}[neighbour_arguments $args]
  }

  proc set_output_delay {args} {
    sdc_set_output_delay {*}[neighbour_arguments $args]
  }

  if {[catch {
    # Read the design and its parasitics
    read_design exuma_rsd
    read_parasitics exuma_rsd

    # Read the top's constraints with the neighbours' clocks, and propagate the block's own. The
    # built tree makes the SDC measure the mean arrival, so that its budgets carry a reference pin.
    set ::clock_tree_built 1
    read_sdc flow/constraints/exuma_rsd_$mode.sdc
    rename create_clock {}
    rename set_input_delay {}
    rename set_output_delay {}
    rename sdc_create_clock create_clock
    rename sdc_set_input_delay set_input_delay
    rename sdc_set_output_delay set_output_delay
    set own_clocks [lmap clock [all_clocks] { expr {[$clock is_virtual] ? [continue] : $clock} }]
    set_propagated_clock $own_clocks
    if {!$moved_delays} {
      stop "no port delay of the SDC counts from the mean arrival, so none was moved to the neighbours' clocks"
    }
    # The core neighbours are balanced to 600 ps at SS, and their trees scale with the corner as
    # the block's own: at another corner their latency is 600 ps times the ratio of the block's
    # mean core_clk arrival there to that at SS, which the SS session of the mode leaves. The
    # fabric neighbours have no stated figure and stand at the block's own mean arrival.
    set core_mean [mean_clock_arrival core_clk]
    set mean_file $out/sessions/${mode}_SS.mean
    if {$corner eq "SS"} {
      set mean_channel [open $mean_file w]
      puts $mean_channel $core_mean
      close $mean_channel
      set scale 1.0
    } elseif {![file exists $mean_file]} {
      stop "no SS mean arrival of $mode ($mean_file), which scales the neighbours' latency"
    } else {
      set mean_channel [open $mean_file]
      set scale [expr {$core_mean / [string trim [read $mean_channel]]}]
      close $mean_channel
    }
    set core_neighbours [expr {$neighbour_latency * $scale}]
    set_clock_latency -source $core_neighbours [get_clocks core_clk_neighbours]
    set fabric_neighbours [mean_clock_arrival fabric_clk]
    set_clock_latency -source $fabric_neighbours [get_clocks fabric_clk_neighbours]
    progress [format "constraints of %s, %d port delays on the neighbours' clocks, core at %.1f ps, fabric at %.1f ps" \
      $mode $moved_delays $core_neighbours $fabric_neighbours]

    # Free scan_en at the clock gates. Nothing is timed from scan_en, which stays constant in the mode.
    if {[free_scan_enable]} {
      set_false_path -from [get_ports scan_en]
    }

    # Time the checks of this corner
    set report [open $report_file w]
    puts $report "Flat timing of exuma_rsd, $mode mode, $corner corner, stage $stage, $parasitics parasitics"
    puts $report "Port delays count from the neighbours' clocks: core_clk's $neighbour_latency ps after the block's clock pin at SS, scaled with the block's own tree at other corners, and fabric_clk's at the block's own mean arrival.\n"
    close $report
    foreach check [lmap pair $checks { expr {[lindex $pair 0] eq $corner ? [lindex $pair 1] : [continue]} }] {
      set side [dict get {setup max hold min} $check]
      progress "timing $check"
      set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $worst]} {
        stop "no $check path was found"
      }
      # Read the worst path before any other query, which frees it
      set worst [lindex $worst 0]
      set figures [dict create slack [get_property $worst slack] \
        startpoint [get_full_name [get_property $worst startpoint]] \
        endpoint [get_full_name [get_property $worst endpoint]]]
      dict set figures tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
      dict set figures violations [sta::endpoint_violation_count $side]
      dict set result checks $check $figures
      set paths [capture {
        report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
          -fields {fanout capacitance slew}
      }]
      set report [open $report_file a]
      puts $report "[string totitle $check], worst slack [format %.1f [dict get $figures slack]] ps,\
        the ten worst paths of each group\n"
      puts $report $paths
      close $report
      progress "$check worst slack [format %.1f [dict get $figures slack]] ps,\
        [dict get $figures violations] violating endpoints"
    }

    set report [open $report_file a]
    puts $report "end of report"
    close $report
    dict set result status ok
    save
  } error]} {
    stop [lindex [split $error "\n"] 0]
  }
  exit 0
}

# Gather the sessions into the report
open_report

# Take the slack limit from the environment, which may raise it but never lower it below zero
set slack_min 0
if {[info exists ::env(FLAT_SLACK_MIN_PS)]} {
  if {![string is double -strict $::env(FLAT_SLACK_MIN_PS)] || $::env(FLAT_SLACK_MIN_PS) < 0} {
    say "flat_timing: FLAT_SLACK_MIN_PS=$::env(FLAT_SLACK_MIN_PS) must be a number of at least 0"
    close $report
    exit 1
  }
  set slack_min $::env(FLAT_SLACK_MIN_PS)
}

# Read every session, and note those that could not time the block
foreach mode $modes {
  foreach corner [lsort -unique [lmap pair $checks { lindex $pair 0 }]] {
    set file $out/sessions/${mode}_$corner.result
    set paths $out/sessions/${mode}_$corner.rpt
    set session [read_session $file "$mode $corner"]
    if {$session eq ""} {
      continue
    }
    set complete 0
    if {[file exists $paths]} {
      set channel [open $paths]
      set complete [string match "*end of report*" [read $channel]]
      close $channel
    }
    if {!$complete} {
      lappend misses "$mode $corner: the path report $paths is missing or cut short"
    }
    if {[dict get $session unannotated]} {
      lappend misses "$mode $corner: [dict get $session unannotated] loaded nets without parasitics\
        ([join [lrange [dict get $session unannotated_names] 0 4] {, }])"
    }
    set sessions($mode,$corner) $session
  }
}

say "Flat timing of exuma_rsd at stage $stage, $parasitics parasitics"
if {$parasitics ne "extracted"} {
  say "The parasitics are the placer's estimates, so every figure below is an estimate."
}
say "Port delays count from the neighbours' clocks: core_clk's $neighbour_latency ps after the block's pin at SS, scaled by corner; fabric_clk's at the block's own mean arrival."
say
say [format "%-6s %-6s %-6s %10s %12s %10s  %-7s %s" mode corner check slack TNS endpoints result "worst path"]
foreach mode $modes {
  foreach pair $checks {
    lassign $pair corner check
    if {![info exists sessions($mode,$corner)]} {
      say [format "%-6s %-6s %-6s %s" $mode $corner $check "not timed"]
      continue
    }
    set figures [dict get $sessions($mode,$corner) checks $check]
    set slack [dict get $figures slack]
    set passed [expr {$slack >= $slack_min}]
    if {!$passed} {
      lappend misses "$mode $corner $check: worst slack [format %.1f $slack] ps,\
        [dict get $figures startpoint] to [dict get $figures endpoint]"
    }
    say [format "%-6s %-6s %-6s %10.1f %12.1f %10d  %-7s %s -> %s" $mode $corner $check $slack \
      [dict get $figures tns] [dict get $figures violations] [expr {$passed ? "pass" : "MISS"}] \
      [dict get $figures startpoint] [dict get $figures endpoint]]
  }
}
say "Slack and TNS are in ps, and the limit is a slack of $slack_min ps. Endpoints counts those with\
  negative slack. The ten worst paths of each group are in $out/sessions/MODE_CORNER.rpt."

finish

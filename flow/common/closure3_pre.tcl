# Third closure round, before the global route

source $::env(CLOSURE_GRT_PRE)

# List the load pins that sit behind a long wire on the paths within the
# margin, by net. The arrivals come from the sign-off parasitics.
proc long_wires {margin threshold} {
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -format json
  set text [sta::redirect_string_end]
  set found [dict create]
  set last_net ""
  set last_pin ""
  set last_arrival 0
  foreach {- pin net arrival} [regexp -all -inline {"pin": "([^"]+)",\s*"net": "([^"]+)",[^\}]*?"arrival": ([-0-9.e+]+)} $text] {
    set delay [expr {($arrival - $last_arrival) * 1e12}]
    if {$net eq $last_net && $pin ne $last_pin && [get_property [get_pins $pin] direction] eq "input" && $delay > $threshold} {
      dict set found $net $pin $delay
    }
    set last_net $net
    set last_pin $pin
    set last_arrival $arrival
  }
  return $found
}

# List the load pins within the margin of the slew limit, by net, with the
# limit tightened for the listing alone
proc slew_margin {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set worst [sta::redirect_string_end]
  if {![regexp {\n(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\((?:MET|VIOLATED)\)} $worst -> - limit]} {
    error "closure3_pre: no slew limit in the report"
  }
  set_max_transition [expr {$limit - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "input"} {
      dict set found [get_full_name [get_nets -of_objects $pin]] $name $slew
    }
  }
  puts "closure3_pre: [dict size $found] nets within $margin ps of the slew limit of $limit ps"
  return $found
}

# Drive some loads of a net from a new buffer, halfway between the driver and
# the loads, or beside the driver where other loads stay on the net and the
# place is near
proc drive_loads {net_name loads what place} {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr sinks
    }
  }
  if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
    puts "closure3_pre: $net_name left alone, no signal driver"
    return 0
  }
  set load_names [dict keys $loads]
  set x 0
  set y 0
  foreach name $load_names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $load_names]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {$place eq "near" && $count < $sinks} {
    set location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
  } else {
    set location [list [ord::dbu_to_microns [expr {($driver_x + $x / $count) / 2}]] \
      [ord::dbu_to_microns [expr {($driver_y + $y / $count) / 2}]]]
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net_name] -load_pins [get_pins $load_names] \
    -location $location -buffer_name closure_wire

  # Put the buffer where it was meant to go. With a single load the tool
  # places it at the load and ignores the location.
  set buffer [[[[sta::sta_to_db_pin [get_pins [lindex $load_names 0]]] getNet] getFirstOutput] getInst]
  set master [$buffer getMaster]
  lassign $location x y
  $buffer setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set figures [lmap name $load_names { format "%s %.0f ps" $name [dict get $loads $name] }]
  puts "closure3_pre: $net_name, $count of $sinks loads ($what [join $figures {, }]), [$buffer getName] at $location"
  return 1
}

# Route this hook's changes globally, as in the second round
global_route -start_incremental
catch {check_placement}

# Drive the loads behind a wire of more than 50 ps on paths within 10 ps of
# failing from a buffer of their own, placed near the driver. The second
# round resized the buffer at the far end of the lookup's 89-load grant net on
# the placement's estimate of that net, and routed, its wire to the buffer took
# 93 ps instead of 78 ps (runs/partitions_closure_6.rst).
set buffers 0
set long [long_wires 10 50]
dict for {net_name loads} $long {
  incr buffers [drive_loads $net_name $loads "wire" near]
}

# Drive the loads within 20 ps of the slew limit from a buffer halfway to
# them. Each round routes again the kept wires cut on a gcell line at a pin,
# and a load 1.1 ps under the limit came out of the lookup's first third round
# 8.7 ps over it. The grant nets of the list above are left as they are, since
# another stage there would cost setup.
dict for {net_name loads} [slew_margin 20] {
  if {![dict exists $long $net_name]} {
    incr buffers [drive_loads $net_name $loads "slew" halfway]
  }
}
puts "closure3_pre: $buffers buffers"

# Hold every other cell and net for the closure script's repair, which judges
# each change on the placement's estimate of the nets that it touches. The
# design repair stops with RSZ-3006 on a held load pin of a free net, so the
# nets are held too. The flags carry a property, so that the round's last step
# clears them again. The new buffers stay free for the legalizer.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![string match closure_wire* [$inst getName]]} {
    $inst setDoNotTouch 1
    odb::dbIntProperty_create $inst closure_held 1
    incr held
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    odb::dbIntProperty_create $net closure_held 1
    incr held_nets
  }
}
puts "closure3_pre: $held cells and $held_nets nets held for the closure script's repair"
global_route -end_incremental

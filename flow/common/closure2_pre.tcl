# Second closure round, before the global route

source $::env(CLOSURE_GRT_PRE)

# Drive each signal net that the sign-off parasitics put over the slew limit
# from a buffer halfway between its driver and the centre of its loads. These
# are long wires that the router detoured. A larger driver leaves their far end
# over the limit, and the design repair judges its change on the placement
# estimate, which takes them as met. A buffer at the loads' centre sits on the
# load itself when there is only one (runs/partitions_closure_4.rst).
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set loads [dict create]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
}

# Route this hook's changes globally. Nets made before the closure script's
# incremental route starts get no global route of their own there, and the
# detailed router left three such nets unrouted in each partition.
global_route -start_incremental

# Place one buffer on each such net
catch {check_placement}
set repeaters 0
dict for {net_name load_names} $loads {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
    puts "closure2_pre: $net_name left to the design repair, no signal driver"
    continue
  }
  set load_names [lsort -unique $load_names]
  set x 0
  set y 0
  foreach name $load_names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $load_names]
  lassign [$driver getAvgXY] found driver_x driver_y
  set location [list [ord::dbu_to_microns [expr {($driver_x + $x / $count) / 2}]] \
    [ord::dbu_to_microns [expr {($driver_y + $y / $count) / 2}]]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $net_name] -load_pins [get_pins $load_names] \
    -location $location -buffer_name closure_repeater
  puts "closure2_pre: $net_name, $count loads, buffer at $location"
  incr repeaters
}
puts "closure2_pre: $repeaters repeaters on nets over the slew limit"

# Repair setup here with 20 ps of margin, on the sign-off parasitics and the
# placement's estimate for the nets that change. The closure script then puts
# back every cell it resized while setup stays met, which took the bank's second
# round from 10 ps of margin to 0.2 ps, and to -9.7 ps once routed
# (runs/partitions_closure_5.rst). Cells changed here count as the design
# repair's, so they stay.
est::set_parasitics_src placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -sequence vt_swap,sizeup,swap,buffer -verbose
puts [format "closure2_pre: setup repaired to %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
global_route -end_incremental

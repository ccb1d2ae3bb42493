# Logic cones for the functional ECO

# Every net gets a number that depends only on the functions of the gates in
# its fan-in cone and on the registers, ports and macro pins at its leaves.
# Buffers drop out, an inverter of an inverter is its input, and like pins of
# a gate are sorted, so that repair's buffers, sizes, threshold voltage swaps,
# clones and pin swaps leave the number as synthesis gave it.

namespace eval eco {
  variable numbers [dict create]
  variable inverted [dict create]
  variable functions [dict create]
  variable signatures [dict create]
  variable values [dict create]
  variable leaf_values [dict create]
  variable patterns 1024
  variable mask [expr {(1 << $patterns) - 1}]
  expr {srand(1)}
}

# Name a register as synthesis does without the cell type suffix
proc eco::register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# Number a key, the same key always giving the same number
proc eco::number {key} {
  variable numbers
  if {![dict exists $numbers $key]} {
    dict set numbers $key [dict size $numbers]
  }
  return [dict get $numbers $key]
}

# Evaluate a Liberty function over the sorted inputs, or return "" for a
# function of internal pins
proc eco::truth_table {function inputs} {
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]} $function] {
    switch -- $token {
      * - & {append expression " && "}
      + - | {append expression " || "}
      ^ {append expression " ^ "}
      ! - ( - ) - 0 - 1 {append expression $token}
      default {
        if {[lsearch -exact $inputs $token] < 0} {
          return ""
        }
        append expression "\$value($token)"
      }
    }
  }
  set table 0
  set count [llength $inputs]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set value([lindex $inputs $bit]) [expr {($row >> $bit) & 1}]
    }
    if {[expr $expression]} {
      set table [expr {$table | (1 << $row)}]
    }
  }
  return $table
}

# Group the inputs whose swap leaves the table as it is
proc eco::symmetric_classes {table count} {
  set classes {}
  set placed {}
  for {set first 0} {$first < $count} {incr first} {
    if {[lsearch -exact $placed $first] >= 0} {
      continue
    }
    set class [list $first]
    for {set other [expr {$first + 1}]} {$other < $count} {incr other} {
      set same 1
      for {set row 0} {$row < (1 << $count) && $same} {incr row} {
        set a [expr {($row >> $first) & 1}]
        set b [expr {($row >> $other) & 1}]
        set swapped [expr {($row & ~((1 << $first) | (1 << $other))) | ($b << $first) | ($a << $other)}]
        if {(($table >> $row) & 1) != (($table >> $swapped) & 1)} {
          set same 0
        }
      }
      if {$same} {
        lappend class $other
        lappend placed $other
      }
    }
    lappend classes $class
  }
  return $classes
}

# Return the combinational outputs of a master with their tables and classes,
# or an empty dict for a register, clock gate, macro or physical cell
proc eco::master_function {master_name} {
  variable functions
  if {[dict exists $functions $master_name]} {
    return [dict get $functions $master_name]
  }
  set result [dict create]
  set cell [sta::find_liberty_cell $master_name]
  if {$cell ne "" && $cell ne "NULL"} {
    set inputs {}
    set outputs {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      switch [sta::liberty_port_direction $port] {
        input {lappend inputs [$port name]}
        output {lappend outputs [$port name] [$port function]}
      }
    }
    $iterator finish
    set inputs [lsort $inputs]
    foreach {pin function} $outputs {
      set table [expr {$function eq "" ? "" : [truth_table $function $inputs]}]
      if {$table eq ""} {
        set result [dict create]
        break
      }
      dict set result $pin [list $inputs $table [symmetric_classes $table [llength $inputs]]]
    }
  }
  dict set functions $master_name $result
  return $result
}

# Tell a combinational gate from a register, clock gate, macro or physical cell
proc eco::is_logic {inst} {
  return [expr {[dict size [master_function [[$inst getMaster] getName]]] > 0}]
}

# Tell a tap, filler or other cell without signal pins
proc eco::is_physical {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

# Tell a gate of one input and one output with the given table: 2 for a
# buffer, whose output is its input, and 1 for an inverter
proc eco::is_single {inst wanted} {
  set function [master_function [[$inst getMaster] getName]]
  if {[dict size $function] != 1} {
    return 0
  }
  lassign [lindex [dict values $function] 0] inputs table
  return [expr {[llength $inputs] == 1 && $table == $wanted}]
}
proc eco::is_buffer {inst} {
  return [is_single $inst 2]
}

# Return the output pin that drives a net, or "" for a port or an undriven net
proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Number the leaf that a register, clock gate or macro output gives
proc eco::leaf_number {iterm} {
  set inst [$iterm getInst]
  return [number [list leaf [register_name [$inst getName]] [[$iterm getMTerm] getName]]]
}

# Number a net of a block (side names the block, so that each keeps its own cache)
proc eco::net_number {side net} {
  variable signatures
  set key [list $side $net]
  if {[dict exists $signatures $key]} {
    set found [dict get $signatures $key]
    if {$found < 0} {
      return [number [list loop [$net getName]]]
    }
    return $found
  }
  dict set signatures $key -1
  set iterm [driver $net]
  if {$iterm eq ""} {
    set result [number open]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [number [list port [$bterm getName]]]
      }
    }
  } else {
    set inst [$iterm getInst]
    set function [master_function [[$inst getMaster] getName]]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $function $pin]} {
      set result [gate_number $side $inst $function $pin]
    } else {
      set result [leaf_number $iterm]
    }
  }
  dict set signatures $key $result
  return $result
}

# Number a gate output from its table and the numbers of its inputs
proc eco::gate_number {side inst function pin} {
  set values {}
  foreach input [lindex [dict get $function $pin] 0] {
    set net [[$inst findITerm $input] getNet]
    lappend values [expr {$net eq "NULL" ? [number open] : [net_number $side $net]}]
  }
  return [function_number [dict get $function $pin] $values]
}

# Number a function of inputs with the given numbers. With known set, return
# only a number that exists already, or "".
proc eco::function_number {function values {known 0}} {
  variable inverted
  variable numbers
  lassign $function inputs table classes
  set count [llength $inputs]
  if {$count == 0} {
    set key [list constant $table]
  } elseif {$count == 1 && $table == 2} {
    return [lindex $values 0]
  } elseif {$count == 1 && $table == 1} {
    set input [lindex $values 0]
    if {[dict exists $inverted $input]} {
      return [dict get $inverted $input]
    }
    set key [list not $input]
  } else {
    set key [list gate $table $count]
    foreach class $classes {
      set members {}
      foreach index $class {
        lappend members [lindex $values $index]
      }
      lappend key [lsort -integer $members]
    }
  }
  if {$known} {
    return [expr {[dict exists $numbers $key] ? [dict get $numbers $key] : ""}]
  }
  set result [number $key]
  if {[lindex $key 0] eq "not"} {
    dict set inverted $result [lindex $key 1]
  }
  return $result
}

# List the data inputs of a register, clock gate or macro: every signal input
# but the clock and, on a scan flop, the scan pins that synthesis does not give
proc eco::endpoint_pins {inst} {
  set pins {}
  set scan [string match SDF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name in {CLK clk}} {
      continue
    }
    if {$scan && $name in {SI SE}} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

# Map each endpoint of a block to the number of what it takes: the data pins
# of registers, clock gates and macros by register name, and the outputs
proc eco::endpoints {side block} {
  set ends [dict create]
  foreach inst [$block getInsts] {
    if {[is_logic $inst] || [is_physical $inst]} {
      continue
    }
    set name [register_name [$inst getName]]
    foreach iterm [endpoint_pins $inst] {
      set net [$iterm getNet]
      dict set ends [list $name [[$iterm getMTerm] getName]] \
        [expr {$net eq "NULL" ? [number open] : [net_number $side $net]}]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set net [$bterm getNet]
      dict set ends [list port [$bterm getName]] \
        [expr {$net eq "NULL" ? [number open] : [net_number $side $net]}]
    }
  }
  return $ends
}

# Return the source of a clock pin: a clock gate's output or an input port,
# through the buffers and inverters of the tree
proc eco::clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set drive [driver $net]
    if {$drive eq ""} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      return [list open]
    }
    set inst [$drive getInst]
    set function [master_function [[$inst getMaster] getName]]
    if {[dict size $function] == 1 && [llength [lindex [dict values $function] 0 0]] == 1} {
      set net [[$inst findITerm [lindex [dict values $function] 0 0 0]] getNet]
      continue
    }
    return [list gate [$inst getName]]
  }
  return [list open]
}

# Nets whose numbers differ can still carry one function, since synthesis
# maps a small RTL change differently far from the change. Each net therefore
# also gets the values of a random simulation, from the same random values at
# the same leaves on both sides, so that a net of the patched netlist can find
# its twin in the frozen database. A twin by simulation is only a candidate
# until a proof confirms it.

# Return the random values of a leaf
proc eco::leaf_value {number} {
  variable leaf_values
  variable patterns
  if {![dict exists $leaf_values $number]} {
    set value 0
    for {set word 0} {$word < $patterns / 32} {incr word} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    dict set leaf_values $number $value
  }
  return [dict get $leaf_values $number]
}

# Return the command that evaluates a gate output on all patterns at once
proc eco::simulator {master_name pin} {
  set command "::eco::simulate::${master_name}.$pin"
  if {[info commands $command] ne ""} {
    return $command
  }
  lassign [dict get [master_function $master_name] $pin] inputs
  set cell [sta::find_liberty_cell $master_name]
  set function [[$cell find_liberty_port $pin] function]
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]} $function] {
    switch -- $token {
      ! {append expression "~"}
      * - & {append expression " & "}
      + - | {append expression " | "}
      ^ {append expression " ^ "}
      ( - ) - 0 {append expression $token}
      1 {append expression "\$::eco::mask"}
      default {append expression "\$$token"}
    }
  }
  namespace eval ::eco::simulate {}
  proc $command $inputs "expr {($expression) & \$::eco::mask}"
  return $command
}

# Simulate a net of a block
proc eco::net_value {side net} {
  variable values
  set key [list $side $net]
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  dict set values $key [leaf_value [number [list loop $side [$net getName]]]]
  set iterm [driver $net]
  set result ""
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists [master_function $master_name] $pin]} {
      set arguments {}
      foreach input [lindex [dict get [master_function $master_name] $pin] 0] {
        set input_net [[$inst findITerm $input] getNet]
        lappend arguments [expr {$input_net eq "NULL" ? [leaf_value [number open]] : [net_value $side $input_net]}]
      }
      set result [[simulator $master_name $pin] {*}$arguments]
    }
  }
  if {$result eq ""} {
    set result [leaf_value [net_number $side $net]]
  }
  dict set values $key $result
  return $result
}

# Tell a value that is nearly constant over the patterns, which many
# different functions share
proc eco::is_degenerate {value} {
  variable mask
  foreach bits [list $value [expr {$value ^ $mask}]] {
    for {set count 0} {$count < 8 && $bits} {incr count} {
      set bits [expr {$bits & ($bits - 1)}]
    }
    if {$count < 8} {
      return 1
    }
  }
  return 0
}

# Write the fan-in cones of some nets as a module whose inputs are the cones'
# leaves and whose outputs are the nets, for a proof. Returns the module's
# instances, its wires and its leaves.
proc eco::cone_module {side outputs prefix {inverted_labels {}}} {
  set names [dict create]
  set leaves [dict create]
  set cells {}
  set seen [dict create]
  set work [dict values $outputs]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $names $net]} {
      continue
    }
    set iterm [driver $net]
    set inst [expr {$iterm eq "" ? "" : [$iterm getInst]}]
    if {$inst eq "" || ![dict exists [master_function [[$inst getMaster] getName]] [[$iterm getMTerm] getName]]} {
      set leaf "leaf_[net_number $side $net]"
      dict set names $net $leaf
      dict set leaves $leaf 1
      continue
    }
    dict set names $net "${prefix}_n[dict size $names]"
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    lappend cells $inst
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend work [$pin getNet]
      }
    }
  }
  set body {}
  foreach inst $cells {
    set connections {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {([$pin isInputSignal] || [$pin isOutputSignal]) && $net ne "NULL"} {
        if {![dict exists $names $net]} {
          dict set names $net "${prefix}_n[dict size $names]"
        }
        lappend connections ".[[$pin getMTerm] getName]([dict get $names $net])"
      }
    }
    lappend body "  [[$inst getMaster] getName] ${prefix}_c[llength $body] ([join $connections {, }]);"
  }
  dict for {label net} $outputs {
    set inverse [expr {[dict exists $inverted_labels $label] ? "~" : ""}]
    lappend body "  assign $label = $inverse[dict get $names $net];"
  }
  set wires [lsort -unique [lmap name [dict values $names] {expr {[string match leaf_* $name] ? [continue] : $name}}]]
  return [list $body $wires [dict keys $leaves]]
}

# Prove pairs of a frozen net, or its inverse, and a patched net equal, with
# the same values at the leaves, and return the labels of the pairs proved.
# Yosys proves each pair of a part on the assumption that the part's other
# pairs hold, so a pair whose cone runs through an unproved one can pass
# wrongly: on the bank's ECO 1 an input of a clock gate's enable did, and the
# gate kept its frozen enable. The unproved pairs are therefore taken out and
# the rest proved again, until every pair left is proved.
proc eco::prove {pairs libraries folder threads} {
  while {[llength $pairs]} {
    set proved [dict create]
    foreach label [prove_once $pairs $libraries $folder $threads] {
      dict set proved $label 1
    }
    if {[dict size $proved] * 3 == [llength $pairs]} {
      break
    }
    set pairs [concat {*}[lmap {label twin net} $pairs {
      expr {[dict exists $proved $label] ? [list $label $twin $net] : [continue]}
    }]]
  }
  return [lmap {label twin net} $pairs {set label}]
}

# Run one proof of all pairs, in as many parts at once as there are threads,
# in Yosys on the libraries' functions
proc eco::prove_once {pairs libraries folder threads} {
  if {![llength $pairs]} {
    return {}
  }
  set count [expr {min($threads, max(1, [llength $pairs] / 3))}]
  set commands {}
  set all_labels {}
  for {set part 0} {$part < $count} {incr part} {
    set frozen_outputs [dict create]
    set patched_outputs [dict create]
    set index 0
    set inverted_labels [dict create]
    foreach {label twin patched_net} $pairs {
      if {$index % $count == $part} {
        lassign $twin frozen_net inverse
        dict set frozen_outputs $label $frozen_net
        dict set patched_outputs $label $patched_net
        if {$inverse} {
          dict set inverted_labels $label 1
        }
      }
      incr index
    }
    lassign [cone_module frozen $frozen_outputs frozen $inverted_labels] frozen_body frozen_wires frozen_leaves
    lassign [cone_module patched $patched_outputs patched] patched_body patched_wires patched_leaves
    set leaves [lsort -unique [concat $frozen_leaves $patched_leaves]]
    set labels [dict keys $frozen_outputs]
    lappend all_labels {*}$labels
    set stem $folder/eco_proof_$part
    set file [open $stem.v w]
    foreach {module body wires} [list frozen $frozen_body $frozen_wires patched $patched_body $patched_wires] {
      puts $file "module $module ([join [concat $leaves $labels] {, }]);"
      foreach leaf $leaves {
        puts $file "  input $leaf;"
      }
      foreach label $labels {
        puts $file "  output $label;"
      }
      foreach wire $wires {
        puts $file "  wire $wire;"
      }
      puts $file [join $body "\n"]
      puts $file "endmodule"
    }
    close $file
    set script [open $stem.ys w]
    foreach library $libraries {
      puts $script "read_liberty -ignore_miss_func -ignore_miss_dir $library"
    }
    puts $script "read_verilog $stem.v"
    puts $script "hierarchy"
    puts $script "flatten"
    puts $script "equiv_make frozen patched equiv"
    puts $script "hierarchy -top equiv"
    puts $script "equiv_simple"
    puts $script "equiv_status"
    close $script
    lappend commands "yosys -s $stem.ys > $stem.log 2>&1 &"
  }
  exec sh -c "[join $commands { }] wait"
  set failed [dict create]
  for {set part 0} {$part < $count} {incr part} {
    set log [open $folder/eco_proof_$part.log]
    set text [read $log]
    close $log
    if {![regexp {Found (\d+) \$equiv cells in equiv} $text]} {
      error "eco: the proof in $folder/eco_proof_$part.log did not finish"
    }
    foreach {line label} [regexp -all -inline {Unproven \$equiv [^\n]*: \\(pair_\d+)_gold} $text] {
      dict set failed $label 1
    }
  }
  return [lmap label $all_labels {expr {[dict exists $failed $label] ? [continue] : $label}}]
}

# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4

# Find the plain flops. Synthesis maps every register to DFFHQNx1 to x3, whose
# scan twins SDFHx1 to x3 have the same inverted output.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list [$inst getName] "SDFHx${drive}_ASAP7_75t_${vt}"]
  }
}
set flops [lsort -index 0 $flops]
puts "scan_swap: [llength $flops] flops to swap"

set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin under the same name and on the same nets.
# The masters differ in pins, so swapMaster refuses them.
set swapped {}
foreach flop $flops {
  lassign $flop name scan_master
  set inst [$block findInst $name]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $term] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  lappend swapped $inst
}

# Give an unloaded output a net of its own, so that a chain can pass it
foreach inst $swapped {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
}

# Stitch the chains in name order. Global placement stitches them again by location.
set per_chain [expr {([llength $swapped] + $chain_count - 1) / $chain_count}]
for {set k 0} {$k < $chain_count} {incr k} {
  set members [lrange $swapped [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Move the output port from its tie cell to the last flop
  set port [$block findBTerm "scan_out\[$k\]"]
  set old_net [$port getNet]
  $port connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  puts "scan_swap: chain $k has [llength $members] flops"
}

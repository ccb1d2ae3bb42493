# Top scan flop swap

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the plain flops. Yosys maps registers to DFFHQNx1..x3, whose scan twins SDFHx1..x3
# have the same inverted output.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list [$inst getName] "SDFHx${drive}_ASAP7_75t_${vt}"]
  }
}
utl::info FLW 932 "[llength $flops] flops to swap"

# Swap each flop, keeping its name and nets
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

  # Give an unloaded output a net of its own, so that a chain can pass it
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_scan_q"]
  }
}

# Join the chains in name order until placement gives the flops a location
set flops_by_port [scan_flops_by_port]
dict for {clock flops} $flops_by_port {
  dict set flops_by_port $clock [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
}
scan_join $flops_by_port

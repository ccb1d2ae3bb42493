# Top clock tree, before the builder

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

source $::env(EXUMA_ROOT)/flow/common/clock_procs.tcl

# Drive each gated branch from a stronger gate
strengthen_clock_gates ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R

# Take the partitions' clock pins off core_clk. The builder then balances the
# top's own registers alone, and the trunk to the partitions is built after it.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {rsd_lookup rsd_bank}} {
    continue
  }
  set pin [$inst findITerm core_clk]
  if {[$pin getNet] eq "NULL"} {
    error "cts_pre: [$inst getName]/core_clk is not connected"
  }
  lappend ::partition_clock_pins [$inst getName]
  $pin disconnect
}
puts "cts_pre: [llength $::partition_clock_pins] partition clock pins taken off core_clk"

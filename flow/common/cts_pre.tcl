# Clock tree, before the builder

# Estimate clock wires on M5, where the tree is routed; the platform's figure
# (51 ohm/um) is more than twice M5's
set_wire_rc -clock -layer M5

source $::env(REPO_ROOT)/flow/common/clock_procs.tcl

# Drive each gated branch from a stronger gate
strengthen_clock_gates ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R

# Take the SRAMs' clock pins off the clock net. The builder would put them on a
# macro tree of their own, clocked well before the registers; they are hung on
# the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_pre: [$inst getName]/clk is not connected"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

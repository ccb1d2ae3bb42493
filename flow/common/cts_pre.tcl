# Clock tree, before the builder

# Estimate clock wires on M3 and M4, where the router puts most of them. On an
# M5 estimate a lookup branch net read 65 ps at the tree and 222 ps at global
# route (rsd_lookup route 3), and the bank's gated groups, balanced to within
# 28 ps, spread over 130 ps routed (Partition clock trees 2).
set_wire_rc -clock -layers {M3 M4}

source $::env(REPO_ROOT)/flow/common/clock_procs.tcl

# Drive each gated branch from a stronger gate
strengthen_clock_gates ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R

# Place each clock gate at the centre of its registers. Left beside its enable
# logic, a gate of the bank's write queue sat 42 um from its registers.
# Where a gate's registers lie in places more than 25 um apart, each place
# gets a buffer of its own at its centre, and the gate sits between them. The
# builder spans one H-tree over both places otherwise, and that group came
# 106 ps after the registers' mean on the routed bank (Partition clock
# trees 1). cts_post joins the branches to the gate again.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  if {![llength $points]} {
    continue
  }
  set places [split_by_gaps $points [ord::microns_to_dbu 25.0]]
  if {[info exists ::clock_place_limit]} {
    set places [bisect_places $places [ord::microns_to_dbu $::clock_place_limit]]
  }
  if {[llength $places] == 1} {
    $inst setLocation {*}[centre $points]
    continue
  }
  set buffers {}
  foreach place $places {
    set index [llength $buffers]
    set buffer [place_buffer $branch_master $gated $place [$inst getName]_branch_$index [$inst getName]_branch_${index}_clk]
    lappend buffers [list $buffer {*}[centre $place]]
  }
  $inst setLocation {*}[centre $buffers]
  incr split
}
puts "cts_pre: $split clock gates with a branch buffer for each place of their registers"
detailed_placement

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

# Partition black boxes without parameters

# The parser gives each black box the partition's parameters, local ones too, and OpenROAD's
# netlist reader takes no parameter override. A hardened partition has none, so drop them.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$partition] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$partition
  }
}

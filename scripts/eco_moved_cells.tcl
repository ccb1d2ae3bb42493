# ECO cell count against the frozen database

set level $::env(ECO_LEVEL)
set limit $::env(ECO_MOVE_LIMIT)
set failures {}

# Fail with a reason
proc fail {message} {
  puts "eco_moved_cells: FAIL $message"
  exit 1
}

# Read the frozen database and the ECO's
foreach file [list $::env(ECO_FROZEN_ODB) $::env(ECO_ODB)] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}
read_db $::env(ECO_FROZEN_ODB)
set frozen [ord::get_db_block]
set eco_database [odb::dbDatabase_create]
odb::read_db $eco_database $::env(ECO_ODB)
set eco [[$eco_database getChip] getBlock]
foreach side [list $frozen $eco] {
  if {[$side getName] ne $level} {
    fail "[$side getName] is not $level"
  }
}
puts "eco_moved_cells: $level, frozen $::env(ECO_FROZEN_ODB), ECO $::env(ECO_ODB)"

# Map every placed cell but fill to its master, place and orientation. Macros
# and hardened partitions are kept apart from the level's own cells.
proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    dict set cells $kind [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [placed_cells $frozen]
set after [placed_cells $eco]

# Count the level's own cells that moved, were removed or were added
set moved {}
set removed 0
set added 0
set old_cells [expr {[dict exists $before cell] ? [dict get $before cell] : {}}]
set new_cells [expr {[dict exists $after cell] ? [dict get $after cell] : {}}]
dict for {name cell} $old_cells {
  if {![dict exists $new_cells $name]} {
    incr removed
  } elseif {[lrange [dict get $new_cells $name] 1 2] ne [lrange $cell 1 2]} {
    lappend moved $name
  }
}
dict for {name cell} $new_cells {
  if {![dict exists $old_cells $name]} {
    incr added
  }
}
puts [format "eco_moved_cells: %s own logic: %d frozen cells, %d moved, %d removed, %d added (limit %d moved)" \
  $level [dict size $old_cells] [llength $moved] $removed $added $limit]
# Show a location in microns
proc microns {location} {
  lassign $location x y
  format "(%.3f, %.3f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
foreach name [lrange $moved 0 9] {
  puts "eco_moved_cells:   moved $name from [microns [lindex [dict get $old_cells $name] 1]] to [microns [lindex [dict get $new_cells $name] 1]] um"
}
if {[llength $moved] > $limit} {
  lappend failures "[llength $moved] cells of $level moved, over the limit of $limit"
}

# Hold every macro and partition in its place
set old_macros [expr {[dict exists $before macro] ? [dict get $before macro] : {}}]
set new_macros [expr {[dict exists $after macro] ? [dict get $after macro] : {}}]
set macro_changes 0
dict for {name cell} $old_macros {
  if {![dict exists $new_macros $name] || [dict get $new_macros $name] ne $cell} {
    lappend failures "macro $name was [join $cell { }], is [expr {[dict exists $new_macros $name] ? [join [dict get $new_macros $name] { }] : {gone}}]"
    incr macro_changes
  }
}
dict for {name cell} $new_macros {
  if {![dict exists $old_macros $name]} {
    lappend failures "macro $name was added"
    incr macro_changes
  }
}
puts "eco_moved_cells: $level macros: [dict size $old_macros] frozen, $macro_changes changed"

# Compare the power grid shape by shape
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getName]
        } else {
          set layer [[$box getBlockVia] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set old_grid [grid_shapes $frozen]
set new_grid [grid_shapes $eco]
if {$old_grid ne $new_grid} {
  lappend failures "the power grid differs ([llength $old_grid] shapes frozen, [llength $new_grid] in the ECO)"
}
puts "eco_moved_cells: $level power grid: [llength $old_grid] shapes frozen, [llength $new_grid] in the ECO"

if {[llength $failures]} {
  foreach failure $failures {
    puts "eco_moved_cells: FAIL $failure"
  }
  exit 1
}
puts "eco_moved_cells: PASS"

# Held routing for the functional ECO

source [file join [file dirname [info script]] .. common wires.tcl]

namespace eval eco {
  variable path_iterator [odb::new_dbWirePathItr]
  variable path [odb::new_dbWirePath]
  variable path_shape [odb::new_dbWirePathShape]
}

# Return the shapes of a wire as {layer via x1 y1 x2 y2}, with the via or ""
proc eco::wire_shapes {wire} {
  variable path_iterator
  variable path
  variable path_shape
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list "" $via {*}[$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [$shape getTechLayer] "" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Return the bounding box of a wire's shapes
proc eco::wire_box {wire} {
  set box {}
  foreach shape [wire_shapes $wire] {
    lassign [lrange $shape end-3 end] x1 y1 x2 y2
    if {![llength $box]} {
      set box [list $x1 $y1 $x2 $y2]
    } else {
      lassign $box left bottom right top
      set box [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
    }
  }
  return $box
}

# Add to a set the check tiles that a wire's shapes reach, with a micron of
# margin. The router's checker takes a whole block's region at once into
# memory (over 20 GB on the bank), so it is run a tile at a time.
proc eco::add_tiles {tiles_name wire} {
  upvar $tiles_name tiles
  set size [ord::microns_to_dbu 20.0]
  set margin [ord::microns_to_dbu 1.0]
  foreach shape [wire_shapes $wire] {
    lassign [lrange $shape end-3 end] x1 y1 x2 y2
    for {set column [expr {max(0, $x1 - $margin) / $size}]} {$column <= ($x2 + $margin) / $size} {incr column} {
      for {set row [expr {max(0, $y1 - $margin) / $size}]} {$row <= ($y2 + $margin) / $size} {incr row} {
        dict set tiles [list $column $row] 1
      }
    }
  }
}

# Read and write a tile list, one "column row" a line
proc eco::read_tiles {file} {
  set tiles [dict create]
  if {[file exists $file]} {
    set tile_file [open $file]
    foreach line [split [read $tile_file] \n] {
      if {[llength $line] == 2} {
        dict set tiles $line 1
      }
    }
    close $tile_file
  }
  return $tiles
}
proc eco::write_tiles {file tiles} {
  set tile_file [open $file w]
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    puts $tile_file $tile
  }
  close $tile_file
}

# Hold a routed net as a special net with its wire as fixed shapes, so that
# the routers see it as a blockage. The wire is kept detached and returned.
proc eco::hold {net} {
  set wire [$net getWire]
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer via
    if {$via ne ""} {
      odb::dbSBox_create $special_wire $via {*}[lrange $shape 2 3] NONE
    } else {
      odb::dbSBox_create $special_wire $layer {*}[lrange $shape 2 5] NONE
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return $wire
}

# Put the held nets back as ordinary routed nets
proc eco::release {held} {
  dict for {net wire} $held {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# Route the nets without a wire, globally with the flow's layers and then in
# detail, around the held ones. The ordinary nets that keep a wire are
# detached during the global route, which would rip their wires out, and the
# detailed router may rework them.
proc eco::route_free_nets {block drc_report iterations} {
  source $::env(FASTROUTE_TCL)
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  set_thread_count $::env(NUM_CORES)
  set global_arguments [list -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt]
  if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    lappend global_arguments {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  set detached [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      $wire detach
      dict set detached $net $wire
    }
  }
  global_route {*}$global_arguments
  dict for {net wire} $detached {
    $wire attach $net
  }
  destroy_wires_cut_at_pins $block

  # Clear the pin access that the frozen route stored. With it in place, the
  # detailed router crashed while it wrote the access of the held nets' pins.
  set access_indices [dict create]
  foreach inst [$block getInsts] {
    dict set access_indices [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach index [dict keys $access_indices] {
        $master clearPinAccess $index
      }
    }
  }

  set route_arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter $iterations]
  append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  file delete $drc_report
  detailed_route {*}$route_arguments
}

# Read the violations of a detailed router's report as {type nets box layer}
proc eco::read_violations {report} {
  set violations {}
  if {![file exists $report]} {
    return $violations
  }
  set report_file [open $report]
  set text [read $report_file]
  close $report_file
  foreach violation [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set type [string trim [lindex [split $violation \n] 0]]
    set nets [lsort -unique [lmap {all name} [regexp -all -inline {net:(\S+)} $violation] {set name}]]
    set box ""
    set layer ""
    regexp {bbox = (\([^)]*\) - \([^)]*\)) on Layer (\S+)} $violation -> box layer
    lappend violations [list $type $nets $box $layer]
  }
  return $violations
}

# Procedures shared by the clock tree and flat timing checks, sourced inside
# their measuring step. They expect ::tool, ::verb, ::session, ::result,
# ::result_file, ::stage and ::parasitics, and a procedure results {level}.

proc progress {text} {
  puts "$::tool: $::session: $text"
  flush stdout
}

proc save {} {
  set file [open $::result_file w]
  puts $file $::result
  close $file
}

proc stop {message} {
  dict set ::result message $message
  save
  progress "could not $::verb: $message"
  exit 1
}

# Return what a command reports, and pass its errors on
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

proc netlist {level} {
  set flow_netlist [results $level]/$::stage.v
  set own_netlist $::env(HIERARCHY_VIEWS)/$level.v
  foreach file [list $flow_netlist $own_netlist] {
    if {[file exists $file]} {
      return $file
    }
  }
  stop "no netlist of $level: $flow_netlist is missing, and none was written from [results $level]/$::stage.odb"
}

proc spef {level} {
  if {$::parasitics eq "extracted"} {
    # ASAP7 has one set of extraction rules, so one SPEF serves every corner
    set file [results $level]/${::stage}.spef
  } else {
    set file $::env(HIERARCHY_VIEWS)/$level.spef
  }
  if {![file exists $file]} {
    stop "no $::parasitics parasitics of $level: $file is missing"
  }
  return $file
}

# Router markers and the rerouting of the nets that they name

proc check_markers {file_name} {
  drt::check_drc -output_file $file_name
  set file [open $file_name]
  set text [read $file]
  close $file
  set nets {}
  foreach {match names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $names {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
  }
  return [list [regexp -all -line {^\s*violation type:} $text] [lsort -unique $nets]]
}

# A marker that the router could not clear by itself goes once its nets lose
# their wires and are routed again, with room to take other tracks.
proc reroute_marked {file_name rounds route_args} {
  global block reports
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [check_markers $file_name] markers nets
    if {$markers == 0} {
      break
    }
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  return [lindex [check_markers $file_name] 0]
}

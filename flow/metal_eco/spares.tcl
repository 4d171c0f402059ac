# Rewiring of the routed base: pins moved between nets, free spares, and the
# nets whose wires go before they are routed again

set touched_nets [dict create]
set created_nets {}

proc find_iterm {instance pin} {
  global block
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance has no pin $pin"
  }
  return $iterm
}

# Spares, revision cells and their tie nets are dont_touch, so that no repair
# takes them. A rewired pin frees its cell and net for the one edit and
# holds them again after it.
proc with_touch_freed {iterm net body} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set net_held [expr {$net ne "NULL" && [$net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$net_held} {
    $net setDoNotTouch 0
  }
  uplevel 1 $body
  $inst setDoNotTouch $inst_held
  if {$net_held} {
    $net setDoNotTouch 1
  }
}

# The pin must be on the named net, so that edits written for another
# database stop here.
proc disconnect_pin {instance pin net_name} {
  global block touched_nets
  set iterm [find_iterm $instance $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net ne [$block findNet $net_name]} {
    error "$instance/$pin is not on $net_name"
  }
  with_touch_freed $iterm $net {
    $iterm disconnect
  }
  dict set touched_nets [$net getName] 1
}

# A net that the base lacks is made here. No cell is made or removed.
proc connect_pin {instance pin net_name} {
  global block touched_nets created_nets
  set iterm [find_iterm $instance $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "$instance/$pin is still on [[$iterm getNet] getName]"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend created_nets [$net getName]
  }
  with_touch_freed $iterm $net {
    $iterm connect $net
  }
  dict set touched_nets [$net getName] 1
}

# Edits file: one disconnect_pin or connect_pin a line, with an instance, a
# pin and a net
proc read_edits {file_name} {
  set edits {}
  set file [open $file_name]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {llength $line} words] || $words != 4 || [lindex $line 0] ni {disconnect_pin connect_pin}} {
      close $file
      error "$file_name:$number: unparsed line: $line"
    }
    lappend edits $line
  }
  close $file
  if {![llength $edits]} {
    error "$file_name holds no edit"
  }
  return $edits
}

# Wires of every net whose pins changed
proc clear_touched_wires {} {
  global block touched_nets
  set cleared 0
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {from to} {
  global block
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {double(abs($x0 - $x1) + abs($y0 - $y1)) / [$block getDbUnitsPerMicron]}]
}

# A spare is free while its outputs reach nothing but scan inputs and
# diodes: a spare flop's Q carries the scan chain on to the next flop. A
# spare diode is free while its pin is on no net.
proc pin_is_functional_load {iterm} {
  global spare_diode_master
  if {![$iterm isInputSignal]} {
    return 0
  }
  if {[[[$iterm getInst] getMaster] getName] eq $spare_diode_master} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getName] ni {SCD SCE}}]
}

proc spare_is_free {inst} {
  global spare_diode_master
  if {[[$inst getMaster] getName] eq $spare_diode_master} {
    return [expr {[[$inst findITerm A] getNet] eq "NULL"}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[pin_is_functional_load $other]} {
        return 0
      }
    }
  }
  return 1
}

# The free spare of one of the masters nearest to a point, or NULL
proc nearest_free_spare {masters point} {
  global block spare_pattern
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters || ![string match $spare_pattern [$inst getName]]} {
      continue
    }
    if {![spare_is_free $inst]} {
      continue
    }
    set distance [distance_um $point [cell_centre $inst]]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc count_free_spares {} {
  global block spare_pattern
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} {
      set master [[$inst getMaster] getName]
      dict incr counts "$master total"
      if {[spare_is_free $inst]} {
        dict incr counts "$master free"
      }
    }
  }
  return $counts
}

# Worst slack through a pin at one corner, or "none" where no timed path
# passes it, such as a spare's input on its tie cell
proc pin_slack {pin corner side} {
  with_output_to_variable text {report_checks -through [get_pins $pin] -path_delay $side -scenes $corner -format end}
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  if {[string match "*No paths found*" $text]} {
    return none
  }
  error "unparsed timing of $pin: $text"
}

proc write_pin_slacks {file_name pins} {
  global corners
  set file [open $file_name w]
  foreach pin $pins {
    foreach corner $corners {
      puts $file [list $pin $corner [pin_slack $pin $corner max] [pin_slack $pin $corner min]]
    }
  }
  close $file
}

# Nets named in an antenna report
proc antenna_report_nets {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
    lappend nets $name
  }
  return [lsort -unique $nets]
}

# Centre of the gate pins of a net
proc net_gates_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_centre $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      incr count
    }
  }
  if {$count == 0} {
    error "[$net getName] has no gate pin"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Antennas that the router's bridges left
# Each net over the ratio takes the free spare diode nearest to its gates,
# and is routed again, for up to spare_diode_rounds rounds. Returns the
# violations left; the diodes taken go to the report's list.
proc cure_antennas_with_spares {report_prefix route_args} {
  global block spare_diode_master spare_diode_rounds touched_nets diodes_taken
  set violations [check_antennas -report_file ${report_prefix}_antennas.txt]
  for {set round 1} {$violations > 0 && $round <= $spare_diode_rounds} {incr round} {
    set nets [antenna_report_nets ${report_prefix}_antennas.txt]
    if {![llength $nets]} {
      error "$violations antenna violations, but ${report_prefix}_antennas.txt names no net"
    }
    set touched_nets [dict create]
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      set point [net_gates_centre $net]
      set diode [nearest_free_spare $spare_diode_master $point]
      if {$diode eq "NULL"} {
        error "no free spare diode is left for $name"
      }
      connect_pin [$diode getName] A [$net getName]
      lappend diodes_taken [list [$diode getName] [$net getName] [distance_um $point [cell_centre $diode]]]
    }
    clear_touched_wires
    global_route -end_incremental
    route_changed_nets ${report_prefix}_markers.rpt $route_args
    set violations [check_antennas -report_file ${report_prefix}_antennas.txt]
  }
  return $violations
}

# Obstructions over the partitions keep signals off TopMetal2 there while
# the router runs, as in the top's own routing. They would cover the supply
# straps, so they go before the router's markers are counted, and a marker
# left goes by rerouting the nets that it names. Returns the markers left.
proc route_changed_nets {markers_file route_args} {
  global block carrier_master max_routing_layer reroute_rounds
  set layer [[[ord::get_db] getTech] findLayer $max_routing_layer]
  set obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $carrier_master} {
      set box [$inst getBBox]
      lappend obstructions [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  detailed_route {*}$route_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  return [reroute_marked $markers_file $reroute_rounds $route_args]
}

# Clock arrivals at the partition ports and the top's own sinks

# Arrival of the rising clock edge at a pin, midway between early and late
proc arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin in the $corner corner: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Arrivals at the top's own sinks: flops and SRAM clock pins
proc top_sink_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni [list $::carrier_master $::clock_gate_cell]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Partition clock pins, carrier 0 northmost first
proc port_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::carrier_master} {
      lappend found [list [$inst getName]/clk [[$inst getBBox] yMin]]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $found] {lindex $entry 0}]
}

# Rising slew at a pin, the larger of early and late
proc slew_at {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no slew at $pin in the $corner corner: $text"
  }
  return [expr {max($early, $late)}]
}

# The partition's insertion is read off its view at the slew that the ports
# see, the largest of the four.
proc measure_tree {corner} {
  global carrier_view
  set times [lmap pin [top_sink_pins] {arrival_at $pin $corner}]
  set ports [lmap pin [port_pins] {arrival_at $pin $corner}]
  set slew [tcl::mathfunc::max {*}[lmap pin [port_pins] {slew_at $pin $corner}]]
  lassign [view_insertion $carrier_view($corner) $slew] insertion_min insertion_max
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [dict create ports $ports top_mean $mean insertion_min $insertion_min insertion_max $insertion_max \
    top_min [tcl::mathfunc::min {*}$times] top_max [tcl::mathfunc::max {*}$times] \
    window_min [expr {[tcl::mathfunc::min {*}$ports] + $insertion_min}] \
    window_max [expr {[tcl::mathfunc::max {*}$ports] + $insertion_max}] \
    lead [expr {$mean - ([tcl::mathop::+ {*}$ports] / 4.0 + ($insertion_min + $insertion_max) / 2.0)}]]
}

# Tree report
# Insertion to a partition's sinks is the port arrival plus the view's.
proc report_tree {file_name} {
  global corners
  set report [open $file_name w]
  foreach corner $corners {
    set measured [measure_tree $corner]
    set ports [dict get $measured ports]
    set insertion_min [dict get $measured insertion_min]
    set insertion_max [dict get $measured insertion_max]
    puts $report "corner $corner"
    foreach c {0 1 2 3} time $ports {
      puts $report [format "  port %d arrival %.3f ns, with the partition's insertion %.3f to %.3f ns" $c $time \
        [expr {$time + $insertion_min}] [expr {$time + $insertion_max}]]
    }
    puts $report [format "  port spread %.3f ns" [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}]]
    puts $report [format "  partition window %.3f to %.3f ns" [dict get $measured window_min] [dict get $measured window_max]]
    puts $report [format "  top sinks %.3f to %.3f ns, mean %.3f ns" [dict get $measured top_min] \
      [dict get $measured top_max] [dict get $measured top_mean]]
    puts $report [format "  top sinks before the window %.3f ns, after it %.3f ns" \
      [expr {max(0, [dict get $measured window_min] - [dict get $measured top_min])}] \
      [expr {max(0, [dict get $measured top_max] - [dict get $measured window_max])}]]
    puts $report [format "  insertion to any sink %.3f ns" \
      [expr {max([dict get $measured top_max], [dict get $measured window_max])}]]
    puts $report [format "  lead of the top's mean %.3f ns" [dict get $measured lead]]
  }
  close $report
}

# Tree targets
# Each corner's port arrivals, their spread, the top's sinks against the
# partitions' window and the insertion to any sink, against the settings.
proc tree_faults {} {
  global corners max_port_arrival_ns max_port_spread_ns window_margin_ns max_insertion_ns
  set faults {}
  foreach corner $corners {
    set measured [measure_tree $corner]
    set ports [dict get $measured ports]
    set latest [tcl::mathfunc::max {*}$ports]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$ports]}]
    set before [expr {[dict get $measured window_min] - [dict get $measured top_min]}]
    set after [expr {[dict get $measured top_max] - [dict get $measured window_max]}]
    set insertion [expr {max([dict get $measured top_max], [dict get $measured window_max])}]
    if {$latest > $max_port_arrival_ns} {
      lappend faults [format "%s: a partition port at %.3f ns" $corner $latest]
    }
    if {$spread > $max_port_spread_ns} {
      lappend faults [format "%s: port spread %.3f ns" $corner $spread]
    }
    set margin_after $window_margin_ns
    if {[info exists ::window_margin_after_ns]} {
      set margin_after $::window_margin_after_ns
    }
    if {$before > $window_margin_ns || $after > $margin_after} {
      lappend faults [format "%s: top sinks %.3f ns before and %.3f ns after the partitions' window" $corner $before $after]
    }
    if {$insertion > $max_insertion_ns} {
      lappend faults [format "%s: insertion %.3f ns" $corner $insertion]
    }
  }
  return $faults
}

# Extracted timing of the change, hold cures on spare delay cells and the
# final outputs

set clock_tree_built 1
source flow/top/load.tcl
source flow/top/clock_report.tcl
source flow/top/reroute.tcl
source flow/extracted.tcl
source flow/metal_eco/settings.tcl
source flow/metal_eco/spares.tcl
set folder [file dirname $::env(FLOW_OUTPUT)]
set reports $folder/reports
set diodes_taken {}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set extraction_lefs [list $::env(KIT_CELL_LEF) {*}[lmap macro $::env(FLOW_MACROS) {
  string cat $::env(KIT_SRAM_DIR)/lef/$macro.lef}] $::env(CARRIER_LEF)]
read_extracted_parasitics start $extraction_lefs

set summary [open $reports/final_summary.txt w]
foreach corner $corners {
  puts $summary [format "extracted, routed: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}

# Endpoint pins whose hold slack at a corner lies under the margin. An
# output port there has no cell pin to delay, so it stops the stage.
proc hold_misses {corner} {
  global spare_hold_margin_ns
  with_output_to_variable text {report_checks -path_delay min -scenes $corner -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $spare_hold_margin_ns -format end}
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] || $slack >= $spare_hold_margin_ns} {
      continue
    }
    if {![regexp {^(\S+)/(\w+) \(\S+\)\s} $line -> instance pin]} {
      error "hold under the margin at an endpoint without a cell pin: $line"
    }
    lappend pins [list $instance $pin]
  }
  return $pins
}

# Hold
# No repair may size or add a cell here. An endpoint that misses hold takes
# the free spare delay cell nearest to it in front of its pin, and the nets
# are routed again. Misses left after the last round stand in the report.
set route_args [list -output_drc $reports/final_route_drc.rpt -verbose 1 {*}[metal_only_route_options]]
set delays_taken {}
set round 0
while {$round < $spare_hold_rounds} {
  set misses {}
  foreach corner $corners {
    foreach miss [hold_misses $corner] {
      if {$miss ni $misses} {
        lappend misses $miss
      }
    }
  }
  if {![llength $misses]} {
    break
  }
  incr round
  set touched_nets [dict create]
  global_route -start_incremental
  foreach miss $misses {
    lassign $miss instance pin_name
    set iterm [find_iterm $instance $pin_name]
    set instance [[$iterm getInst] getName]
    set pin $instance/$pin_name
    set point [pin_centre $iterm]
    set delay [nearest_free_spare $spare_delay_masters $point]
    if {$delay eq "NULL"} {
      error "no free spare delay cell is left for $pin"
    }
    set net [[$iterm getNet] getName]
    set input [$delay findITerm A]
    set output [$delay findITerm X]
    if {[$input getNet] ne "NULL"} {
      disconnect_pin [$delay getName] A [[$input getNet] getName]
    }
    disconnect_pin $instance $pin_name $net
    connect_pin [$delay getName] A $net
    set delayed_net [expr {[$output getNet] ne "NULL" ? [[$output getNet] getName] : "[$delay getName]_X"}]
    if {[$output getNet] eq "NULL"} {
      connect_pin [$delay getName] X $delayed_net
    }
    connect_pin $instance $pin_name $delayed_net
    lappend delays_taken [list [$delay getName] $pin [distance_um $point [cell_centre $delay]]]
  }
  clear_touched_wires
  global_route -end_incremental
  route_changed_nets $reports/final_markers.rpt $route_args
  read_extracted_parasitics hold$round $extraction_lefs
  foreach corner $corners {
    puts $summary [format "hold round %d, %d endpoints: %s setup WNS %.3f ns, hold WNS %.3f ns" $round \
      [llength $misses] $corner [corner_slack $corner max] [corner_slack $corner min]]
  }
}
puts $summary "hold rounds on spare delay cells: $round"
puts $summary "spare delay cells taken [llength $delays_taken]"
foreach delay $delays_taken {
  lassign $delay name pin distance
  puts $summary [format "  %s before %s, %.1f um from it" $name $pin $distance]
}

# Router check
# A marker goes by rerouting the nets that it names, and antennas that the
# reroutes bring take spare diodes.
set markers [reroute_marked $reports/final_drc.rpt $reroute_rounds $route_args]
set antenna_nets [cure_antennas_with_spares $reports/final $route_args]
set markers [lindex [check_markers $reports/final_drc.rpt] 0]

# Parasitics of the final layout, which the hand-off takes, and its timing
read_extracted_parasitics final $extraction_lefs
set wiring_faults [count_wiring_faults]

# Reports
puts $summary "router markers $markers"
puts $summary "antenna violations $antenna_nets"
puts $summary "wiring faults $wiring_faults"
puts $summary "spare diodes taken [llength $diodes_taken]"
foreach corner $corners {
  puts $summary [format "extracted: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $reports/final_hold_$corner.txt
}
puts $summary [format "setup TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
report_design_area >> $reports/final_summary.txt

# Pins of the edits, on the base and on the change, both extracted
set file [open $reports/patch_pins_base.txt]
set base_lines [split [string trim [read $file]] "\n"]
close $file
set table [open $reports/final_pins.txt w]
puts $table [format "%-60s %-5s %9s %9s %9s %9s" pin corner "base set" "base hold" "new set" "new hold"]
foreach line $base_lines {
  lassign $line pin corner base_setup base_hold
  puts $table [format "%-60s %-5s %9s %9s %9s %9s" $pin $corner $base_setup $base_hold \
    [pin_slack $pin $corner max] [pin_slack $pin $corner min]]
}
close $table

report_tree $reports/final_tree.txt
set clock_faults [tree_faults]
report_clock_skew -include_internal_latency > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
check_stage final 1

# Outputs
# The netlist leaves out the filler cells, which have no logic.
set base [file rootname $::env(FLOW_OUTPUT)]
write_db $::env(FLOW_OUTPUT)
write_def $base.def
write_verilog -remove_cells $fill_cells $base.v
if {$markers > 0 || $antenna_nets > 0 || $wiring_faults > 0} {
  error "final: $markers router markers, $antenna_nets antenna violations, $wiring_faults wiring faults"
}
if {[llength $clock_faults]} {
  error "final: clock tree off its targets: [join $clock_faults {; }]"
}

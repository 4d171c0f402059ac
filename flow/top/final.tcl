# Extracted timing, last repairs on the routed design and the final outputs

set clock_tree_built 1
source flow/top/load.tcl
source flow/top/clock_report.tcl
source flow/top/reroute.tcl
source flow/extracted.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set extraction_lefs [list $::env(KIT_CELL_LEF) {*}[lmap macro $::env(FLOW_MACROS) {
  string cat $::env(KIT_SRAM_DIR)/lef/$macro.lef}] $::env(CARRIER_LEF)]
read_extracted_parasitics start $extraction_lefs

set summary [open $reports/final_summary.txt w]
foreach corner $corners {
  puts $summary [format "extracted, before repair: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}

# Timing repair on the routed design
# The router's repair extracts with its own engine, so each round repairs to
# a margin over that engine and is then judged on the extracted parasitics.
# The first margin is the gap between the two extractions on the worst
# path, and a round that still misses adds its miss to the margin.
proc extracted_misses {} {
  global corners
  set setup_miss 0.0
  set hold_miss 0.0
  foreach corner $corners {
    set setup_miss [expr {max($setup_miss, -[corner_slack $corner max])}]
    set hold_miss [expr {max($hold_miss, -[corner_slack $corner min])}]
  }
  return [list $setup_miss $hold_miss]
}

# Pins over a slew, capacitance or fanout limit, with the scan enable free so
# that its tree counts as well
proc limit_violations {} {
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set_case_analysis 0 [get_ports scan_en]
  return [regexp -all -line {\(VIOLATED\)} $text]
}
lassign [extracted_misses] setup_miss hold_miss
set limit_misses [limit_violations]
puts $summary "extracted, before repair: $limit_misses pins over a slew, load or fanout limit"
set extracted_setup [corner_slack slow max]
extract_for_timing $::env(EXTRACTION_RULES)
set setup_margin [expr {max(0.0, [corner_slack slow max] - $extracted_setup) + $routed_margin_step_ns}]
set hold_margin $routed_hold_margin_ns
set round 0
set design_args [list -slew_margin $design_slew_margin_pct -cap_margin $design_cap_margin_pct]

# The router's repair mends slews only where its own extraction breaks a
# limit, and that extraction reads slews lower than OpenROAD's. Its rounds
# therefore run under a transition limit tighter than the SDC's.
set file [open $::env(FLOW_SDC)]
set sdc_text [read $file]
close $file
if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]} $sdc_text -> sdc_transition]} {
  error "$::env(FLOW_SDC) sets no transition limit on the design"
}
set repair_transition [expr {$sdc_transition * (1.0 - $routed_slew_margin_pct / 100.0)}]
while {($setup_miss > 0 || $hold_miss > 0 || $limit_misses > 0) && $round < $routed_eco_rounds} {
  incr round
  if {$hold_miss > 0} {
    set hold_margin [expr {$hold_margin + $hold_miss + $routed_margin_step_ns}]
  }
  puts $summary [format "repair round %d: setup margin %.3f ns, hold margin %.3f ns" $round $setup_margin $hold_margin]
  unset_case_analysis [get_ports scan_en]
  set_max_transition $repair_transition [current_design]
  repair_routed_design $::env(EXTRACTION_RULES) $routed_repair_rounds $hold_margin $setup_margin $design_args
  set_max_transition $sdc_transition [current_design]
  set_case_analysis 0 [get_ports scan_en]
  read_extracted_parasitics round$round $extraction_lefs
  lassign [extracted_misses] setup_miss hold_miss
  set limit_misses [limit_violations]
  puts $summary [format "repair round %d: extracted setup miss %.3f ns, hold miss %.3f ns, %d pins over a limit" \
    $round $setup_miss $hold_miss $limit_misses]
  set setup_margin [expr {$setup_margin + $setup_miss + $routed_margin_step_ns}]
}
puts $summary "timing repair rounds on the routed design: $round"

# Sizing of the last setup misses
# Only a design that still misses after the repair rounds goes through it.
source flow/top/sizing_eco.tcl
set sizing_round 0
set sizing_args [list -output_drc $reports/final_sizing_drc.rpt -verbose 1]
set sizing_listing [open $reports/final_sizing.txt w]
puts $sizing_listing "# instance, cell before, cell after, of each cell that the sizing rounds resized"
while {$setup_miss > 0 && $sizing_round < $routed_sizing_rounds} {
  incr sizing_round
  set before_miss $setup_miss
  set undo [size_missing_paths $routed_sizing_target_ns $routed_sizing_paths $sizing_args $sizing_listing]
  set resized [expr {[llength $undo] / 2}]
  if {$resized == 0} {
    puts $summary "sizing round $sizing_round: no cell to resize"
    break
  }
  read_extracted_parasitics sizing$sizing_round $extraction_lefs
  lassign [extracted_misses] setup_miss hold_miss
  puts $summary [format "sizing round %d: %d cells resized, extracted setup miss %.3f ns, hold miss %.3f ns" \
    $sizing_round $resized $setup_miss $hold_miss]
  if {$setup_miss > $before_miss} {
    puts $sizing_listing "# round $sizing_round undone"
    resize_and_route $undo $sizing_args
    read_extracted_parasitics sizing${sizing_round}_undone $extraction_lefs
    lassign [extracted_misses] setup_miss hold_miss
    puts $summary [format "sizing round %d undone: extracted setup miss %.3f ns, hold miss %.3f ns" \
      $sizing_round $setup_miss $hold_miss]
    if {$hold_miss > 0} {
      close $sizing_listing
      error "final: undoing sizing round $sizing_round left a hold miss of $hold_miss ns"
    }
    break
  }
  if {$hold_miss > 0} {
    close $sizing_listing
    error "final: sizing round $sizing_round left a hold miss of $hold_miss ns"
  }
}
close $sizing_listing
puts $summary "sizing rounds on the routed design: $sizing_round"

# Router check
# A marker left by the router, or one that a repair brought, goes by
# rerouting the nets that it names.
set route_args [list -output_drc $reports/final_route_drc.rpt -verbose 1]
set markers [reroute_marked $reports/final_drc.rpt $reroute_rounds $route_args]
read_extracted_parasitics final $extraction_lefs
puts $summary "pins over a slew, load or fanout limit: [limit_violations]"
set antenna_nets [check_antennas -report_file $reports/final_antennas.txt]
set wiring_faults [count_wiring_faults]

# Reports
puts $summary "router markers $markers"
puts $summary "antenna violations $antenna_nets"
puts $summary "wiring faults $wiring_faults"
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

# Hold cells of all stages
# Hold repair names its cells hold*, and no other step does.
set hold_area 0.0
set cell_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set report [open $reports/final_hold_cells.txt w]
puts $report [format "hold cells %d, %.1f um2, %.2f%% of %.1f um2 of top cells without fillers" $hold_cells \
  $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $report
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

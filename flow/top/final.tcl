# Extracted timing, last repairs on the routed design and the final outputs

set clock_tree_built 1
source flow/top/load.tcl
source flow/top/clock_report.tcl
source flow/top/reroute.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
extract_for_timing $::env(EXTRACTION_RULES)

set summary [open $reports/final_summary.txt w]
foreach corner $corners {
  puts $summary [format "extracted, before repair: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}

# Timing repair on the routed design
# Where extraction shows a miss or setup under the margin: each round reroutes
# and extracts again.
set missed 0
foreach corner $corners {
  if {[corner_slack $corner max] < $routed_setup_margin_ns || [corner_slack $corner min] < 0} {
    set missed 1
  }
}
if {$missed} {
  unset_case_analysis [get_ports scan_en]
  repair_routed_design $::env(EXTRACTION_RULES) $routed_repair_rounds $routed_hold_margin_ns \
    $routed_setup_margin_ns
  set_case_analysis 0 [get_ports scan_en]
  extract_for_timing $::env(EXTRACTION_RULES)
}
puts $summary "timing repair on the routed design: [expr {$missed ? "run" : "not needed"}]"

# Router check
# A marker left by the router, or one that a repair brought, goes by
# rerouting the nets that it names.
set route_args [list -output_drc $reports/final_route_drc.rpt -verbose 1]
set markers [reroute_marked $reports/final_drc.rpt $reroute_rounds $route_args]
extract_for_timing $::env(EXTRACTION_RULES)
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

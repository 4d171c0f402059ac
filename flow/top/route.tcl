# Filler cells and detailed route

set clock_tree_built 1
source flow/top/load.tcl
source flow/top/reroute.tcl

# Fill
# Plain filler cells only: the kit's decap cells break rule M1.b. They go in
# before detailed routing, which then routes around them cleanly.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
# The router keeps to the guides of the global route, which the checkpoint
# holds, and cures antennas once its route is clean. Markers that it leaves
# go by rerouting the nets that they name.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The obstructions that kept signals off TopMetal2 over the partitions served
# the router only. Left in, they would cover the supply straps there.
set top_layer [[[ord::get_db] getTech] findLayer $max_routing_layer]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
set markers [reroute_marked $reports/route_markers.rpt $reroute_rounds $route_args]

# Reports
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
set wiring_faults [count_wiring_faults]
estimate_parasitics -global_routing
set summary [open $reports/route_summary.txt w]
puts $summary "router markers $markers"
puts $summary "antenna violations $antenna_nets"
puts $summary "wiring faults $wiring_faults"
foreach corner $corners {
  puts $summary [format "%s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
puts $summary [format "setup TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
check_stage route 1

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

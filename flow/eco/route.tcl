# Fill and detailed route of the patched top

set clock_tree_built 1
source flow/top/load.tcl
source flow/top/reroute.tcl
source flow/eco/settings.tcl
set reports $::env(BUILD)/eco/reports

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
# The nets whose pins changed lost their wires in the patch stage. The router
# wires them along their new global routes and keeps every other wire.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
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
close $summary
check_stage route 1

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

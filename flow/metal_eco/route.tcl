# Detailed route of the nets that the change touched

set clock_tree_built 1
source flow/top/load.tcl
source flow/top/reroute.tcl
source flow/metal_eco/settings.tcl
source flow/metal_eco/spares.tcl
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
set diodes_taken {}

# Detailed route
# The nets whose pins changed lost their wires in the patch stage. The router
# wires them along their new global routes and keeps the other wires, moving
# some aside where it must. Its antenna cure uses metal bridges alone, since
# the change adds no cell, and antennas that the bridges leave take spare
# diodes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1 {*}[metal_only_route_options]]
route_changed_nets $reports/route_markers.rpt $route_args
set antenna_nets [cure_antennas_with_spares $reports/route $route_args]
set markers [lindex [check_markers $reports/route_markers.rpt] 0]

# Reports
set wiring_faults [count_wiring_faults]
estimate_parasitics -global_routing
set summary [open $reports/route_summary.txt w]
puts $summary "router markers $markers"
puts $summary "antenna violations $antenna_nets"
puts $summary "wiring faults $wiring_faults"
puts $summary "spare diodes taken [llength $diodes_taken]"
foreach diode $diodes_taken {
  lassign $diode name net distance
  puts $summary [format "  %s on %s, %.1f um from its gates" $name $net $distance]
}
foreach corner $corners {
  puts $summary [format "%s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
close $summary
check_stage route 1

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
if {$markers > 0 || $antenna_nets > 0 || $wiring_faults > 0} {
  error "route: $markers router markers, $antenna_nets antenna violations, $wiring_faults wiring faults"
}

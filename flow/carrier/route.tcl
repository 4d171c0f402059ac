# Carrier partition: detailed route

source flow/carrier/load.tcl

# Start
# Detailed routing starts only from a global route without overflow and
# with setup nearly met, as the global route stage found them.
proc reported {file name} {
    set found ""
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[lindex $line 0] eq $name} {
            set found [lindex $line 1]
        }
    }
    close $report
    if {![string is double -strict $found]} {
        error "$file gives no number for $name"
    }
    return $found
}
set overflow [reported $reports/global_route.txt overflow]
set global_wns [reported $reports/global_route_checks.txt setup_wns_ns]
if {$overflow != 0 || $global_wns < -$route_start_wns} {
    error "global route not fit for detailed routing: overflow $overflow, setup WNS $global_wns ns"
}

# Route
# A route that does not converge stops at the time limit with its
# violations left, for the final checks to show.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
    -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations \
    {*}[route_time_options $route_time_limit]

# Rings of wire that the router left on a few nets are opened.
set violations [finish_routing]

estimate_parasitics -global_routing
write_clock_report route_clock
write_stage_checks route
set report [open $reports/route.txt w]
puts $report "router_violations $violations"
puts $report "antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]"
puts $report "wiring_faults [count_wiring_faults]"
close $report

write_db $::env(FLOW_OUTPUT)

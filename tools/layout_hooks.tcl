# Layout tool's own commands behind the flow's steps

# Estimates that foretell extraction by the given rules
proc estimate_by_rules {rules} {
  set_extraction_rules_file $rules
}

# Extracted parasitics handed straight to the timer
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Options that bound the skew of a clock tree, which the tree builder would
# otherwise spend on timing
proc tree_skew_options {skew} {
  return [list -max_skew $skew]
}

# Nets kept to a range of routing layers by both routers
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}

# Opens, dead ends and rings found by tracing the metal
proc count_wiring_faults {} {
  return [check_wiring]
}

# Setup and hold repair on a routed design, each round routed and extracted
# again, to the given setup and hold margins; slew and capacitance repair
# takes the given options
proc repair_routed_design {rules rounds hold_margin {setup_margin 0.0} {design_args {}}} {
  repair_routed_timing -rounds $rounds -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules] -design_args $design_args
}

# Options that stop a detailed route after so many seconds, with its
# violations left
proc route_time_options {seconds} {
  return [list -droute_time_limit $seconds]
}

# Markers left by detailed routing mended where possible; returns those that
# remain
proc finish_routing {} {
  return [finish_route]
}

# Router violations of the routed design, counted without routing, with the
# list written to a report
proc count_route_violations {report} {
  with_output_to_variable log {
    detailed_route -check_only -output_drc $report
  }
  puts $log
  if {![regexp {Number of violations = (\d+)} $log -> count]} {
    error "the router's check left no count of violations"
  }
  return $count
}

# Repair of slew, load and fanout that also buffers the nets of ports held by
# case analysis, such as a scan enable, with the given options
proc repair_with_case_ports {args} {
  repair_design -case_ports {*}$args
}

# Options of a detailed route that adds no cell, for a metal-only change:
# antennas are cured by metal bridges alone
proc metal_only_route_options {} {
  return [list -bridge_antennas]
}

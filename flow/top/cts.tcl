# Clock tree: trunk to the partition ports, tree builder for the top's leaves

source flow/top/load.tcl
source flow/top/clock_report.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Rows and sites
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock cell placed on the row and site grid near a point in dbu; detailed
# placement settles it among the cells already there.
proc add_clock_cell {name master_name x y} {
  global db block site_width row_height core
  set master [$db findMaster $master_name]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y - $row_height / 2))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set row [expr {($y - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $row * $row_height}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [expr {$row % 2 == 0 ? "R0" : "MX"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm X] connect $net
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

# Geometry by query
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] pin_x pin_y

set carriers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $carrier_master} {
    lappend carriers [list $inst [[$inst getBBox] yMin]]
  }
}
set carriers [lmap entry [lsort -integer -decreasing -index 1 $carriers] {lindex $entry 0}]
if {[llength $carriers] != 4} {
  error "expected 4 instances of $carrier_master, found [llength $carriers]"
}
set carrier_west [tcl::mathfunc::min {*}[lmap inst $carriers {[$inst getBBox] xMin}]]
set carrier_south [tcl::mathfunc::min {*}[lmap inst $carriers {[$inst getBBox] yMin}]]
set trunk_x [expr {$carrier_west - round($spine_width_um / 2.0 * $dbu)}]
set strip_y [expr {([$core yMin] + $carrier_south) / 2}]
foreach inst $carriers index {0 1 2 3} {
  set port_pin($index) [$inst findITerm clk]
  lassign [box_centre [$port_pin($index) getBBox]] port_x($index) port_y($index)
}
set hub_y [expr {($port_y(1) + $port_y(2)) / 2}]
set beside_hub_x [expr {$trunk_x - round($hub_offset_um * $dbu)}]
set stage [expr {round($trunk_stage_um * $dbu)}]

# Sinks off the port net
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    if {[[[$iterm getInst] getMaster] getName] ne $carrier_master} {
      lappend top_sinks $iterm
    }
    $iterm disconnect
  }
}

# Trunk
# The root sits beside the pin. The south strip takes the trunk west to the
# spine channel, and the spine takes it north to the hub, with repeaters
# spread evenly on each leg.
set trunk_cells {}
set trunk_nets {}
set root [add_clock_cell clock_root $trunk_cell $pin_x $strip_y]
feed $root $clock_net
lappend trunk_cells $root
set previous $root
set leg_points [list [list $pin_x $strip_y] [list $trunk_x $strip_y] [list $trunk_x $hub_y]]
set index 0
set horizontal_nets {}
set vertical_nets {}
foreach from [lrange $leg_points 0 end-1] to [lrange $leg_points 1 end] {
  lassign $from x1 y1
  lassign $to x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set parts [expr {max(1, int(ceil($length / double($stage))))}]
  for {set part 1} {$part <= $parts} {incr part} {
    set x [expr {$x1 + ($x2 - $x1) * $part / $parts}]
    set y [expr {$y1 + ($y2 - $y1) * $part / $parts}]
    set net [add_clock_net clock_trunk_$index]
    drive $previous $net
    set repeater [add_clock_cell clock_trunk_repeater_$index $trunk_cell $x $y]
    feed $repeater $net
    lappend trunk_cells $repeater
    lappend trunk_nets $net
    if {$y1 == $y2} {
      lappend horizontal_nets $net
    } else {
      lappend vertical_nets $net
    }
    set previous $repeater
    incr index
  }
}
set hub $previous

# Hub net
# The hub drives one upright wire along the spine from carrier 3's port to
# carrier 0's, with a driver beside each port, and the root of the top's
# leaves beside it.
set hub_net [add_clock_net clock_hub]
drive $hub $hub_net
lappend trunk_nets $hub_net
lappend vertical_nets $hub_net
foreach c {0 1 2 3} {
  set port_x_near [expr {$port_x($c) - round($port_driver_gap_um * $dbu)}]
  set port_driver($c) [add_clock_cell clock_port_driver_$c $port_cell $port_x_near $port_y($c)]
  feed $port_driver($c) $hub_net
  set port_net($c) [add_clock_net clock_port_$c]
  drive $port_driver($c) $port_net($c)
  $port_pin($c) connect $port_net($c)
  lappend trunk_cells $port_driver($c)
  lappend trunk_nets $port_net($c)
}
set leaf_root [add_clock_cell clock_leaf_root $trunk_cell $beside_hub_x $hub_y]
feed $leaf_root $hub_net
set leaf_net [add_clock_net clock_leaves]
drive $leaf_root $leaf_net
foreach iterm $top_sinks {
  $iterm connect $leaf_net
}
lappend trunk_cells $leaf_root

# Trunk wires
# Double width and spacing keep the trunk's resistance and coupling low. The
# strip's leg stays on Metal5 and the spine's on TopMetal1, above the queue
# banks' and partitions' Metal4 pins.
create_ndr -name clock_trunk -width [list Metal5 *$trunk_width_factor TopMetal1 *$trunk_width_factor] \
  -spacing [list Metal5 *$trunk_spacing_factor TopMetal1 *$trunk_spacing_factor]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_net_layers [lmap net $horizontal_nets {$net getName}] Metal5
keep_net_layers [lmap net $vertical_nets {$net getName}] TopMetal1

global_connect
detailed_placement

# Leaves
# The tree builder starts from its clock's source, so for this step the clock
# is defined on the leaf root's output. It then builds and balances the top's
# flops, clock gates with their gated registers, and queue banks below that
# pin, and leaves the trunk above it alone. Its skew bound keeps it from
# spending skew on timing.
create_clock -name clk -period [get_property [get_clocks clk] period] [get_pins [$leaf_root getName]/X]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $leaf_cells -root_buf [lindex $leaf_cells end] \
  -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter_um \
  {*}[tree_skew_options $leaf_max_skew_ns] -apply_ndr none
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Balance
# The partitions' sinks sit at the port arrival plus the view's insertion. A
# chain of cells goes in front of whichever side is early, the port drivers
# or the leaf root, until the top's mean lies within the tolerance of the
# partitions'. The first cell of the ports' chain drives the whole hub wire,
# so it is a trunk cell.
set head(ports) [lmap c {0 1 2 3} {$port_driver($c) findITerm A}]
set head(leaves) [list [$leaf_root findITerm A]]
set chain(ports) {}
set chain(leaves) {}
set other(ports) leaves
set other(leaves) ports
set stage_delay_ns 0.1
set chain_count 0
set changed 0

# A release that sees routing move the top's leaves late against the ports
# aims the top's mean early by that much (balance_target_ns below zero).
set target_ns [expr {[info exists balance_target_ns] ? $balance_target_ns : 0.0}]
set balance_report [open $reports/cts_balance.txt w]
puts $balance_report [format "aim: lead of the top's mean %.3f ns" $target_ns]
for {set round 0} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set measured [measure_tree slow]
  set lead [expr {[dict get $measured lead] - $target_ns}]
  puts $balance_report [format "round %d: lead of the top's mean %.3f ns, ports %s, top mean %.3f ns" $round \
    [dict get $measured lead] [join [lmap time [dict get $measured ports] {format %.3f $time}] " "] [dict get $measured top_mean]]
  if {$changed > 0 && abs($previous_lead - $lead) > 0.01} {
    set stage_delay_ns [expr {abs($previous_lead - $lead) / $changed}]
  }

  # One chain cell is the finest step, so a lead within half of it stays.
  if {abs($lead) <= max($balance_tolerance_ns, $stage_delay_ns / 2)} {
    break
  }
  if {$round == $balance_rounds} {
    puts $balance_report "not balanced after $balance_rounds rounds"
    break
  }
  set side [expr {$lead > 0 ? "ports" : "leaves"}]
  set changed [expr {max(1, round(abs($lead) / $stage_delay_ns))}]

  # Cells come off the other side's chain first, its newest first.
  set removed 0
  while {$removed < $changed && [llength $chain($other($side))]} {
    set cell [lindex $chain($other($side)) end]
    set chain($other($side)) [lrange $chain($other($side)) 0 end-1]
    set output_net [[$cell findITerm X] getNet]
    set input_net [[$cell findITerm A] getNet]
    set loads [lsearch -all -inline -not -exact [$output_net getITerms] [$cell findITerm X]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    set head($other($side)) $loads
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $cell]
    incr removed
  }
  for {set cell $removed} {$cell < $changed} {incr cell} {
    set master [expr {$side eq "ports" && ![llength $chain(ports)] ? $trunk_cell : $delay_cell}]
    set chain_cell [add_clock_cell clock_delay_$chain_count $master $beside_hub_x $hub_y]
    set chain_net [add_clock_net clock_chain_$chain_count]
    feed $chain_cell $hub_net
    drive $chain_cell $chain_net
    foreach iterm $head($side) {
      $iterm disconnect
      $iterm connect $chain_net
    }
    set head($side) [list [$chain_cell findITerm A]]
    lappend chain($side) $chain_cell
    lappend trunk_cells $chain_cell
    incr chain_count
  }
  puts $balance_report "  $removed cells off the $other($side), [expr {$changed - $removed}] cells ahead of the $side"
  set previous_lead $lead
  global_connect
  detailed_placement
}
close $balance_report

# Capture offset of the queue banks, in a release that plans one
if {[info exists capture_offset_ns]} {
  source flow/top/clock_offsets.tcl
}
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}

# Constraints behind the tree
# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree $reports/cts_tree.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup_before_repair.txt
report_worst_slack -max > $reports/cts_summary_before_repair.txt
report_worst_slack -min >> $reports/cts_summary_before_repair.txt

# Setup repair
# A release may repair to a setup margin, so that the routed and extracted
# design keeps some of it.
set setup_repair_args {}
if {[info exists setup_repair_margin_ns]} {
  set setup_repair_args [list -setup_margin $setup_repair_margin_ns]
}
repair_timing -setup -skip_pin_swap {*}$setup_repair_args

# Hold repair
# Scan enable is left free here so that the shift mode's hold paths along the
# chains are repaired too. The margin covers the SRAM inputs' long hold times,
# whose tables end at small slews.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $max_hold_area_pct
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose

# Hold cell area
set hold_area 0.0
set cell_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $cells_before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set report [open $reports/cts_hold_cells.txt w]
puts $report [format "hold cells %d, %.1f um2, %.2f%% of %.1f um2 of top cells" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $report
if {100.0 * $hold_area / $cell_area > $max_hold_area_pct} {
  error "hold cells take [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of the top's cell area"
}

# Reports
estimate_parasitics -placement
report_tree $reports/cts_tree.txt
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -scene $corner -group_path_count 10 -format full_clock_expanded \
    > $reports/cts_hold_$corner.txt
}
set summary [open $reports/cts_summary.txt w]
foreach corner $corners {
  puts $summary [format "%s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
puts $summary [format "setup TNS %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
report_clock_skew > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_design_area >> $reports/cts_summary.txt
check_stage cts 1

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

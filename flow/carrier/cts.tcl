# Carrier partition: clock trunk and tree, then timing repair on it

source flow/carrier/load.tcl

# Trunk ends
# The trunk starts at the clock port and ends at the core's centre, on the
# strip that the floorplan keeps half free.
set clock_port [$block findBTerm clk]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set trunk_y [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]

# Trunk buffers
# Each new buffer goes in after the last one and keeps the sinks, so the
# last of them drives every sink of the clock.
set stages [expr {int(ceil(($centre_x - $core_left) / $trunk_spacing)) + 1}]
set step [expr {($centre_x - $core_left) / ($stages - 1)}]
set tap_net [[$clock_port getNet] getName]
for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$core_left + $stage * $step}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net $tap_net \
        -location [list $x $trunk_y] -buffer_name ${trunk_prefix}_$stage -net_name ${trunk_prefix}_net_$stage]
    set inst [$block findInst [get_full_name $buffer]]
    $inst rename ${trunk_prefix}_$stage
    set tap_net [[[$inst findITerm X] getNet] getName]
}
detailed_placement

# Trunk kept
# The trunk's buffers and the nets between them are found again by name,
# fixed where they stand and kept out of the tree builder's and the repairs'
# reach.
set trunk_nets {}
for {set stage 0} {[set inst [$block findInst ${trunk_prefix}_$stage]] ne "NULL"} {incr stage} {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
    set input_net [[$inst findITerm A] getNet]
    set_dont_touch [$input_net getName]
    lappend trunk_nets [$input_net getName]
}
keep_net_layers [concat $trunk_nets [list $tap_net]] $trunk_layers

# Leaves
# The tree builder starts at the port, keeps the trunk that it finds under
# dont_touch and balances the branches behind the clock gates with the rest.
clock_tree_synthesis -sink_clustering_size $leaf_fanout {*}[tree_skew_options $clock_max_skew]

# Constraints on the tree
# The port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement
write_clock_report cts_tree_clock
write_stage_checks cts_tree

# Setup repair
repair_timing -setup

# Hold repair
set hold_area [repair_hold]

detailed_placement
check_placement -report_file_name $reports/cts_placement.rpt

estimate_parasitics -placement
write_clock_report cts_clock
write_stage_checks cts
report_design_area > $reports/cts_area.txt
write_hold_report cts_hold $hold_area

write_db $::env(FLOW_OUTPUT)

# Carrier partition: timing-driven global placement

source flow/carrier/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Port buffers
# Every port that switches gets its own buffer. scan_en and test_mode are
# held by case analysis and are left to the scan stage.
buffer_ports

# Ties
# Synthesis ties the reset pin of every flop without a reset to one tie cell,
# and the timing-driven placement builds a buffer tree on it that every later
# repair takes as constant. With tie_per_pin, each tied pin gets a tie cell
# of its own first.
if {$tie_per_pin} {
    repair_tie_fanout -separation 1
}

global_placement -timing_driven -density $placement_density

estimate_parasitics -placement
write_stage_checks global_place
report_design_area > $reports/global_place_area.txt

write_db $::env(FLOW_OUTPUT)

# Global placement

source flow/top/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Capture flops at the queue banks' pins, in a release that places them
if {[info exists capture_row_gap_um]} {
  source flow/top/capture_rows.tcl
}
global_placement -density $placement_density -timing_driven -routability_driven

# Spare cells, in a release that sets their pitch
if {[info exists spare_pitch_um]} {
  source flow/spares.tcl
}

check_stage global_place 0

write_db $::env(FLOW_OUTPUT)

# Carrier partition: timing repair and legal placement

source flow/carrier/load.tcl

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -report_file_name $reports/detail_place_placement.rpt

estimate_parasitics -placement
write_stage_checks detail_place
report_design_area > $reports/detail_place_area.txt

# Grid with the placed cells
write_grid_checks detail_place_grid

write_db $::env(FLOW_OUTPUT)
write_def $::env(BUILD)/carrier/detail_place.def
write_verilog $::env(BUILD)/carrier/detail_place.v
file mkdir $::env(BUILD)/carrier/views
write_abstract_lef -bloat_occupied_layers $::env(BUILD)/carrier/views/$design.lef

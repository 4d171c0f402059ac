# Carrier partition: fillers, final database, netlist and abstract, sign-off reports

source flow/carrier/load.tcl
source flow/extracted.tcl

# Fillers
# Plain fillers only: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $filler_masters
global_connect
check_placement -report_file_name $reports/final_placement.rpt

# Final database
# These are written before extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT)
write_def $::env(BUILD)/carrier/final.def
write_verilog $::env(BUILD)/carrier/final.v
file mkdir $::env(BUILD)/carrier/views
write_abstract_lef -bloat_occupied_layers $::env(BUILD)/carrier/views/$design.lef

# Checks on the routed layout
set violations [count_route_violations $reports/final_drc.rpt]
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
set wiring [count_wiring_faults]

# Timing on extracted wires
set extraction_lefs [list $::env(KIT_CELL_LEF) {*}[lmap macro $::env(FLOW_MACROS) {
    string cat $::env(KIT_SRAM_DIR)/lef/$macro.lef}]]
read_extracted_parasitics final $extraction_lefs
write_clock_report final_clock
write_stage_checks final
write_hold_report final_hold
report_design_area > $reports/final_area.txt

set report [open $reports/final.txt w]
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "wiring_faults $wiring"
close $report

# Carrier partition: fillers, final database, netlist and abstract, sign-off reports

source flow/carrier/load.tcl
source flow/extracted.tcl

# Constant nets
# The timer holds scan_en by case analysis, so no repair before this one sees
# its routed tree. With routed_constant_repair, one round of the router's
# repair mends it on the routed design, with scan_en free and the transition
# limit held a margin under the SDC's, and routes what it changed.
if {$routed_constant_repair} {
    set file [open $::env(FLOW_SDC)]
    set sdc_text [read $file]
    close $file
    if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]} $sdc_text -> sdc_transition]} {
        error "$::env(FLOW_SDC) sets no transition limit on the design"
    }
    unset_case_analysis [get_ports scan_en]
    set_max_transition [expr {$sdc_transition * (1.0 - $routed_slew_margin_pct / 100.0)}] [current_design]
    repair_routed_design $extraction_rules 1 $hold_margin
    set_max_transition $sdc_transition [current_design]
    set_case_analysis 0 [get_ports scan_en]
}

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

# Carrier partition: input diodes, global route, antenna and timing repair

source flow/carrier/load.tcl

# Input diodes
# The top judges antennas on the partition's abstract alone, so each input's
# first gates get a diode beside them, whatever wire the top brings to the
# pin. The clock trunk's first buffer gets one too.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set gate [$iterm getInst]
        set diode [odb::dbInst_create $block $diode_master ${diode_prefix}_$diodes]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        lassign [$gate getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        set_dont_touch [$diode getName]
        incr diodes
    }
}
global_connect
detailed_placement
check_placement -report_file_name $reports/global_route_placement.rpt

# Global route
# Metal2 and Metal3 carry most pin access, so they keep more room free.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
with_output_to_variable route_log {
    global_route -verbose -congestion_report_file $reports/global_route_congestion.rpt
}
puts $route_log
set overflow unparsed
regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $route_log -> overflow
estimate_parasitics -global_routing
write_stage_checks global_route_first

# Antenna repair
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/global_route_antennas.rpt

# Timing repair on the routes
global_route -start_incremental
repair_timing -setup
set hold_area [repair_hold]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_clock_report global_route_clock
write_stage_checks global_route
write_hold_report global_route_hold $hold_area
report_design_area > $reports/global_route_area.txt
set report [open $reports/global_route.txt w]
puts $report "input_diodes $diodes"
puts $report "overflow $overflow"
puts $report "antenna_violations [check_antennas]"
close $report

write_db $::env(FLOW_OUTPUT)

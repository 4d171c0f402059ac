# Carrier partition: timing repair and legal placement

source flow/carrier/load.tcl

# Port buffers at their pins
# Global placement draws the port buffers towards their logic, up to 1.8 mm
# from the pins, which leaves the top driving that wire. Each buffer that is
# a port's only cell goes back beside its pin and stays there, and the long
# wires behind it get repeaters.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer isFixed]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] <= [$core xMin]} {
        set x [$core xMin]
    } else {
        set x [expr {[$core xMax] - [[$buffer getMaster] getWidth]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
    incr moved
}
detailed_placement
foreach buffer $port_buffers {
    $buffer setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -report_file_name $reports/detail_place_placement.rpt

estimate_parasitics -placement
write_stage_checks detail_place
report_design_area > $reports/detail_place_area.txt
set report [open $reports/detail_place.txt w]
puts $report "port_buffers_moved $moved"
close $report

# Grid with the placed cells
write_grid_checks detail_place_grid

write_db $::env(FLOW_OUTPUT)
write_def $::env(BUILD)/carrier/detail_place.def
write_verilog $::env(BUILD)/carrier/detail_place.v

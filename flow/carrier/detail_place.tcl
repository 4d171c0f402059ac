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

# Buffer trees of global placement
# Timing-driven placement buffers nets for fanout, slew and load while its
# cells still lie clumped. With rebuild_placement_trees, each such tree is
# taken out, with the scan stage's repair cells in it, and the repair below
# builds it again on the legal placement. A tree with a sink of the other
# polarity keeps its inverters, which are logic, and the trees on port nets
# or behind port buffers stay, since they carry the reset, scan_en and the
# boundary paths.
set rebuilt_trees 0
set rebuilt_cells 0
if {[info exists rebuild_placement_trees] && $rebuild_placement_trees} {
    proc tree_output {inst} {
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed]
            || ![regexp {^(rebuffer|fanout|load_slew)} [$inst getName]]
            || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return NULL
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    set roots {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[tree_output $driver] eq "NULL" && ($driver eq "NULL" || ![$driver isFixed])} {
            lappend roots $net
        }
    }

    foreach root $roots {
        set cells {}
        set sinks {}
        set kept 0
        set pending [list [list $root 0]]
        while {[llength $pending]} {
            lassign [lindex $pending 0] net parity
            set pending [lrange $pending 1 end]
            if {$net ne $root && [llength [$net getBTerms]]} {
                set kept 1
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set output [tree_output $inst]
                if {$output eq "NULL"} {
                    lappend sinks $iterm
                    set kept [expr {$kept || $parity}]
                    continue
                }
                lappend cells [list $inst $output]
                if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
                    lappend pending [list $output [expr {!$parity}]]
                } else {
                    lappend pending [list $output $parity]
                }
            }
        }
        if {![llength $cells] || $kept} {
            continue
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $root
        }
        foreach cell $cells {
            lassign $cell inst output
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        incr rebuilt_trees
        incr rebuilt_cells [llength $cells]
    }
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
if {[info exists rebuild_placement_trees]} {
    puts $report "rebuilt_trees $rebuilt_trees"
    puts $report "rebuilt_tree_cells $rebuilt_cells"
}
close $report

# Grid with the placed cells
write_grid_checks detail_place_grid

write_db $::env(FLOW_OUTPUT)
write_def $::env(BUILD)/carrier/detail_place.def
write_verilog $::env(BUILD)/carrier/detail_place.v

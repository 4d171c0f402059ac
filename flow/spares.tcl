# Spare cells: groups on a grid, inputs tied low, outputs open

# Group
# Cells in the order that they fill a group's two rows. A kind that appears
# twice gets an index in its instance name.
if {![info exists spare_group]} {
    set spare_group {
        flop sg13g2_sdfrbpq_1
        xor sg13g2_xor2_1
        xnor sg13g2_xnor2_1
        and sg13g2_and2_1
        nand sg13g2_nand2_1
        nor sg13g2_nor2_1
        mux sg13g2_mux2_1
        delay sg13g2_dlygate4sd3_1
        inverter sg13g2_inv_1
        diode sg13g2_antennanp
        diode sg13g2_antennanp
    }
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_cells {}
set counts [dict create]
foreach {kind master_name} $spare_group {
    dict incr counts $kind
}
set seen [dict create]
foreach {kind master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cell $master_name is in no library"
    }
    set suffix $kind
    if {[dict get $counts $kind] > 1} {
        dict incr seen $kind
        set suffix ${kind}_[expr {[dict get $seen $kind] - 1}]
    }
    lappend spare_cells [list $suffix $kind $master]
}

# Tied pins
# Every signal input of a gate, and the flop's D alone, since its clock,
# reset, scan enable and scan input join the level's nets.
proc spare_tied_pins {kind master} {
    if {$kind eq "diode"} {
        return {}
    }
    if {$kind eq "flop"} {
        return D
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set tied_count 0
foreach cell $spare_cells {
    lassign $cell suffix kind master
    incr tied_count [llength [spare_tied_pins $kind $master]]
}
set ties_per_group [expr {int(ceil(double($tied_count) / $spare_tie_fanout))}]
set tie_master [$db findMaster $spare_tie_master]
for {set index 0} {$index < $ties_per_group} {incr index} {
    lappend spare_cells [list tie_$index tie $tie_master]
}

# Level nets of the spare flops
# The clock is the port's own net, so spare flops are full-rate sinks of the
# tree. Reset and scan enable are the nets that most scan flops take.
set scan_masters [lsort -unique [lmap {plain scan} $scan_twins {set scan}]]

# Cell that drives a net, through any buffers that placement put on it, so
# that a tied pin behind a buffer tree is still seen as tied
proc spare_root_master {net} {
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return {}
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            return $master
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return $master
        }
    }
}

proc spare_common_net {pin masters} {
    global block
    set loads [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![string match sg13g2_tie* [spare_root_master $net]]} {
            dict incr loads [$net getName]
        }
    }
    if {![dict size $loads]} {
        error "no scan flop has a $pin net to share with the spare flops"
    }
    set best {}
    dict for {name count} $loads {
        if {$best eq {} || $count > [dict get $loads $best]} {
            set best $name
        }
    }
    return [$block findNet $best]
}
set spare_clock [[$block findBTerm clk] getNet]
if {$spare_clock eq "NULL"} {
    error "the clock port has no net for the spare flops"
}
set spare_reset [spare_common_net RESET_B $scan_masters]
set spare_scan_enable [spare_common_net SCE $scan_masters]

# Footprint
# The cells share two rows. Each goes into the first row while that stays
# within half of the group's width, and into the second otherwise.
set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    break
}
set group_width 0
foreach cell $spare_cells {
    incr group_width [[lindex $cell 2] getWidth]
}
set half_width [expr {int(ceil(double($group_width) / 2 / $site_width)) * $site_width}]
set layout {}
set filled {0 0}
foreach cell $spare_cells {
    set width [[lindex $cell 2] getWidth]
    set line [expr {[lindex $filled 0] + $width <= $half_width ? 0 : 1}]
    lappend layout [list {*}$cell $line [lindex $filled $line]]
    lset filled $line [expr {[lindex $filled $line] + $width}]
}
set footprint_width [tcl::mathfunc::max {*}$filled]

# Keep-outs
# Macros with a halo, every blockage whatever its density, fixed cells, and
# the groups already placed.
if {![info exists spare_macro_halo_um]} {
    set spare_macro_halo_um 10.0
}
set spare_halo [expr {round($spare_macro_halo_um * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
            [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
    } elseif {[$inst isFixed]} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
            return 1
        }
    }
    return 0
}

# Rows by height, each a list of pieces
set pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc spare_row_piece {pieces y x1 x2} {
    if {![dict exists $pieces $y]} {
        return {}
    }
    foreach piece [dict get $pieces $y] {
        lassign $piece left right orient
        if {$left <= $x1 && $x2 <= $right} {
            return $piece
        }
    }
    return {}
}

# Grid
# The region defaults to the core. Its pitch is rounded so that a whole
# number of grid cells fills it, and each group starts from a cell's centre.
set core [$block getCoreArea]
set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {[info exists spare_region_um]} {
    lassign $spare_region_um x1 y1 x2 y2
    set region [list [expr {max([$core xMin], round($x1 * $dbu))}] [expr {max([$core yMin], round($y1 * $dbu))}] \
        [expr {min([$core xMax], round($x2 * $dbu))}] [expr {min([$core yMax], round($y2 * $dbu))}]]
}
lassign $region region_left region_bottom region_right region_top
lassign $spare_pitch_um pitch_x_um pitch_y_um
set columns [expr {max(1, round(double($region_right - $region_left) / ($pitch_x_um * $dbu)))}]
set lines [expr {max(1, round(double($region_top - $region_bottom) / ($pitch_y_um * $dbu)))}]
set pitch_x [expr {($region_right - $region_left) / double($columns)}]
set pitch_y [expr {($region_top - $region_bottom) / double($lines)}]

# Group places
# A grid point in a keep-out moves to the nearest legal place within one
# pitch. A place within half a pitch of a group already placed adds nothing
# to the spacing, so that point is dropped, as is one with no legal place.
set search [expr {round(max($pitch_x, $pitch_y))}]
set step [expr {10 * $site_width}]
set footprint_height [expr {2 * $row_height}]
set places {}
set dropped {}
for {set line_index 0} {$line_index < $lines} {incr line_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set centre_x [expr {round($region_left + ($column + 0.5) * $pitch_x)}]
        set centre_y [expr {round($region_bottom + ($line_index + 0.5) * $pitch_y)}]
        set candidates {}
        foreach y [dict keys $pieces] {
            set dy [expr {abs($y + $row_height - $centre_y)}]
            if {$dy > $search || ![dict exists $pieces [expr {$y + $row_height}]]} {
                continue
            }
            for {set dx [expr {-$search}]} {$dx <= $search} {set dx [expr {$dx + $step}]} {
                lappend candidates [list [expr {abs($dx) + $dy}] [expr {round($centre_x + $dx - $footprint_width / 2)}] $y]
            }
        }
        set found {}
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y
            set lower [spare_row_piece $pieces $y $x [expr {$x + $footprint_width}]]
            if {$lower eq {}} {
                continue
            }
            set x [expr {[lindex $lower 0] + (($x - [lindex $lower 0] + $site_width - 1) / $site_width) * $site_width}]
            set box [list $x $y [expr {$x + $footprint_width}] [expr {$y + $footprint_height}]]
            if {$x < $region_left || [lindex $box 2] > $region_right || $y < $region_bottom || [lindex $box 3] > $region_top} {
                continue
            }
            set upper [spare_row_piece $pieces [expr {$y + $row_height}] $x [lindex $box 2]]
            if {$upper eq {} || [lindex $box 2] > [lindex $lower 1] || [spare_overlaps $box $keepouts]} {
                continue
            }
            set found [list $x $y [lindex $lower 2] [lindex $upper 2]]
            break
        }
        if {$found eq {}} {
            lappend dropped [list $column $line_index none]
            continue
        }
        lassign $found x y
        set near 0
        foreach place $places {
            lassign $place other_x other_y
            if {abs($other_x - $x) < $pitch_x / 2 && abs($other_y - $y) < $pitch_y / 2} {
                set near 1
            }
        }
        if {$near} {
            lappend dropped [list $column $line_index near]
            continue
        }
        lappend places $found
        lappend keepouts [list $x $y [expr {$x + $footprint_width}] [expr {$y + $footprint_height}]]
    }
}
if {![llength $places]} {
    error "no spare group found a legal place"
}

# Cells
# Spare gates, diodes, ties and tie nets are dont_touch, so that no repair,
# tree builder or hold fix takes them. The flop is not: the tree builder
# must be free to drive it as one of its sinks.
set group 0
set spare_area 0
foreach place $places {
    lassign $place x y lower_orient upper_orient
    set tie_nets {}
    for {set index 0} {$index < $ties_per_group} {incr index} {
        lappend tie_nets [odb::dbNet_create $block spare_${group}_tie_${index}_net]
    }
    set tied 0
    foreach entry $layout {
        lassign $entry suffix kind master line offset
        set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
        $inst setOrient [expr {$line ? $upper_orient : $lower_orient}]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height}]
        $inst setPlacementStatus FIRM
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        if {$kind eq "tie"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect [lindex $tie_nets [string range $suffix 4 end]]
                }
            }
        }
        foreach pin [spare_tied_pins $kind $master] {
            [$inst findITerm $pin] connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
            incr tied
        }
        # SCD stays open until the chains are stitched.
        if {$kind eq "flop"} {
            [$inst findITerm CLK] connect $spare_clock
            [$inst findITerm RESET_B] connect $spare_reset
            [$inst findITerm SCE] connect $spare_scan_enable
        } else {
            $inst setDoNotTouch 1
        }
    }
    foreach tie_net $tie_nets {
        $tie_net setDoNotTouch 1
    }
    incr group
}
global_connect

# Spare report
set report [open $reports/spares.txt w]
puts $report "spare_groups $group"
puts $report "spare_groups_dropped [llength $dropped]"
puts $report "spare_grid $columns $lines"
puts $report [format "spare_pitch_um %.2f %.2f" [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
puts $report "spare_cells_per_group [llength $layout]"
puts $report [format "spare_area_um2 %.1f" [expr {$spare_area / $dbu / $dbu}]]
puts $report "spare_flop_nets [$spare_clock getName] [$spare_reset getName] [$spare_scan_enable getName]"
set group 0
foreach place $places {
    lassign $place x y
    puts $report [format "group %d %.2f %.2f" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr group
}
foreach entry $dropped {
    puts $report "dropped [join $entry]"
}
close $report

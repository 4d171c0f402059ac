# Libraries, design and constraints at the start of each stage

source flow/carrier/settings.tcl

# Settings of a later release over those of release 1.0
if {[info exists ::env(FLOW_RELEASE)]} {
    source flow/carrier/$::env(FLOW_RELEASE).tcl
}
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)
set reports $::env(BUILD)/carrier/reports
file mkdir $reports

# Libraries of the stage's corner
# Stages that repair hold read the slow and the fast corner as two corners of
# one session.
set corners [expr {$::env(FLOW_CORNER) eq "both" ? {slow fast} : [list $::env(FLOW_CORNER)]}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners liberty $::env(FLOW_CELL_LIBS) sram_corner $::env(FLOW_SRAM_CORNER) {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $liberty
    foreach macro $::env(FLOW_MACROS) {
        read_liberty {*}$scope $::env(KIT_SRAM_DIR)/lib/${macro}_${sram_corner}.lib
    }
}

# Netlist or checkpoint
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
    read_lef $::env(KIT_TECH_LEF)
    read_lef $::env(KIT_CELL_LEF)
    foreach macro $::env(FLOW_MACROS) {
        read_lef $::env(KIT_SRAM_DIR)/lef/$macro.lef
    }
    read_verilog $::env(FLOW_INPUT)
    link_design $design
} else {
    read_db $::env(FLOW_INPUT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints and wire estimates
# With the kit's extraction rules read, estimates foretell extraction.
# Once the clock tree stands, the port budgets count from its mean arrival.
set ::clock_tree_built [expr {[$block findInst ${trunk_prefix}_0] ne "NULL"}]
if {![info exists constraints]} {
    set constraints $::env(FLOW_SDC)
}
read_sdc $constraints
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_by_rules $extraction_rules

# Tie cells left without a load by the scan stages
proc remove_idle_ties {} {
    global block
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

# Supply checks
# One line a net, 0 when every shape and pin of it is joined.
proc write_grid_checks {name args} {
    global reports
    set report [open $reports/$name.txt w]
    foreach net {VDD VSS} {
        set faults $reports/${name}_$net.rpt
        file delete $faults
        if {[catch {check_power_grid -net $net -error_file $faults {*}$args} message]} {
            puts $report "unconnected_$net 1"
            puts $report "fault_$net [string map {"\n" " "} $message]"
        } else {
            puts $report "unconnected_$net 0"
        }
    }
    close $report
}

# Checks of a stage
# The checks file holds one name and value a line, for the flow's checks. Any
# line of the timer's endpoint check that is not understood is counted, and
# so is every supply pin of a cell that is on no supply net.
proc write_stage_checks {stage} {
    global reports block corners
    set paths $reports/${stage}_timing.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $paths
    report_checks -path_delay min -group_path_count 5 >> $paths
    check_setup -verbose -unconstrained_endpoints > $reports/${stage}_unconstrained.txt

    set unconstrained 0
    set unparsed 0
    set listing [open $reports/${stage}_unconstrained.txt]
    while {[gets $listing line] >= 0} {
        if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
            set unconstrained $count
        } elseif {![regexp {^\s+\S+$} $line] && [string trim $line] ne ""} {
            incr unparsed
        }
    }
    close $listing

    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                incr open_supplies
            }
        }
    }

    set sram_hold 1e9
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack]} {
                set sram_hold [expr {min($sram_hold, $slack)}]
            }
        }
    }

    set summary [open $reports/${stage}_checks.txt w]
    puts $summary [format "setup_wns_ns %.3f" [expr {min(0.0, [worst_slack -max])}]]
    puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
    puts $summary [format "setup_worst_slack_ns %.3f" [worst_slack -max]]
    puts $summary [format "hold_worst_slack_ns %.3f" [worst_slack -min]]
    if {[llength $corners] > 1} {
        foreach corner $corners {
            puts $summary [format "hold_worst_slack_ns_$corner %.3f" [worst_slack -min -scene $corner]]
        }
    }
    puts $summary [format "sram_input_hold_worst_slack_ns %.3f" $sram_hold]
    puts $summary "unconstrained_endpoints $unconstrained"
    puts $summary "unparsed_lines $unparsed"
    puts $summary "unconnected_supply_pins $open_supplies"
    close $summary
}

# Clock report
# Insertion runs from the clock port to each flop and SRAM clock pin, midway
# between its early and late arrival, and skew is the spread of those
# insertions. Clock gates are no sinks here. The fanout of the clock network
# counts every net from the port down to the sinks.
proc write_clock_report {name} {
    global reports corners block clock_gate_master
    set report [open $reports/$name.txt w]
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
        set insertions {}
        set latest 0.0
        set unparsed 0
        foreach pin [all_registers -clock_pins] {
            if {[get_property [get_property $pin instance] ref_name] eq $clock_gate_master} {
                continue
            }
            with_output_to_variable text {report_arrival {*}$scope -digits 6 $pin}
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                incr unparsed
                continue
            }
            lappend insertions [expr {($early + $late) / 2}]
            set latest [expr {max($latest, $late)}]
        }
        if {$unparsed || ![llength $insertions]} {
            error "clock report $name: $unparsed sinks without a readable arrival, [llength $insertions] with one, at $corner"
        }
        set insertions [lsort -real $insertions]
        puts $report "sinks_$corner [llength $insertions]"
        puts $report [format "insertion_min_ns_$corner %.3f" [lindex $insertions 0]]
        puts $report [format "insertion_max_ns_$corner %.3f" [lindex $insertions end]]
        puts $report [format "insertion_late_max_ns_$corner %.3f" $latest]
        puts $report [format "skew_ns_$corner %.3f" [expr {[lindex $insertions end] - [lindex $insertions 0]}]]
    }

    set fanout 0
    set clock_nets 0
    set pending [list [[$block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr clock_nets
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq $clock_gate_master || [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        set fanout [expr {max($fanout, $loads)}]
    }
    puts $report "clock_nets $clock_nets"
    puts $report "clock_max_fanout $fanout"
    close $report
}

# Hold repair
# Every end is repaired to the hold margin at both corners. The SRAM inputs
# get their larger margin as extra hold uncertainty at the SRAM clock pins,
# on top of the SDC's 0.05 ns, taken off again after the repair. Returns the
# area of the cells added.
proc repair_hold {} {
    global block dbu hold_margin sram_hold_margin
    set sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sram_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]
        }
    }
    set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $sram_clock_pins

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $hold_margin
    unset_clock_uncertainty -hold $sram_clock_pins

    set added 0.0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            set master [$inst getMaster]
            set added [expr {$added + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $added
}

# Hold cells against cell area
# A stage that repairs hold gives the area of its own cells, and all of the
# layout's are counted by the names that hold repair gives them.
proc write_hold_report {name {stage_area ""}} {
    global reports block dbu
    set cell_area 0.0
    set named_area 0.0
    set named 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr named
            set named_area [expr {$named_area + $area}]
        }
    }
    set report [open $reports/$name.txt w]
    if {$stage_area ne ""} {
        puts $report [format "stage_hold_area_um2 %.1f" $stage_area]
    }
    puts $report "hold_cells $named"
    puts $report [format "hold_cell_area_um2 %.1f" $named_area]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    puts $report [format "hold_cell_share_pct %.2f" [expr {100.0 * $named_area / $cell_area}]]
    close $report
}

# Libraries, design and constraints at the start of each stage

source flow/carrier/settings.tcl
set_thread_count $::env(THREADS)
set reports $::env(BUILD)/carrier/reports
file mkdir $reports

# Libraries of the stage's corner
foreach liberty $::env(FLOW_CELL_LIBS) {
    read_liberty $liberty
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $::env(KIT_SRAM_DIR)/lib/${macro}_$::env(FLOW_SRAM_CORNER).lib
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
if {![info exists constraints]} {
    set constraints $::env(FLOW_SDC)
}
read_sdc $constraints
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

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
    global reports block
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

    set summary [open $reports/${stage}_checks.txt w]
    puts $summary [format "setup_wns_ns %.3f" [expr {min(0.0, [worst_slack -max])}]]
    puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
    puts $summary [format "setup_worst_slack_ns %.3f" [worst_slack -max]]
    puts $summary [format "hold_worst_slack_ns %.3f" [worst_slack -min]]
    puts $summary "unconstrained_endpoints $unconstrained"
    puts $summary "unparsed_lines $unparsed"
    puts $summary "unconnected_supply_pins $open_supplies"
    close $summary
}

# One mode at one corner of the flat timing check

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

proc ns {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    format %.4f $value
}

# Lines of a report that match none of the patterns. The timer's own
# warnings may turn up inside any report, since it times on demand.
proc unparsed {text patterns} {
    lappend patterns {^\[WARNING [A-Z]+-\d+\] } {^Warning: }
    set lines {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        set known 0
        foreach pattern $patterns {
            if {[regexp $pattern $line]} {
                set known 1
                break
            }
        }
        if {!$known} {
            lappend lines $line
        }
    }
    return $lines
}

proc read_parasitics {top_spef partition_spef instances} {
    read_spef $top_spef
    foreach instance $instances {
        read_spef -path $instance $partition_spef
    }
}

# Net names that a SPEF file describes, without escapes
proc spef_nets {path} {
    set names {}
    set nets {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*D_NET (\S+)} $line -> name]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            dict set nets [string map {\\ {}} $name] 1
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
            dict set names $key $name
        }
    }
    close $file
    return $nets
}

# Nets of one level that its own file does not describe. Only nets with a
# driver and a load at that level count, which passes over constants and
# dangling nets. For the partition, the ports of the copy named by instance
# count as ends of its nets.
proc uncovered {nets covered {instance ""}} {
    set drives {output bidirect tristate inout}
    set missing {}
    foreach net $nets {
        set name [string map {\\ {}} [get_full_name $net]]
        set ends 0
        set driven 0
        foreach pin [get_pins -quiet -of_objects $net] {
            incr ends
            if {[get_property $pin direction] in $drives} {
                set driven 1
            }
        }
        if {$instance eq ""} {
            foreach port [get_ports -quiet -of_objects $net] {
                incr ends
                if {[get_property $port direction] ne "output"} {
                    set driven 1
                }
            }
        } else {
            set name [string range $name [string length $instance/] end]
            set port [get_pins -quiet $instance/$name]
            if {$port ne ""} {
                incr ends
                if {[get_property $port direction] ne "output"} {
                    set driven 1
                }
            }
        }
        if {$driven && $ends >= 2 && ![dict exists $covered $name]} {
            lappend missing [get_full_name $net]
        }
    }
    return $missing
}

# Design-wide derates of the constraints as the timer holds them, by side
# and kind of delay
proc derates {path} {
    set found {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![string match "set_timing_derate *" $line]} {
            continue
        }
        set words [lrange $line 1 end]
        if {[lsearch -glob $words {\[*}] >= 0 || [lsearch -glob $words {*]}] >= 0} {
            continue
        }
        set side [expr {"-early" in $words ? "early" : "late"}]
        set kinds [lmap kind {cell net} {expr {"-${kind}_delay" in $words ? $kind : [continue]}}]
        if {![llength $kinds]} {
            set kinds {cell net}
        }
        if {[llength [lsearch -all -regexp $words {^-(rise|fall|clock|data|cell_check)$}]]} {
            continue
        }
        foreach kind $kinds {
            dict set found ${side}_$kind [lindex $words end]
        }
    }
    close $file
    return $found
}

proc loads_of {net} {
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            incr loads
        }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

proc block_of {name instances} {
    foreach instance $instances {
        if {[string first $instance/ $name] == 0} {
            return $instance
        }
    }
    return top
}

proc write_arrival {table kind name edge pin instances {reference ""}} {
    set early [ns [get_property $pin arrival_min_$edge]]
    set late [ns [get_property $pin arrival_max_$edge]]
    puts $table [join [list $kind [block_of $name $instances] $name $edge $early $late $reference] \t]
}

proc run_session {} {
    set out [setting FLAT_SESSION_OUT]
    file mkdir $out
    if {[info commands set_thread_count] ne ""} {
        set_thread_count [setting THREADS]
    }

    # Libraries of the corner
    foreach liberty [setting FLAT_LIBERTY] {
        read_liberty [readable $liberty]
    }

    # Both levels, linked flat
    # No view of the partition is read, so every copy is linked from the
    # partition's netlist, and a cell that no library holds stops the run.
    set top [setting FLAT_TOP]
    set partition [setting FLAT_PARTITION]
    read_verilog [readable [setting FLAT_TOP_NETLIST]]
    read_verilog [readable [setting FLAT_PARTITION_NETLIST]]
    if {![link_design -no_black_boxes $top]} {
        error "$top does not link from the two netlists and the corner's libraries"
    }

    set expected [lsort [setting FLAT_PARTITION_INSTANCES]]
    set instances [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $partition"] {get_full_name $cell}]]
    if {$instances ne $expected} {
        error "the instances of $partition are {$instances}, expected {$expected}"
    }
    foreach instance $instances {
        if {![get_property [get_cells $instance] is_hierarchical]} {
            error "$instance is linked as a library cell, not from the partition's netlist"
        }
    }

    # Parasitics
    # Each level's file is read before the constraints, so that the port
    # budgets see the real tree, and again after them, because a load that
    # the SDC sets reaches the timer only through a fresh read.
    set top_spef [readable [setting FLAT_TOP_SPEF]]
    set partition_spef [readable [setting FLAT_PARTITION_SPEF]]
    read_parasitics $top_spef $partition_spef $instances

    # Constraints of the mode
    set ::clock_tree_built 1
    read_sdc [readable [setting FLAT_SDC]]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_parasitics $top_spef $partition_spef $instances
    write_sdc $out/constraints.sdc
    set derated [derates $out/constraints.sdc]

    # Drivers without parasitics
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set stray [unparsed $text {{^Found \d+ (partially )?unannotated drivers\.$} {^\s+\S+$}}]
    if {[llength $stray]} {
        error "unparsed line of the annotation report: [lindex $stray 0]"
    }
    set missing {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "the annotation report names $name, which is no pin or port"
        }
        if {$net ne "" && [loads_of $net]} {
            lappend missing $name
        }
    }

    # Coverage of each level's file
    # The timer takes a net that crosses the boundary as annotated when
    # either level's file holds a part of it, so each level's nets are looked
    # up in that level's own file. All copies share the partition's file, so
    # the first copy stands for them.
    lappend missing {*}[uncovered [get_nets *] [spef_nets $top_spef]]
    set first [lindex $instances 0]
    lappend missing {*}[uncovered [get_nets $first/*] [spef_nets $partition_spef] $first]
    set missing [lsort -unique $missing]
    set listing [open $out/unannotated.txt w]
    puts -nonewline $listing [join [lmap name $missing {string cat $name \n}] ""]
    close $listing

    # Unconstrained endpoints
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set stray [unparsed $text {{^(Warning: )?There (are|is) \d+ unconstrained endpoints?\.?$} {^\s+\S+$}}]
    if {[llength $stray]} {
        error "unparsed line of check_setup: [lindex $stray 0]"
    }
    set unconstrained 0
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained

    set summary [open $out/summary.txt w]
    puts $summary "mode [setting FLAT_MODE]"
    puts $summary "corner [setting FLAT_CORNER]"
    puts $summary "unannotated [llength $missing]"
    puts $summary "unconstrained_endpoints $unconstrained"
    foreach key {early_cell early_net late_cell late_net} {
        puts $summary "derate_$key [expr {[dict exists $derated $key] ? [dict get $derated $key] : "none"}]"
    }

    # Paths out of the reset synchronizer
    # The shift constraints drop the removal check at the synchronizer's two
    # flops on the grounds that nothing reads them while shifting, which holds
    # only while no path leaves the second stage in that mode.
    set synchronizer [get_pins -quiet [setting FLAT_SYNCHRONIZER]]
    if {[llength $synchronizer] != 1} {
        error "found [llength $synchronizer] clock pins of the reset synchronizer's last stage, expected 1"
    }
    set leaving [find_timing_paths -from $synchronizer -path_delay min_max -group_path_count 10 -endpoint_path_count 1]
    puts $summary "synchronizer_paths [llength $leaving]"

    # Partition ports but the clock
    set clock_port [setting FLAT_PARTITION_CLOCK_PORT]
    set boundary {}
    foreach instance $instances {
        foreach pin [get_pins -quiet $instance/*] {
            if {[get_full_name $pin] ne "$instance/$clock_port"} {
                lappend boundary $pin
            }
        }
    }
    if {![llength $boundary]} {
        error "the partition copies have no ports"
    }

    # Slack
    set paths [open $out/boundary.tsv w]
    foreach check [setting FLAT_CHECKS] {
        set side [dict get {setup max hold min} $check]
        if {![llength [find_timing_paths -path_delay $side -group_path_count 1]]} {
            error "no $check path is timed"
        }
        puts $summary "${check}_worst_ns [ns [worst_slack -$side]]"
        puts $summary "${check}_tns_ns [ns [total_negative_slack -$side]]"
        report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $out/$check.rpt

        set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $crossing]} {
            error "no $check path crosses the partition boundary"
        }
        puts $summary "${check}_boundary_worst_ns [ns [get_property [lindex $crossing 0] slack]]"
        foreach path $crossing {
            puts $paths [join [list $check [ns [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
        }
        report_checks -path_delay $side -through $boundary -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $out/${check}_boundary.rpt
    }
    close $paths

    # Every setup endpoint under a slack, for planning
    if {[info exists ::env(FLAT_ENDPOINT_SLACK_NS)] && "setup" in [setting FLAT_CHECKS]} {
        set limit [setting FLAT_ENDPOINT_SLACK_NS]
        set table [open $out/endpoints.tsv w]
        puts $table [join {slack_ns startpoint endpoint} \t]
        foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $limit -sort_by_slack] {
            puts $table [join [list [ns [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
        }
        close $table
    }

    # Clock arrivals
    set clocks [all_clocks]
    if {[llength $clocks] != 1} {
        error "the mode has [llength $clocks] clocks, and the arrival table takes one"
    }
    set clock [lindex $clocks 0]
    puts $summary "clock [get_name $clock]"
    set table [open $out/arrivals.tsv w]
    puts $table [join {kind block pin edge early_ns late_ns reference} \t]

    foreach source [get_property $clock sources] {
        write_arrival $table source [get_full_name $source] rise $source $instances
    }

    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {![get_property [get_property $cell liberty_cell] is_memory] && ![get_property $cell is_clock_gate]} {
                write_arrival $table flop [get_full_name $pin] $edge $pin $instances
            }
        }
    }

    set sram_clock_pins {A_CLK B_CLK}
    set memories {}
    foreach lib_cell [get_lib_cells */*] {
        if {[get_property $lib_cell is_memory]} {
            lappend memories [get_name $lib_cell]
        }
    }
    foreach memory [lsort -unique $memories] {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $memory"] {
            foreach name $sram_clock_pins {
                set pin [get_pins -quiet [get_full_name $cell]/$name]
                if {$pin ne ""} {
                    write_arrival $table sram [get_full_name $pin] rise $pin $instances
                }
            }
        }
    }

    # The timer has no arrival at a module's port, so each partition's clock
    # port is read at the cell inside that the clock reaches first from it.
    foreach instance $instances {
        set port $instance/$clock_port
        if {[get_pins -quiet $port] eq ""} {
            error "$instance has no port $clock_port"
        }
        set first {}
        set first_late 0
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port]] {
            set name [get_full_name $pin]
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"
                    || [string first $instance/ $name] != 0} {
                continue
            }
            set late [get_property $pin arrival_max_rise]
            if {[string is double -strict $late] && ($first eq "" || $late < $first_late)} {
                set first $pin
                set first_late $late
            }
        }
        if {$first eq ""} {
            error "the clock reaches no cell inside $instance from $port"
        }
        write_arrival $table port $port rise $first $instances [get_full_name $first]
    }
    close $table

    puts $summary "complete 1"
    close $summary
}

if {[catch run_session message]} {
    puts "Error: flat timing session: $message"
    puts $::errorInfo
    exit 1
}
puts "flat timing session finished"

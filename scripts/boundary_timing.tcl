# Worst slack across the partition boundary by port group in one mode and
# corner, with the partition's timing model in each copy or with both levels
# flat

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

# Port groups of the partition's constraints
# Bus ports are named without their index. The clock and the two mode pins,
# which the top holds by case analysis, belong to no group.
set port_groups {
    queue   {q_valid q_data q_nbytes q_sop q_eop q_tag}
    control {modcod_valid modcod_value cfg_rd_valid cfg_rd_addr close_ready}
    reset   {rst_n}
    loop    {credit credit_setting overhead_valid overhead_bytes overhead_setting setting_switch switch_old_bytes}
    stall   {q_stall}
    reply   {close_request cfg_rd_ack cfg_rd_data}
    frame   {m_frame_tdata m_frame_tkeep m_frame_tuser m_frame_tlast m_frame_tvalid m_frame_tready}
    scan    {scan_in scan_out}
}
set ungrouped_ports {clk scan_en test_mode}

proc read_parasitics {view top_spef partition_spef instances} {
    read_spef $top_spef
    if {$view eq "flat"} {
        foreach instance $instances {
            read_spef -path $instance $partition_spef
        }
    }
}

# {group {direction pins}} of one copy
proc group_pins {instance} {
    global port_groups ungrouped_ports
    set found {}
    foreach pin [get_pins -quiet $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        set base [regsub {\[\d+\]$} $port ""]
        if {$base in $ungrouped_ports} {
            continue
        }
        set group ""
        foreach {name bases} $port_groups {
            if {$base in $bases} {
                set group $name
            }
        }
        if {$group eq ""} {
            error "$instance/$port is in no port group"
        }
        set direction [dict get {input in output out} [get_property $pin direction]]
        dict lappend found $group $direction $pin
    }
    foreach {name bases} $port_groups {
        if {![dict exists $found $name]} {
            error "no port of $instance is in the group $name"
        }
    }
    set groups {}
    dict for {group pins} $found {
        set by_direction {}
        foreach {direction pin} $pins {
            dict lappend by_direction $direction $pin
        }
        dict set groups $group $by_direction
    }
    return $groups
}

# The boundary pin where a path enters or leaves the copy: in the model the
# pin itself, flat the port net of the leaf pin just inside.
proc crossing {path instance direction view} {
    set names {}
    foreach point [get_property $path points] {
        lappend names [get_full_name [get_property $point pin]]
    }
    set found ""
    foreach before [lrange $names 0 end-1] after [lrange $names 1 end] {
        set inside_before [expr {[string first $instance/ $before] == 0}]
        set inside_after [expr {[string first $instance/ $after] == 0}]
        if {$direction eq "in" && !$inside_before && $inside_after} {
            set found $after
            break
        }
        if {$direction eq "out" && $inside_before && !$inside_after} {
            set found $before
        }
    }
    if {$found eq ""} {
        return -
    }
    if {$view eq "flat"} {
        return [get_full_name [get_nets -of_objects [get_pins $found]]]
    }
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

# Drivers without parasitics that drive a load
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) (?:partially )?unannotated drivers} $text]} {
        error "the annotation report has no count of drivers"
    }
    set count 0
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
            incr count
        }
    }
    return $count
}

# Reference register that the model view's port budgets counted from
proc model_reference {table mode corner} {
    set file [open [readable $table]]
    set lines [split [read $file] \n]
    close $file
    set found {}
    foreach line $lines {
        if {[regexp {^# (\S+) (.*)$} $line -> name value]} {
            dict lappend found $name $value
        }
    }
    foreach {name expected} [list view model mode $mode corner $corner complete 1] {
        if {![dict exists $found $name] || [dict get $found $name] ne [list $expected]} {
            error "$table is no finished model table of $mode at $corner"
        }
    }
    if {![dict exists $found reference_pin] || [llength [dict get $found reference_pin]] != 1} {
        error "$table has no single reference_pin line"
    }
    set pin [lindex [dict get $found reference_pin] 0]
    if {$pin eq "none"} {
        error "the model view counted its port budgets from no register"
    }
    return $pin
}

# Copy of the constraints whose port budgets count from the given register
proc pinned_constraints {source pin target} {
    set file [open $source]
    set text [read $file]
    close $file
    set escaped [string map {\\ \\\\ & \\&} $pin]
    set words "\[list -clock \\1 -reference_pin \[get_pins {$escaped}\]\]"
    set count [regsub -all {\[at_mean_arrival\s+([^\s\]]+)\]} $text $words text]
    if {!$count} {
        error "$source sets no port budget from the mean clock arrival"
    }
    set file [open $target w]
    puts -nonewline $file $text
    close $file
    return $target
}

proc worst_path {pins side} {
    set worst {}
    set worst_slack 1e30
    foreach path [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && $slack < $worst_slack} {
            set worst $path
            set worst_slack $slack
        }
    }
    return $worst
}

proc run_session {} {
    set started [clock milliseconds]
    set view [setting BOUNDARY_VIEW]
    if {$view ni {model flat}} {
        error "BOUNDARY_VIEW is $view, not model or flat"
    }
    set out [setting BOUNDARY_OUT]
    file mkdir $out
    if {[info commands set_thread_count] ne ""} {
        set_thread_count [setting THREADS]
    }

    # Libraries of the corner
    # The model stands in for the partition's netlist, so it is read only
    # for the model view.
    set liberty [setting BOUNDARY_LIBERTY]
    if {$view eq "model"} {
        lappend liberty [setting BOUNDARY_MODEL]
    }
    foreach file $liberty {
        read_liberty [readable $file]
    }

    # Netlists
    set top [setting BOUNDARY_TOP]
    set partition [setting BOUNDARY_PARTITION]
    read_verilog [readable [setting BOUNDARY_TOP_NETLIST]]
    if {$view eq "flat"} {
        read_verilog [readable [setting BOUNDARY_PARTITION_NETLIST]]
    }
    if {![link_design -no_black_boxes $top]} {
        error "$top does not link for the $view view"
    }
    set expected [lsort [setting BOUNDARY_INSTANCES]]
    set instances [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $partition"] {get_full_name $cell}]]
    if {$instances ne $expected} {
        error "the instances of $partition are {$instances}, expected {$expected}"
    }
    set hierarchical [expr {$view eq "flat"}]
    foreach instance $instances {
        if {[get_property [get_cells $instance] is_hierarchical] != $hierarchical} {
            error "$instance is not linked as the $view view asks"
        }
    }

    # Parasitics around the constraints, as in the flat timing check
    set top_spef [readable [setting BOUNDARY_TOP_SPEF]]
    set partition_spef ""
    if {$view eq "flat"} {
        set partition_spef [readable [setting BOUNDARY_PARTITION_SPEF]]
    }
    # Port budgets
    # The SDC counts them from the register nearest the mean clock arrival.
    # The flat view also sees the partitions' registers, whose earlier clock
    # moves that mean, so it reads a copy of the SDC that names the model
    # view's register instead. Both views then share one reference.
    set mode [setting BOUNDARY_MODE]
    set corner [setting BOUNDARY_CORNER]
    set sdc [readable [setting BOUNDARY_SDC]]
    set imposed ""
    if {$view eq "flat"} {
        set imposed [model_reference [setting BOUNDARY_REFERENCE] $mode $corner]
        set sdc [pinned_constraints $sdc $imposed $out/pinned.sdc]
    }
    read_parasitics $view $top_spef $partition_spef $instances
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    read_parasitics $view $top_spef $partition_spef $instances
    write_sdc $out/constraints.sdc

    set file [open $out/constraints.sdc]
    set text [read $file]
    close $file
    set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
    set reference none
    if {[llength $references] > 1} {
        error "the constraints count the port budgets from [llength $references] registers"
    }
    regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference
    if {$imposed ne "" && $reference ne $imposed} {
        error "the flat view counts the port budgets from $reference, not from $imposed"
    }
    set reference_late none
    set reference_early none
    if {$reference ne "none"} {
        set reference_late [ns [get_property [get_pins $reference] arrival_max_rise]]
        set reference_early [ns [get_property [get_pins $reference] arrival_min_rise]]
    }

    # Mean register clock arrival that each view would count from
    set clocks [get_clocks *]
    if {[llength $clocks] != 1} {
        error "the $mode constraints define [llength $clocks] clocks, expected one"
    }
    set mean_arrival [ns [mean_clock_arrival [get_name [lindex $clocks 0]]]]

    set unannotated [unannotated_drivers]

    # Slack of each copy's groups
    set table [open $out/boundary.tsv w]
    puts $table "# view $view"
    puts $table "# mode $mode"
    puts $table "# corner $corner"
    puts $table "# unannotated_drivers $unannotated"
    puts $table "# reference_pin $reference"
    puts $table "# reference_arrival_ns $reference_early $reference_late"
    puts $table "# mean_clock_arrival_ns $mean_arrival"
    if {$view eq "model"} {
        foreach instance $instances {
            set clock_pin [get_pins $instance/clk]
            puts $table "# clock_arrival_ns $instance [ns [get_property $clock_pin arrival_min_rise]] [ns [get_property $clock_pin arrival_max_rise]]"
        }
    }
    puts $table [join {copy group direction check slack_ns pin startpoint endpoint} \t]

    # Full reports are written for the first copy only, since each one
    # times the design again.
    set paths [open $out/paths.rpt w]
    foreach instance $instances {
        dict for {group directions} [group_pins $instance] {
            dict for {direction pins} $directions {
                foreach check [setting BOUNDARY_CHECKS] {
                    set side [dict get {setup max hold min} $check]
                    set path [worst_path $pins $side]
                    if {$path eq ""} {
                        puts $table [join [list $instance $group $direction $check none - - -] \t]
                        continue
                    }
                    puts $table [join [list $instance $group $direction $check [ns [get_property $path slack]] \
                        [crossing $path $instance $direction $view] [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]]] \t]
                    if {$instance eq [lindex $instances 0]} {
                        puts $paths "$instance $group $direction $check"
                        with_output_to_variable report {
                            report_checks -path_delay $side -through $pins -group_path_count 1 \
                                -format full_clock_expanded -fields {slew cap} -digits 3
                        }
                        puts $paths $report
                    }
                }
            }
        }
    }
    close $paths
    puts $table "# seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]"
    puts $table "# complete 1"
    close $table
}

if {[catch run_session message]} {
    puts "Error: boundary timing session: $message"
    puts $::errorInfo
    exit 1
}
puts "boundary timing session finished"

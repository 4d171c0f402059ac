# Worst slack of one level in one mode and corner, from the hand-off folder
# alone, as a chip's timing tool would read it
#
# The netlist, parasitics, constraints and partition views come from the
# hand-off folder, and the only other files are the cell and SRAM libraries.
# A constraint file that reads any file outside the folder stops the session.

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

proc under {path folders} {
    set full [file normalize $path]
    foreach folder $folders {
        if {[string first [file normalize $folder]/ $full] == 0} {
            return 1
        }
    }
    return 0
}

proc handed_off {path} {
    if {![under $path [list $::handoff_folder]]} {
        error "$path is not in the hand-off folder $::handoff_folder"
    }
    return [readable $path]
}

# Source guard
# read_sdc and include reach the file through the timer's include_file, and
# a constraint file could also call source itself. Both stop on a file
# outside the hand-off folder.
proc guard_reads {} {
    rename ::source ::handoff_source
    proc ::source {args} {
        set path [lindex $args end]
        if {![under $path [list $::handoff_folder]]} {
            error "source of $path, which is outside the hand-off folder"
        }
        uplevel 1 [list ::handoff_source {*}$args]
    }
    rename ::sta::include_file ::sta::handoff_include_file
    proc ::sta::include_file {path echo verbose} {
        if {![under $path [list $::handoff_folder]]} {
            error "read of $path, which is outside the hand-off folder"
        }
        uplevel 1 [list ::sta::handoff_include_file $path $echo $verbose]
    }
    if {[info commands ::include_file] ne ""} {
        rename ::include_file {}
        interp alias {} ::include_file {} ::sta::include_file
    }
}

proc ns {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    format %.6f $value
}

# {check {slack endpoint}} of the worst path of each check type
proc worst_by_check {side} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set check [string map {" " _} [$end check_role]]
        set slack [get_property $end slack]
        if {![dict exists $found $check] || $slack < [lindex [dict get $found $check] 0]} {
            dict set found $check [list $slack [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

proc run_session {} {
    set started [clock milliseconds]
    set ::handoff_folder [file normalize [setting HANDOFF_FOLDER]]
    set out [setting HANDOFF_TIMING_OUT]
    file mkdir $out
    sta::set_thread_count [setting THREADS]
    guard_reads

    # Libraries
    # The kit's cells and SRAMs, and for the top the partition's own view
    # from the hand-off folder
    set library_folders [setting HANDOFF_LIBRARY_FOLDERS]
    foreach liberty [setting HANDOFF_TIMING_LIBERTY] {
        if {![under $liberty [concat [list $::handoff_folder] $library_folders]]} {
            error "$liberty is neither in the hand-off folder nor in the library folders"
        }
        read_liberty [readable $liberty]
    }

    set top [setting HANDOFF_TIMING_TOP]
    read_verilog [handed_off [setting HANDOFF_TIMING_NETLIST]]
    if {![link_design -no_black_boxes $top]} {
        error "$top does not link from the hand-off netlist and the libraries"
    }

    # Parasitics and constraints
    # The SPEF is read again after the SDC, because a load that the SDC sets
    # reaches the timer only through a fresh read.
    set spef [handed_off [setting HANDOFF_TIMING_SPEF]]
    read_spef $spef
    read_sdc [handed_off [setting HANDOFF_TIMING_SDC]]
    read_spef $spef
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    set_cmd_units -time ns -capacitance fF -resistance kohm
    write_sdc -no_timestamp -digits 6 $out/constraints.sdc

    # Worst slack of each check
    set table [open $out/slack.tsv w]
    puts $table "# level $top"
    puts $table "# mode [setting HANDOFF_TIMING_MODE]"
    puts $table "# corner [setting HANDOFF_TIMING_CORNER]"
    puts $table [join {check slack_ns endpoint} \t]
    puts $table [join [list worst_setup [ns [worst_slack -max]] -] \t]
    puts $table [join [list worst_hold [ns [worst_slack -min]] -] \t]
    foreach side {max min} {
        dict for {check worst} [worst_by_check $side] {
            lassign $worst slack endpoint
            puts $table [join [list $check [ns $slack] $endpoint] \t]
        }
    }
    puts $table "# seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]"
    puts $table "# complete 1"
    close $table
}

if {[catch run_session message]} {
    puts "Error: hand-off timing session: $message"
    puts $::errorInfo
    exit 1
}
puts "hand-off timing session finished"

# Flat timing of the top with every partition copy, by mode and corner

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc read_summary {path} {
    set found {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\w+) (\S+)$} $line -> key value]} {
            close $file
            error "unparsed line in $path: $line"
        }
        dict set found $key $value
    }
    close $file
    return $found
}

proc first_error {log} {
    set file [open $log]
    set text [read $file]
    close $file
    if {[regexp -line {^Error: .*$} $text line]} {
        return $line
    }
    return "no error message"
}

proc run_check {} {
    set out [setting FLAT_OUT]
    set timeout [setting FLAT_TIMEOUT]
    if {![string is double -strict $timeout] || $timeout <= 0} {
        error "FLAT_TIMEOUT is $timeout, not a time in seconds"
    }
    set session_script [file join [file dirname [file normalize [info script]]] flat_session.tcl]
    set corner(slow) [setting FLAT_CORNER_SLOW]
    set corner(fast) [setting FLAT_CORNER_FAST]
    foreach name {FLAT_PARTITION FLAT_PARTITION_CLOCK_PORT THREADS} {
        setting $name
    }
    puts "Flat timing of [setting FLAT_TOP] with [setting FLAT_PARTITION_INSTANCES]"
    puts "  netlists [setting FLAT_TOP_NETLIST] [setting FLAT_PARTITION_NETLIST]"
    foreach role {slow fast} {
        set upper [string toupper $role]
        puts "  $corner($role) parasitics [setting FLAT_TOP_SPEF_$upper] [setting FLAT_PARTITION_SPEF_$upper]"
    }

    # Sessions
    # Setup is timed at the slow corner, hold at both. Each session runs in a
    # process of its own, under the same timer as this script, so that no
    # corner's libraries or mode's constraints reach another.
    set sessions {
        func slow {setup hold}
        func fast hold
        shift slow {setup hold}
        shift fast hold
    }
    set failures {}
    set rows {}
    set finished {}
    foreach {mode role checks} $sessions {
        set folder $out/$mode/$role
        file delete -force $folder
        file mkdir $folder
        set ::env(FLAT_MODE) $mode
        set ::env(FLAT_CORNER) $corner($role)
        set ::env(FLAT_CHECKS) $checks
        set ::env(FLAT_SESSION_OUT) $folder
        set ::env(FLAT_SDC) [setting FLAT_SDC_[string toupper $mode]]
        set ::env(FLAT_LIBERTY) [setting FLAT_LIBERTY_[string toupper $role]]
        set ::env(FLAT_TOP_SPEF) [setting FLAT_TOP_SPEF_[string toupper $role]]
        set ::env(FLAT_PARTITION_SPEF) [setting FLAT_PARTITION_SPEF_[string toupper $role]]

        set log $folder/session.log
        set started [clock seconds]
        set status [catch {exec timeout $timeout [info nameofexecutable] -exit $session_script >& $log}]
        set seconds [expr {[clock seconds] - $started}]
        set summary {}
        if {[file exists $folder/summary.txt]} {
            set summary [read_summary $folder/summary.txt]
        }
        if {$status || ![dict exists $summary complete]} {
            set reason "did not finish"
            if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
                set reason "timed out after $timeout s"
            }
            lappend failures "$mode/$corner($role): session $reason ([first_error $log]; see $log)"
            continue
        }
        puts "session $mode/$corner($role): $seconds s"
        lappend finished $mode/$role

        set counts {
            unannotated "nets or drivers without parasitics"
            unconstrained_endpoints "unconstrained endpoints"
        }
        foreach {key what} $counts {
            if {[dict get $summary $key] != 0} {
                lappend failures "$mode/$corner($role): [dict get $summary $key] $what (see $folder)"
            }
        }
        if {$mode eq "shift" && [dict get $summary synchronizer_paths] != 0} {
            lappend failures "$mode/$corner($role): [dict get $summary synchronizer_paths] paths leave the reset\
                synchronizer while shifting, where its removal exception takes it as unread"
        }
        # The specification times both levels with 5% OCV.
        foreach {key wanted} {early_cell 0.95 early_net 0.95 late_cell 1.05 late_net 1.05} {
            set value [dict get $summary derate_$key]
            if {![string is double -strict $value] || abs($value - $wanted) > 1e-6} {
                lappend failures "$mode/$corner($role): $key derate $value, not $wanted"
            }
        }
        foreach check $checks {
            set worst [dict get $summary ${check}_worst_ns]
            set total [dict get $summary ${check}_tns_ns]
            set boundary [dict get $summary ${check}_boundary_worst_ns]
            lappend rows [list $mode $corner($role) $check $worst $total $boundary]
            if {![string is double -strict $worst] || $worst < 0} {
                lappend failures "$mode/$corner($role): $check worst slack $worst ns"
            }
        }
    }

    # Table
    puts ""
    puts [format "%-6s %-18s %-6s %10s %12s %14s" mode corner check "WNS ns" "TNS ns" "boundary ns"]
    foreach row $rows {
        puts [format "%-6s %-18s %-6s %10s %12s %14s" {*}$row]
    }

    # Worst paths across the boundary
    foreach {mode role checks} $sessions {
        if {"$mode/$role" ni $finished} {
            continue
        }
        set file [open $out/$mode/$role/boundary.tsv]
        set lines [split [string trim [read $file]] \n]
        close $file
        puts ""
        puts "Worst paths across the boundary, $mode at $corner($role)"
        foreach check $checks {
            set shown 0
            foreach line $lines {
                lassign [split $line \t] kind slack start end
                if {$kind eq $check && $shown < 3} {
                    puts [format "  %-6s %9s  %s -> %s" $check $slack $start $end]
                    incr shown
                }
            }
        }
    }

    puts ""
    foreach failure $failures {
        puts "FAIL $failure"
    }
    if {[llength $failures]} {
        puts "flat timing: [llength $failures] failed"
        return 1
    }
    puts "flat timing: all [llength $rows] checks met"
    return 0
}

if {[catch run_check result]} {
    puts "Error: flat timing: $result"
    exit 1
}
exit $result

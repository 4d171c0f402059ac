# Clock network capacitances and register clock power for the power breakdown
#
# We rebuild one sign-off power session from the files that its power.tcl
# names, check that it gives the same total, and then write the clock network
# (every net from the clock port through buffers, inverters and clock gates)
# with its wire and pin capacitance. A second pass with the register data pins
# held still gives each register's clock-pin internal power.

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

proc clean {name} {
    return [string map {\\ {}} $name]
}

set folder [file normalize [setting POWER_SIGNOFF]]
set output [setting POWER_SESSION_OUT]
set clock_port clk
set register_cells {^sg13g2_s?dfrbpq?_[0-9]+$}
set gate_cells {^sg13g2_s?lgcp_[0-9]+$}
set register_clock_pin CLK
set gate_clock_pin CLK
set gate_output_pin GCLK

# Session inputs
# The Liberty files, layout, parasitics and activity are the ones that the
# sign-off session named, so they are read out of its script rather than
# found again.
set session_script [readable [file join $folder power power.tcl]]
set handle [open $session_script]
set text [read $handle]
close $handle
foreach key {libs odb spef annotate} {
    if {![regexp -line "^set ::so::$key (.+)\$" $text -> value]} {
        error "$session_script does not set ::so::$key"
    }
    set inputs($key) [lindex [eval "list $value"] 0]
}

# The activity table fills an array in this namespace
namespace eval ::so {}

foreach lib $inputs(libs) { read_liberty [readable $lib] }
read_db [readable $inputs(odb)]

set spef [readable $inputs(spef)]
set handle [open $spef]
set divider /
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} break
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [readable [file join $folder power ports.sdc]]
source [readable $inputs(annotate)]

set scene [sta::cmd_scene]

# Total against the sign-off table
set handle [open [readable [file join $folder power instances.tsv]]]
gets $handle
set table_total 0.0
while {[gets $handle line] >= 0} {
    set table_total [expr {$table_total + [lindex [split $line \t] 5]}]
}
close $handle

set session_total 0.0
set registers {}
set gates {}
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst $scene]
    set session_total [expr {$session_total + [lindex $power 3]}]
    set cell [get_property $inst ref_name]
    if {[regexp $register_cells $cell]} {
        lappend registers $inst
        set annotated([clean [get_full_name $inst]]) [lindex $power 0]
    } elseif {[regexp $gate_cells $cell]} {
        lappend gates $inst
    }
}
if {$table_total <= 0.0} {
    error "instances.tsv of $folder adds up to $table_total W"
}
set mismatch [expr {abs($session_total - $table_total) / $table_total}]
puts [format "total %.6e W here, %.6e W in instances.tsv (%.4f %%)" $session_total $table_total [expr {100 * $mismatch}]]
if {$mismatch > 0.001} {
    error "this session does not reproduce the sign-off total within 0.1 %"
}

set out [open $output w]
puts $out [join [list total $session_total $table_total] \t]

# Clock network
# A walk from the clock port that goes on through every buffer and inverter,
# and through a clock gate where the clock reaches its clock pin. Each net is
# written with its driver and the nearest clock gate above it, and every other
# pin that it reaches is a sink.
proc output_pin {inst name} {
    if {$name eq ""} {
        set pin [get_pins -quiet -of_objects $inst -filter "direction == output"]
    } else {
        set pin [$inst find_pin $name]
        if {$pin eq "NULL"} { set pin {} }
    }
    if {[llength $pin] != 1} {
        error "[get_full_name $inst] has [llength $pin] output pins"
    }
    return $pin
}

set port_net [get_nets -quiet $clock_port]
if {[llength $port_net] != 1 || [lsearch -exact [get_full_name [get_ports -quiet -of_objects $port_net]] $clock_port] < 0} {
    error "no net named $clock_port reaches the clock port"
}
set queue [list [list $port_net - - - -]]
set nets 0
set sinks 0
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver port cell gate
    set queue [lrange $queue 1 end]
    set net_name [clean [get_full_name $net]]
    if {[info exists visited($net_name)]} {
        error "the clock network reaches $net_name twice"
    }
    set visited($net_name) 1
    incr nets
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$pin instance]
        set load_cell [get_property $inst ref_name]
        set load_port [get_property $pin lib_pin_name]
        set name [clean [get_full_name $inst]]
        set lib_cell [$inst liberty_cell]
        incr loads
        if {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
            set next [output_pin $inst ""]
        } elseif {[regexp $gate_cells $load_cell] && $load_port eq $gate_clock_pin} {
            set next [output_pin $inst $gate_output_pin]
        } else {
            puts $out [join [list sink $name $load_port $load_cell $net_name $gate] \t]
            incr sinks
            continue
        }
        set next_net [$next net]
        if {$next_net eq "NULL"} {
            error "$name drives no net"
        }
        set next_gate [expr {[regexp $gate_cells $load_cell] ? $name : $gate}]
        lappend queue [list $next_net $name [get_property $next lib_pin_name] $load_cell $next_gate]
    }
    puts $out [join [list net $net_name $driver $port $cell \
        [$net wire_capacitance $scene max] [$net pin_capacitance $scene max] $loads $gate] \t]
}
puts "clock network: $nets nets, $sinks sinks"

# Register clock pins
# Every register pin but the clock gets no toggles and keeps its duty, so
# the state-dependent clock pin power is weighed as it was annotated. What
# is left is the power of clocking the register with its data held.
# Note that reading a pin's activity after a change propagates the activity
# of the whole design again, so every duty is read before the first change.
set held {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] eq $register_clock_pin} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    set_power_activity -pins $pin -density 0 -duty $duty
}

foreach inst $registers {
    set name [clean [get_full_name $inst]]
    set clock_only [lindex [sta::instance_power $inst $scene] 0]
    puts $out [join [list register $name $annotated($name) $clock_only] \t]
}
puts "registers: [llength $registers], clock gates: [llength $gates]"

puts $out end
close $out

# Constraints of one level in one mode and corner, as its final layout
# applies them
#
# The flow's SDC counts each port budget from the register clock pin nearest
# the mean clock arrival, which only a session with the level's clock tree
# and parasitics can find. We load the level as sign-off's timing session
# does, one corner at a time, and write back what the SDC set, so that
# scripts/handoff_sdc.py can spell the register out.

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

proc run_session {} {
    set applied [setting HANDOFF_SDC_APPLIED]
    file mkdir [file dirname $applied]
    set_thread_count [setting THREADS]

    # Libraries and abstracts
    # The abstracts make the SRAMs and the partition blocks, whose clock pins
    # the mean arrival leaves out.
    foreach liberty [setting HANDOFF_SDC_LIBERTY] {
        read_liberty [readable $liberty]
    }
    foreach lef [setting HANDOFF_SDC_LEF] {
        read_lef [readable $lef]
    }
    set top [setting HANDOFF_SDC_TOP]
    read_verilog [readable [setting HANDOFF_SDC_NETLIST]]
    link_design $top

    read_spef [readable [setting HANDOFF_SDC_SPEF]]
    set ::clock_tree_built 1
    source [readable [setting HANDOFF_SDC_SOURCE]]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    write_sdc -no_timestamp -digits 6 $applied

    foreach name [array names ::clock_arrival::chosen] {
        puts "reference pin: $name"
    }
}

if {[catch run_session message]} {
    puts "Error: hand-off SDC session: $message"
    puts $::errorInfo
    exit 1
}
puts "hand-off SDC session finished"

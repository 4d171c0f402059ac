# Synthesis of one level, driven by tools/tools.mk through the environment

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out/reports

# Libraries
# The slow standard cells come first, since the first library sets the units,
# and the SRAMs' slow views last.
foreach liberty $env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
foreach lef $env(SYNTH_LEF) {
    read_lef $lef
}
set_thread_count $env(SYNTH_THREADS)

# Cells kept out of the netlist
set_dont_use -quiet $env(SYNTH_DONT_USE)

# Sources
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes $env(SYNTH_SOURCES)

# Registers as written
# The RTL check of sign-off pairs registers by name, so none may be joined,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# The wrappers' gates stay as instantiated. Further gates are inferred from
# register enables with the scan-enabled cell, whose test enable the scan stage
# of the layout flow ties to scan_en.
set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -min_bits $env(SYNTH_CLOCK_GATE_MIN_BITS)

# Kept instances
# Cells that a metal-only change may reconnect stay as written, also those
# whose outputs nothing reads. A pattern that names no cell stops the run.
if {[info exists env(SYNTH_KEEP_INSTANCES)]} {
    foreach pattern $env(SYNTH_KEEP_INSTANCES) {
        set kept [get_cells -quiet $pattern]
        if {[llength $kept] == 0} {
            error "SYNTH_KEEP_INSTANCES: no cell matches $pattern"
        }
        set_dont_touch $kept
    }
}

# Constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# A functional ECO builds its operators as the released synthesis did, so
# that its netlist differs from that one only around the change.
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
    set like [list -like $env(SYNTH_LIKE)]
}
synthesize -stages $out/hints {*}$like
write_hints $out/hints

# Results
report_results > $out/reports/synth_results.txt
report_choices > $out/reports/synth_choices.txt
report_cell_usage > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
write_register_record $out/reports/synth_registers.tsv

# Cell count
# Logic cells leave out buffers, inverters and tie cells, as sign-off's size
# check does.
set count [dict create cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0 black_boxes 0 logic_cells 0]
set area [dict create cells 0.0 macros 0.0 logic_cells 0.0]
set registers 0
foreach register [all_registers -cells] {
    if {![get_property $register is_macro] && [get_property $register ref_name] ni $env(SYNTH_BLACKBOXES)} {
        incr registers
    }
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    dict incr count cells
    if {$master in $env(SYNTH_BLACKBOXES)} {
        dict incr count black_boxes
        continue
    }
    if {[get_property $cell is_macro]} {
        dict incr count macros
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr count buffers
        continue
    }
    if {[string match $env(SYNTH_TIE_CELLS) $master]} {
        dict incr count ties
        continue
    }
    if {$master eq $env(SYNTH_CLOCK_GATE)} {
        dict incr count clock_gates
    }
    dict incr count logic_cells
    dict set area logic_cells [expr {[dict get $area logic_cells] + $cell_area}]
}
dict set count registers $registers
set summary [open $out/reports/synth_count.txt w]
dict for {name value} $count {
    puts $summary "$name $value"
}
dict for {name value} $area {
    puts $summary [format "%s_area_um2 %.1f" $name $value]
}
close $summary

write_netlist $out/synth.v

# Metal-only change: the edits on the routed base top and the global routes
# of the nets that they touch

set clock_tree_built 1
source flow/top/load.tcl
source flow/extracted.tcl
source flow/metal_eco/settings.tcl
source flow/metal_eco/spares.tcl
set folder [file dirname $::env(FLOW_OUTPUT)]
set reports $folder/reports
file mkdir $reports

# Edits
# They are read as a list first, so that their pins can be timed on the base
# before they change.
set edits [read_edits $::env(METAL_ECO_EDITS)]
set edited_pins {}
foreach edit $edits {
  lassign $edit command instance pin
  set inst [[find_iterm $instance $pin] getInst]
  set pin_name "[$inst getName]/$pin"
  if {$pin_name ni $edited_pins} {
    lappend edited_pins $pin_name
  }
}

# Base timing
# The base is extracted as its final stage did, and the pins of the edits are
# timed before they change.
set extraction_lefs [list $::env(KIT_CELL_LEF) {*}[lmap macro $::env(FLOW_MACROS) {
  string cat $::env(KIT_SRAM_DIR)/lef/$macro.lef}] $::env(CARRIER_LEF)]
read_extracted_parasitics base $extraction_lefs
set summary [open $reports/patch_summary.txt w]
foreach corner $corners {
  puts $summary [format "base, extracted: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
write_pin_slacks $reports/patch_pins_base.txt $edited_pins
set spares_before [count_free_spares]

# Rewiring
global_route -start_incremental
foreach edit $edits {
  {*}$edit
}
set cleared [clear_touched_wires]
global_route -end_incremental
puts $summary "edits [llength $edits] on [llength $edited_pins] pins"
puts $summary "nets with changed pins [dict size $touched_nets], of which wired in the base $cleared"
puts $summary "nets made [llength $created_nets]"
foreach name $created_nets {
  puts $summary "  $name"
}

# Spares before and after
set spares_after [count_free_spares]
foreach key [lsort [dict keys $spares_before]] {
  lassign $key master state
  if {$state eq "total"} {
    set free_before [expr {[dict exists $spares_before "$master free"] ? [dict get $spares_before "$master free"] : 0}]
    set free_after [expr {[dict exists $spares_after "$master free"] ? [dict get $spares_after "$master free"] : 0}]
    puts $summary [format "spare %s: %d in the base, %d free before, %d free after" $master \
      [dict get $spares_before $key] $free_before $free_after]
  }
}

# Estimated timing of the change
estimate_parasitics -global_routing
foreach corner $corners {
  puts $summary [format "changed, estimated: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
write_pin_slacks $reports/patch_pins_estimated.txt $edited_pins
close $summary
check_stage patch 1

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

# Carrier partition: timing view of one corner for the top level

# The view is written from the constraints without their driving cells, or
# every arc would carry the clock port's driver as well.
file mkdir [file dirname $::env(FLOW_OUTPUT)]
set constraints [file rootname $::env(FLOW_OUTPUT)].sdc
set source [open $::env(FLOW_SDC)]
set copy [open $constraints w]
while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy

source flow/carrier/load.tcl
source flow/extracted.tcl

set extraction_lefs [list $::env(KIT_CELL_LEF) {*}[lmap macro $::env(FLOW_MACROS) {
    string cat $::env(KIT_SRAM_DIR)/lef/$macro.lef}]]
read_extracted_parasitics view_$::env(FLOW_CORNER) $extraction_lefs
write_timing_model -library_name ${design}_$::env(FLOW_CORNER) -cell_name $design $::env(FLOW_OUTPUT)

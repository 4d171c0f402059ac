# Floorplan of the pin case, with its pins held from PIN_TABLE

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_liberty $::env(KIT_LIB)
read_verilog tests/cases/pins/pin_case.v
link_design pin_case

initialize_floorplan -site CoreSite -die_area $::env(DIE_AREA) -core_area {4.8 3.78 55.2 36.54}

set pin_table $::env(PIN_TABLE)
source flow/held_pins.tcl

write_def $::env(DEF_OUT)

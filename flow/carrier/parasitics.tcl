# Carrier partition: extracted parasitics of the final layout, for hand-off

source flow/carrier/load.tcl

extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(FLOW_OUTPUT)

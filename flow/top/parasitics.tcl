# Top level: extracted parasitics of the final layout, for hand-off
# The partitions are abstracts here, so their wiring comes from their own file.

source flow/top/load.tcl

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(FLOW_OUTPUT)

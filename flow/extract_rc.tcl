# Extraction of a routed level with OpenROAD's extractor on the kit's rules

read_lef $::env(RC_TECH_LEF)
foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)

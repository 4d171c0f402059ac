# Setup slack of the routed top's worst endpoints at the slow corner, timed
# on the router's extraction, on the final stage's parasitics and on
# sign-off's, with the kit's Liberty, and on sign-off's parasitics with the
# Liberty that sign-off reads. Each column is written to a table by endpoint.

source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)
set out $::env(CORRELATION_OUT)
file mkdir $out

proc endpoint_slacks {count} {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    dict set slacks $end [get_property $path slack]
  }
  return $slacks
}

proc load_design {cell_liberty} {
  read_liberty $cell_liberty
  foreach liberty $::env(CORRELATION_MACRO_LIBS) {
    read_liberty $liberty
  }
  read_db $::env(CORRELATION_DB)
  set ::clock_tree_built 1
  read_sdc $::env(CORRELATION_SDC)
  set_propagated_clock [all_clocks]
}

set column $::env(CORRELATION_COLUMN)
if {$column eq "router"} {
  load_design $::env(CORRELATION_KIT_LIB)
  extract_for_timing $::env(EXTRACTION_RULES)
} elseif {$column eq "stage"} {
  load_design $::env(CORRELATION_KIT_LIB)
  read_spef $::env(CORRELATION_STAGE_SPEF)
} elseif {$column eq "extracted"} {
  load_design $::env(CORRELATION_KIT_LIB)
  read_spef $::env(CORRELATION_SPEF)
} elseif {$column eq "signoff_library"} {
  load_design $::env(CORRELATION_SIGNOFF_LIB)
  read_spef $::env(CORRELATION_SPEF)
} else {
  error "unknown column $column"
}

set table [open $out/$column.tsv w]
dict for {end slack} [endpoint_slacks $::env(CORRELATION_PATHS)] {
  puts $table "$end\t[format %.4f $slack]"
}
close $table

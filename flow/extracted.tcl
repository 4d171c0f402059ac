# Parasitics of the routed design from the sign-off extractor
#
# The router's own extraction reads the worst top paths up to 0.1 ns apart
# from OpenROAD's extractor, in both directions and at any scale of its
# rules (runs/correlation.rst), so the routed stages time on OpenROAD's
# extraction instead. It reads the DEF of the design in memory and writes one
# file at the rules' nominal values. Each timing corner then reads a copy
# whose capacitance unit is scaled as the sign-off reads its RC corners.
proc read_extracted_parasitics {name lefs} {
  global block corners rc_corner_scale
  set folder $::env(BUILD)/$::env(FLOW_LEVEL)/extracted
  file mkdir $folder
  set def $folder/$name.def
  set nominal $folder/$name.spef
  write_def $def

  set ::env(RC_TECH_LEF) $::env(KIT_TECH_LEF)
  set ::env(RC_LEFS) $lefs
  set ::env(RC_DEF) $def
  set ::env(RC_RULES) $::env(EXTRACTION_RULES)
  set ::env(RC_SPEF) $nominal
  set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  if {[catch {exec $extractor -no_splash -no_init -threads $::env(THREADS) -exit flow/extract_rc.tcl \
        > $folder/$name.log 2>@1} message]} {
    error "extraction $name failed: $message (see $folder/$name.log)"
  }
  if {![file size $nominal]} {
    error "extraction $name wrote no parasitics"
  }

  set file [open $nominal]
  set text [read $file]
  close $file
  foreach corner $corners {
    set scale [dict get $rc_corner_scale $corner]
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      error "$nominal has no capacitance unit of 1 PF"
    }
    set corner_file $folder/${name}_$corner.spef
    set file [open $corner_file w]
    puts -nonewline $file $scaled
    close $file
    if {[llength $corners] > 1} {
      read_spef -corner $corner $corner_file
    } else {
      read_spef $corner_file
    }
  }
  file delete $def
}

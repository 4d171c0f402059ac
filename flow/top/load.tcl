# Libraries, design and constraints at the start of each stage

source flow/top/settings.tcl

# Settings of a later release over those of release 1.0
if {[info exists ::env(FLOW_RELEASE)]} {
    source flow/top/$::env(FLOW_RELEASE).tcl
}
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)
set reports $::env(BUILD)/top/reports
file mkdir $reports

# Corners
# Stages up to placement time the slow corner alone. From the clock tree on,
# hold is repaired at the fast corner too, so both are loaded.
if {$::env(FLOW_CORNER) eq "both"} {
  set corners {slow fast}
  define_corners {*}$corners
} else {
  set corners slow
}
foreach corner $corners {
  if {$corner eq "slow"} {
    set cell_libs $::env(KIT_SLOW_LIBS)
    set sram_corner $::env(CORNER_SLOW)
    set carrier_lib $::env(CARRIER_SLOW_LIB)
  } else {
    set cell_libs $::env(KIT_FAST_LIBS)
    set sram_corner $::env(CORNER_SRAM_FAST)
    set carrier_lib $::env(CARRIER_FAST_LIB)
  }
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach liberty $cell_libs {
    read_liberty {*}$corner_option $liberty
  }
  foreach macro $::env(FLOW_MACROS) {
    read_liberty {*}$corner_option $::env(KIT_SRAM_DIR)/lib/${macro}_$sram_corner.lib
  }
  read_liberty {*}$corner_option $carrier_lib
  set carrier_view($corner) $carrier_lib
}

# Partition insertion
# A partition's timing view gives its clock insertion as the clock tree path
# of its clock pin, as a table over the pin's input slew or as one value. The
# placed partition's view gives none.
proc view_insertion {liberty {slew 0.0}} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    set start [string first {pin(clk)} $text]
  }
  if {$start < 0} {
    error "$liberty: no clk pin"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set times {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"]+)\""
    if {![regexp $pattern $pin_text -> template values]} {
      error "$liberty: the clk pin has no ${kind}_clock_tree_path"
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
      lappend times [lindex $values 0]
      continue
    }
    if {![regexp "lu_table_template\\($template\\)\\s*.\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"]+)\"" \
        $text -> index]} {
      error "$liberty: template $template is not indexed by input transition alone"
    }
    set index [split [string map {" " ""} $index] ,]
    set last [expr {[llength $index] - 1}]
    set at [expr {min(max($slew, [lindex $index 0]), [lindex $index $last])}]
    for {set i 0} {$i < $last - 1 && $at > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    lappend times [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
  }
  return $times
}
foreach corner $corners {
  set carrier_insertion($corner) [view_insertion $carrier_view($corner)]
}
set carrier_insertion_ns [lindex $carrier_insertion(slow) 1]

# Netlist or checkpoint
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
  read_lef $::env(KIT_TECH_LEF)
  read_lef $::env(KIT_CELL_LEF)
  foreach macro $::env(FLOW_MACROS) {
    read_lef $::env(KIT_SRAM_DIR)/lef/$macro.lef
  }
  read_lef $::env(CARRIER_LEF)
  read_verilog $::env(FLOW_INPUT)
  link_design $design
} else {
  read_db $::env(FLOW_INPUT)
}
set block [ord::get_db_block]

# Kept cells
# A release may name cells that a later metal-only change reconnects. They
# and the nets they drive are kept from every repair, tie fix and buffer, and
# the stage stops unless the pattern finds exactly the number that the
# settings give.
if {[info exists kept_instances]} {
  set kept {}
  foreach inst [$block getInsts] {
    if {[string match $kept_instances [$inst getName]]} {
      lappend kept $inst
    }
  }
  if {[llength $kept] != $kept_instance_count} {
    error "kept cells: $kept_instances matches [llength $kept] cells, not $kept_instance_count"
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Constraints and wire estimates
# Top wires run far, so their estimate takes the middle layers that the
# router gives long nets. Behind the tree, estimates follow the extraction
# rules instead, which read the top's long wires slower than those layers'
# values do, so that repairs aim at what extraction will find.
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_wire_rc -signal -layers {Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}
if {$::env(FLOW_CORNER) eq "both"} {
  estimate_by_rules $::env(EXTRACTION_RULES)
}

# Worst slack of a corner over all path groups
proc corner_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    error "no $side slack in the $corner corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Stage checks
# A stage fails on an unconstrained endpoint, an unconnected supply pin or an
# illegal macro. Before the chains are stitched the scan inputs of the flops
# float, so those stages pass endpoints over.
proc check_stage {stage timed} {
  global reports block
  set faults {}

  if {$timed} {
    set listing_file $reports/${stage}_unconstrained.txt
    check_setup -verbose -unconstrained_endpoints > $listing_file
    set listing [open $listing_file]
    while {[gets $listing line] >= 0} {
      if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
        lappend faults "$count unconstrained endpoints"
      } elseif {![regexp {^\s+\S+$|^\[WARNING } $line] && [string trim $line] ne ""} {
        lappend faults "unparsed line in $listing_file: $line"
      }
    }
    close $listing
  }

  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}
          && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {POWER GROUND})} {
        incr open_supplies
      }
    }
  }
  if {$open_supplies > 0} {
    lappend faults "$open_supplies unconnected supply pins"
  }

  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }

  set summary [open $reports/${stage}_checks.txt w]
  puts $summary "macros [llength $macros]"
  puts $summary "unconnected_supply_pins $open_supplies"
  foreach fault $faults {
    puts $summary "fault $fault"
  }
  close $summary
  if {[llength $faults] > 0} {
    error "$stage: [join $faults {; }]"
  }
}

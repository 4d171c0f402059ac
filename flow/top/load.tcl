# Libraries, design and constraints at the start of each stage

source flow/top/settings.tcl
set_thread_count $::env(THREADS)
set reports $::env(BUILD)/top/reports
file mkdir $reports

# Slow corner
foreach liberty $::env(KIT_SLOW_LIBS) {
  read_liberty $liberty
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty $::env(KIT_SRAM_DIR)/lib/${macro}_$::env(CORNER_SLOW).lib
}
read_liberty $::env(CARRIER_SLOW_LIB)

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

# Constraints and wire estimates
# Top wires run far, so their estimate takes the middle layers that the
# router gives long nets.
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layers {Metal3 Metal4}
set_wire_rc -clock -layers {Metal4 Metal5}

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

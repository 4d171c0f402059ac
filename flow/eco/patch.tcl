# Functional ECO: the new cones into the routed 1.0 top, placed around the released cells

set clock_tree_built 1
source flow/top/load.tcl
source flow/eco/settings.tcl
set reports $::env(BUILD)/eco/reports
file mkdir $reports
source [file dirname $::env(FLOW_OUTPUT)]/edits.tcl
set db [ord::get_db]
set summary [open $reports/patch_summary.txt w]

# Released state
# Each net's connections are noted, so that every net whose pins change loses
# its wires and is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set released_cells [dict create]
foreach inst [$block getInsts] {
  dict set released_cells [$inst getName] [$inst getPlacementStatus]
}
set released_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set released_pins [$net getName] [net_pins $net]
  }
}
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_count
  }
}
puts $summary "released: [dict size $released_cells] cells with $fill_count fillers"
remove_fillers
global_route -start_incremental

# New cells and nets
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
foreach cell $eco_cells {
  lassign $cell name master_name origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  odb::dbInst_create $block $master $name
}
foreach connection $eco_connections {
  lassign $connection name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  $iterm connect [find_net $net_name]
}

# Endpoints onto their new cones
set dead_candidates {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "endpoint $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend dead_candidates $old_net
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
}
global_connect

# Dead logic
# A released cell whose outputs no longer reach any load goes, with the
# antenna diodes on its nets, and the cells that fed only it follow.
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      return 1
    }
  }
  return 0
}
set removed {}
while {[llength $dead_candidates]} {
  set net [lindex $dead_candidates end]
  set dead_candidates [lrange $dead_candidates 0 end-1]
  if {[catch {$net getName}] || [net_is_read $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
    continue
  }
  set outputs_read 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} {
      set outputs_read 1
    }
  }
  if {$outputs_read} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$driver getITerms] {
    set output_net [$iterm getNet]
    if {[$iterm isOutputSignal] && $output_net ne "NULL"} {
      foreach load [$output_net getITerms] {
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] getName] eq $antenna_cell} {
          lappend removed [$load_inst getName]
          odb::dbInst_destroy $load_inst
        }
      }
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  lappend dead_candidates {*}$inputs
}
set report [open $reports/patch_removed.txt w]
foreach name [lsort $removed] {
  puts $report $name
}
close $report
puts $summary "cells added [llength $eco_cells], released cells removed [llength $removed]"

# Placement of the new cells
# Each new cell starts at the centre of the cells that it joins, and then
# legalisation moves new cells only.
proc place_near {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}
proc new_cells {} {
  global block released_cells
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $released_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
set unplaced [new_cells]
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    if {![place_near $inst]} {
      lappend waiting $inst
    }
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "[llength $waiting] new cells join no placed cell"
  }
  set unplaced $waiting
}

proc legalize_new_cells {} {
  global block released_cells eco_max_displacement_um
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_cells $name] && [dict get $released_cells $name] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $eco_max_displacement_um
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_cells $name] && [dict get $released_cells $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize_new_cells

# Wires of every net whose pins changed
proc clear_changed_wires {} {
  global block released_pins
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $released_pins $name] || [dict get $released_pins $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  return $changed
}
set changed_nets [clear_changed_wires]
global_route -end_incremental
estimate_parasitics -global_routing
puts $summary "nets with changed pins, before repair: $changed_nets"
foreach corner $corners {
  puts $summary [format "patched, estimated: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells eco_*]] \
  -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/patch_new_logic_slow.txt

# Repair of the new logic
# Released cells are held by dont_touch, so that repairs size and buffer new
# cells and nets only.
set released_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $released_cells [$inst getName]]} {
    lappend released_insts [$inst getName]
  }
}
set_dont_touch [get_cells $released_insts]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_with_case_ports -slew_margin $design_slew_margin_pct -cap_margin $design_cap_margin_pct
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin_ns
legalize_new_cells
set changed_nets [clear_changed_wires]
global_route -end_incremental
unset_dont_touch [get_cells $released_insts]
estimate_parasitics -global_routing
puts $summary "nets with changed pins, after repair: $changed_nets"
puts $summary "cells after repair: [llength [new_cells]] new"
foreach corner $corners {
  puts $summary [format "repaired, estimated: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/patch_setup_$corner.txt
}
close $summary
check_placement -verbose
check_stage patch 1

# The released cells, which the later stages hold in place
set file [open [file dirname $::env(FLOW_OUTPUT)]/released_cells.txt w]
puts $file [join [lsort $released_insts] "\n"]
close $file

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def

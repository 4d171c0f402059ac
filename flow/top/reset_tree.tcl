# Reset distribution: synchronizer in the south strip, trunk up the spine, a
# driver beside each partition's rst_n port and a tree over the top's flops
#
# Sourced by the placed top ahead of its repairs. Every cell and net of the
# distribution is kept from the repairs, so that they do not build their own
# buffer chain on the reset.

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc reset_cell {name master_name x y} {
  global db block core row_height
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "reset tree: no cell $master_name"
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x) - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, round($y) - $row_height / 2))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc reset_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repair_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

# Partitions and their ports
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $carrier_master} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "reset tree: expected 4 instances of $carrier_master, found [llength $partitions]"
}

# Root
# The cell that drives every partition's rst_n, found through the buffers
# that global placement put on the way, is the synchronizer's output.
set roots {}
foreach inst $partitions {
  set net [[$inst findITerm rst_n] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "reset tree: the rst_n net of [$inst getName] has no driving cell"
    }
    if {![is_repair_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend roots $driver
}
set root [lindex $roots 0]
if {[llength [lsort -unique $roots]] != 1} {
  error "reset tree: the partitions' resets come from [llength [lsort -unique $roots]] cells"
}
set root_net [[output_of $root] getNet]

# Sinks
# Buffers behind the root are taken out, and their loads join the root net.
set sinks {}
set removed {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repair_buffer $inst]} {
      lappend removed $inst
      lappend pending [[output_of $inst] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  if {[$iterm getNet] ne $root_net} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
foreach inst $removed {
  set net [[output_of $inst] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set partition_sinks {}
set top_sinks {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq $carrier_master} {
    lappend partition_sinks $iterm
  } else {
    lappend top_sinks $iterm
  }
}
foreach iterm $partition_sinks {
  $iterm disconnect
}
foreach iterm $top_sinks {
  $iterm disconnect
}

# Geometry
set carrier_west [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
set carrier_south [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set strip_y [expr {([$core yMin] + $carrier_south) / 2}]
set trunk_x [expr {$carrier_west - round(($spine_width_um / 2.0 + $reset_trunk_offset_um) * $dbu)}]
set sync_x [expr {$carrier_west + round($reset_trunk_offset_um * $dbu)}]

# Synchronizer
# Both stages and the output cell go to the south strip at the foot of the
# spine, where the trunk starts.
set moved 0
foreach inst [$block getInsts] {
  if {$inst eq $root || [string match u_reset_sync.* [$inst getName]]} {
    $inst setLocation [expr {$sync_x - [[$inst getMaster] getWidth] / 2}] [expr {$strip_y - $row_height / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}

# Port buffer
# The reset port drives the synchronizer and the test-mode bypass through a
# buffer of its own beside them, as every other input port does. The port
# buffering later in the stage leaves this port alone, and its timing repair
# took out a buffer that the tool had inserted, so the buffer is built here
# and kept with the rest of the distribution.
set reset_port_net [[$block findBTerm rst_n] getNet]
set reset_port_loads [$reset_port_net getITerms]
set reset_port_buffer [reset_cell reset_port_buffer sg13g2_buf_4 [expr {$sync_x - round(10.0 * $dbu)}] $strip_y]
set reset_port_buffered [reset_net reset_port_net]
foreach iterm $reset_port_loads {
  $iterm disconnect
  $iterm connect $reset_port_buffered
}
[$reset_port_buffer findITerm A] connect $reset_port_net
[$reset_port_buffer findITerm X] connect $reset_port_buffered

# Trunk
# From the synchronizer west to the spine, then north to carrier 0's port,
# with a repeater at most every reset_stage_um on each leg.
set ports {}
foreach inst $partitions {
  set box [[$inst findITerm rst_n] getBBox]
  lappend ports [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ports [lsort -integer -index 2 $ports]
set top_y [lindex $ports end 2]
set stage [expr {round($reset_stage_um * $dbu)}]
set cells [list $reset_port_buffer]
set nets [list $root_net $reset_port_buffered]
set taps {}
set previous_net $root_net
set index 0
foreach leg [list [list $sync_x $strip_y $trunk_x $strip_y] [list $trunk_x $strip_y $trunk_x $top_y]] {
  lassign $leg x1 y1 x2 y2
  set parts [expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / double($stage))))}]
  for {set part 1} {$part <= $parts} {incr part} {
    set x [expr {$x1 + ($x2 - $x1) * $part / $parts}]
    set y [expr {$y1 + ($y2 - $y1) * $part / $parts}]
    set repeater [reset_cell reset_trunk_$index $reset_trunk_cell $x $y]
    [$repeater findITerm A] connect $previous_net
    set previous_net [reset_net reset_trunk_net_$index]
    [$repeater findITerm X] connect $previous_net
    lappend cells $repeater
    lappend nets $previous_net
    lappend taps [list $y $previous_net]
    incr index
  }
}

# The trunk net that leaves the last repeater at or below a height
proc trunk_tap {taps y} {
  set found [lindex $taps 0 1]
  foreach tap $taps {
    if {[lindex $tap 0] <= $y} {
      set found [lindex $tap 1]
    }
  }
  return $found
}

# Partition drivers
foreach port $ports {
  lassign $port inst x y
  set driver [reset_cell reset_port_driver_[$inst getName] $reset_port_cell \
    [expr {$x - round($reset_port_gap_um * $dbu)}] $y]
  [$driver findITerm A] connect [trunk_tap $taps $y]
  set net [reset_net reset_port_[$inst getName]]
  [$driver findITerm X] connect $net
  [$inst findITerm rst_n] connect $net
  lappend cells $driver
  lappend nets $net
}

# Tree over the top's flops
# Groups of at most reset_tree_fanout loads, by halving each group across its
# longer side, get a buffer at their centre, level by level, until the root
# of the tree beside the trunk drives the last of them.
proc halves {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 [expr {$middle - 1}]] $fanout] [halves [lrange $sorted $middle end] $fanout]]
}

set items {}
foreach iterm $top_sinks {
  lassign [[$iterm getInst] getLocation] x y
  lappend items [list $iterm $x $y]
}
set level 0
set tree_cells 0
while {[llength $items] > $reset_tree_fanout} {
  set master [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells] - 1)}]]
  set next {}
  set group_index 0
  foreach group [halves $items $reset_tree_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set buffer [reset_cell reset_tree_${level}_$group_index $master $x $y]
    set net [reset_net reset_tree_net_${level}_$group_index]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend cells $buffer
    lappend nets $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr tree_cells
  }
  set items $next
  incr level
}
set hub_y [expr {([lindex $ports 1 2] + [lindex $ports 2 2]) / 2}]
set tree_root [reset_cell reset_tree_root [lindex $reset_tree_cells end] \
  [expr {$trunk_x - round($reset_port_gap_um * $dbu)}] $hub_y]
[$tree_root findITerm A] connect [trunk_tap $taps $hub_y]
set net [reset_net reset_tree_net_root]
[$tree_root findITerm X] connect $net
foreach item $items {
  [lindex $item 0] connect $net
}
lappend cells $tree_root
lappend nets $net

# Kept from the repairs
foreach inst $cells {
  set_dont_touch [$inst getName]
}
foreach net $nets {
  set_dont_touch [$net getName]
}
global_connect

set report [open $reports/reset_tree.txt w]
puts $report "root [$root getName]"
puts $report "synchronizer_cells_moved $moved"
puts $report "placement_buffers_removed [llength $removed]"
puts $report "trunk_repeaters $index"
puts $report "partition_drivers [llength $ports]"
puts $report "top_sinks [llength $top_sinks]"
puts $report "tree_levels [expr {$level + 1}]"
puts $report "tree_cells [expr {$tree_cells + 1}]"
close $report

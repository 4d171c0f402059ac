# Scan stitching: the top's flops on two chains, ordered by place

source flow/top/load.tcl

set scan_masters [lmap {plain scan} $scan_twins {set scan}]

# Cells left driving nothing once a port moves are removed, back to the tie
proc sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        sweep_net $input
      }
    }
  }
}

# Whether a flop's reset pin is tied, behind any buffers that placement put
# on the tie
proc reset_tied {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($scan_chains)))}]

set report [open $reports/scan_stitch.txt w]
set column_width [ord::microns_to_dbu $chain_column_um]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Serpentine order
  # An even number of columns, up one and down the next, brings the chain's
  # end back to the south edge beside its start.
  set west [lindex $members 0 1]
  set east [lindex $members end 1]
  set columns [expr {max(2, 2 * int(ceil(($east - $west + 1) / (2.0 * $column_width))))}]
  set step [expr {($east - $west + 1) / double($columns)}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {min($columns - 1, int(($x - $west) / $step))}]
    set key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $column $key]
  }
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]

  # Chain end on a reset flop
  # A flop without a reset has its reset pin tied high, and its output is
  # unknown after reset. The reset flop nearest the end of the order moves
  # to the end, so that scan_out is known from reset on.
  for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
    if {![reset_tied [lindex $ordered $last 0]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan chain $chain has no flop with a reset to end on"
  }
  set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

  # Links
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set index 0
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_$index"]
    }
    set previous [$output getNet]
    incr index
  }

  # Chain end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    sweep_net $old
  }
  puts $report "chain $chain flops $index columns $columns"
}
close $report

check_stage scan_stitch 1

write_db $::env(FLOW_OUTPUT)

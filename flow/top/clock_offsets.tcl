# Planned clock offset of the queue banks' capture flops
#
# A bank's read data flops sit behind one clock gate. Delay cells go in front
# of that gate until the flops' mean arrival lies the planned offset after the
# bank's B_CLK at the slow corner, within the tolerance either way, so that
# the read gets the offset as setup time. Each round measures again, since a
# cell's delay depends on its place. The stage stops when the offset is
# overshot or still short after the last round.

proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# The clock gate above a flop's clock pin, through the tree's buffers
proc gate_above {flop} {
  set iterm [$flop findITerm CLK]
  for {set level 0} {$level < 12} {incr level} {
    set driver [driver_inst $iterm]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[[$driver getMaster] getName] eq $::clock_gate_cell} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

set offset_report [open $reports/cts_offsets.txt w]
set offset_cells 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} {
    continue
  }
  set flops {}
  foreach iterm [$bank getITerms] {
    if {![string match {B_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $bank && [[[$load getInst] getMaster] isSequential]} {
        lappend flops [$load getInst]
      }
    }
  }
  set gates [lsort -unique [lmap flop $flops {gate_above $flop}]]
  if {[llength $gates] != 1 || [lindex $gates 0] eq "NULL"} {
    error "the read data flops of [$bank getName] are not behind one clock gate"
  }
  set gate [lindex $gates 0]
  lassign [box_centre [$gate getBBox]] gate_x gate_y

  for {set round 0} {$round <= $capture_offset_rounds} {incr round} {
    estimate_parasitics -placement
    set macro_time [arrival_at [$bank getName]/B_CLK slow]
    set total 0.0
    foreach flop $flops {
      set total [expr {$total + [arrival_at [$flop getName]/CLK slow]}]
    }
    set capture_time [expr {$total / [llength $flops]}]
    set short [expr {$macro_time + $capture_offset_ns - $capture_time}]
    puts $offset_report [format "%s round %d: B_CLK %.3f ns, capture mean %.3f ns, short of the offset by %.3f ns" \
      [$bank getName] $round $macro_time $capture_time $short]
    if {abs($short) <= $capture_offset_tolerance_ns} {
      break
    }
    if {$short < 0 || $round == $capture_offset_rounds} {
      close $offset_report
      error [format "%s: capture clock %.3f ns off the planned offset after %d delay cells" \
        [$bank getName] [expr {-$short}] $round]
    }

    # One delay cell in front of the gate
    set clock_pin [$gate findITerm CLK]
    set feed_net [$clock_pin getNet]
    set cell [add_clock_cell clock_offset_$offset_cells $delay_cell $gate_x $gate_y]
    set net [add_clock_net clock_offset_net_$offset_cells]
    $clock_pin disconnect
    feed $cell $feed_net
    drive $cell $net
    $clock_pin connect $net
    lappend trunk_cells $cell
    incr offset_cells
    global_connect
    detailed_placement
  }
}
puts $offset_report "delay cells $offset_cells"
close $offset_report

# Scan swap: every top flop but the reset synchronizer's becomes its scan twin

source flow/top/load.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set raw_reset [[$block findBTerm rst_n] getNet]
array set twin $scan_twins

# Synchronizer stages
# They are the only flops reset straight from the rst_n pin, and stay out of
# the chains so that no shift edge can release them.
set synchronizer {}
foreach iterm [$raw_reset getITerms] {
  if {[[$iterm getMTerm] getName] eq "RESET_B"} {
    lappend synchronizer [$iterm getInst]
  }
}
if {[llength $synchronizer] != 2} {
  error "expected the two synchronizer stages on rst_n, found [llength $synchronizer]"
}

# Swap
# The scan twin has two more pins, so the cell is made anew under the same name
# and takes over every net.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)] || [lsearch -exact $synchronizer $inst] >= 0} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# Clock gates
# Gates that synthesis inferred have their test enable tied low. In shift
# every gate must pass the clock, so each takes scan_en.
set gates 0
set gates_moved 0
set idle_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SCE]
  set old_net [$test_enable getNet]
  if {$old_net ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_moved
    if {$old_net ne "NULL"} {
      lappend idle_ties $old_net
    }
  }
}

# Ties that now drive nothing
foreach net [lsort -unique $idle_ties] {
  set sinks 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
global_connect

set report [open $reports/scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "clock gates $gates"
puts $report "clock gates tied to scan_en $gates_moved"
puts $report "synchronizer [lmap inst $synchronizer {$inst getName}]"
close $report

write_db $::env(FLOW_OUTPUT)

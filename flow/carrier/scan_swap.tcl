# Carrier partition: plain flops become scan flops, clock gates take scan_en

source flow/carrier/load.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Flop swap
# The twin has the same pins plus SCD and SCE, so each flop is replaced by a
# new instance on the same nets. SCD stays open until the chains are stitched.
set flops [lmap inst [$block getInsts] {
    if {![dict exists $scan_twins [[$inst getMaster] getName]]} {
        continue
    }
    set inst
}]
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set scan_flop [odb::dbInst_create $block $twin "${name}.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
}

# Clock gates
# Gates that synthesis inferred have their test enable tied low. In shift
# every gate must pass the clock, so each takes scan_en.
set gates 0
set gates_moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    incr gates
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates_moved
    }
}

# Ties that now drive nothing
remove_idle_ties

# Scan report
# Any other sequential cell but a clock gate or an SRAM counts as a plain
# flop, which no chain would reach.
set plain 0
set scan_flops 0
set scan_masters [dict values $scan_twins]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $scan_masters} {
        incr scan_flops
    } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne $clock_gate_master} {
        incr plain
    }
}
set report [open $reports/scan_swap.txt w]
puts $report "flops_swapped [llength $flops]"
puts $report "scan_flops $scan_flops"
puts $report "plain_flops $plain"
puts $report "clock_gates $gates"
puts $report "clock_gates_tied_to_scan_en $gates_moved"
close $report

write_db $::env(FLOW_OUTPUT)

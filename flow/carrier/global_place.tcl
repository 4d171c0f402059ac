# Carrier partition: timing-driven global placement

source flow/carrier/load.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Port buffers
# Every port that switches gets its own buffer. scan_en and test_mode are
# held by case analysis and are left to the scan stage.
buffer_ports

# Ties
# Synthesis ties the reset pin of every flop without a reset to one tie cell,
# and the timing-driven placement builds a buffer tree on it that every later
# repair takes as constant. With tie_cluster_fanout set, the placement leaves
# tie nets alone, and the tied pins are then shared out to new tie cells, one
# for each group of at most that many pins within a square of
# tie_cluster_um.
set tie_nets {}
if {$tie_cluster_fanout > 0} {
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > $tie_cluster_fanout + 1} {
                lappend tie_nets [list $inst [[$iterm getMTerm] getName] $net]
                set_dont_touch [$net getName]
            }
        }
    }
}

global_placement -timing_driven -density $placement_density

foreach entry $tie_nets {
    lassign $entry tie pin net
    unset_dont_touch [$net getName]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set key [list [expr {int($x / ($tie_cluster_um * $dbu))}] [expr {int($y / ($tie_cluster_um * $dbu))}]]
        dict lappend groups $key $iterm
    }
    set count 0
    dict for {key loads} $groups {
        for {set first 0} {$first < [llength $loads]} {incr first $tie_cluster_fanout} {
            set members [lrange $loads $first [expr {$first + $tie_cluster_fanout - 1}]]
            set name tie_cluster_[$tie getName]_$count
            set cell [odb::dbInst_create $block [$tie getMaster] $name]
            set tied [odb::dbNet_create $block ${name}_net]
            [$cell findITerm $pin] connect $tied
            set sum_x 0
            set sum_y 0
            foreach load $members {
                lassign [[$load getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                $load disconnect
                $load connect $tied
            }
            $cell setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $cell setPlacementStatus PLACED
            incr count
        }
    }
}
remove_idle_ties

# Spare cells, in a release that sets their pitch
if {[info exists spare_pitch_um]} {
    source flow/spares.tcl
}

estimate_parasitics -placement
write_stage_checks global_place
report_design_area > $reports/global_place_area.txt

write_db $::env(FLOW_OUTPUT)

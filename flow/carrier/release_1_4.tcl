# Release 1.4 settings of the carrier partition, over those of release 1.3

source flow/carrier/release_1_3.tcl

# Ties
# Squares of 80 um hold more of the tied reset pins, so that fewer tie cells
# serve part of a group of eight.
set tie_cluster_um 80.0

# Detailed placement
set rebuild_placement_trees 1

# Clock tree
# Setup slack above 1.0 ns after the tree is given back for area, away from
# the paths of the data ports.
set recover_setup_margin 1.0
set recover_keep_inputs {q_* modcod_* cfg_rd_* close_ready m_frame_tready}

# Spare cells
# Fourteen groups, one for each 181.45 um2 of the 2,701 um2 that the settings
# above recover, in two rows of seven. A single row along the middle of the
# core, or a third row, turned the clock tree into its buffer form, about
# 5,000 um2 larger, which put the partition over its utilization.
set spare_pitch_um {352.59 262.82}

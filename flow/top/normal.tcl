# Normal-frame derivative settings of the top level, over those of release 1.4

source flow/top/release_1_4.tcl

# Floorplan
# The west region holds a 702.83 um queue bank with its two halos and the
# 60 um spine (782.83 um), so it is 800 um wide. With the derivative's taller
# partitions stacked on the east side, the die comes out near 1.5 : 1.
set top_region_um 800
set pin_table flow/pins/holbaek_sch_normal.csv

# Queue bank capture flops
# The read data flops go in the row at each bank's pins, as in release 2.0,
# with no capture offset. Left to the placer, a flop can land across its bank
# from the row, and the clock branch that reaches it then routes round the
# bank at three times its estimated length.
set capture_row_gap_um 11.0

# Clock tree balance
# The balance reads placement estimates. In the routed derivative top the top's
# mean came 0.056 ns later against the partitions' than those estimates gave,
# which put the latest top sinks 0.112 ns after the partitions' window, so the
# balance aims the top's mean 0.06 ns early.
set balance_target_ns -0.06

# Spare cells
# A finer grid than release 1.4's over the west region and the spine. The
# 800 um region leaves no rows east of the banks but the spine, whose
# partial blockage keeps the groups out, so the last column stands at the
# banks' east edge (714 um) and bank registers placed in the spine beside
# the banks are up to 244 um from a spare.
set spare_pitch_um {160 140}
set spare_region_um {0 0 830 2663.56}

# Reset distribution
# The synchronizer stands in the south strip beside the spine. A trunk of
# repeaters runs up the spine, a driver stands beside each partition's rst_n
# port, and a tree with the leaf fanout of the clock tree serves the top's own
# flops. Placement repair keeps out of all of it.
set reset_tree 1
set reset_trunk_cell sg13g2_buf_16
set reset_port_cell sg13g2_buf_8
set reset_stage_um 500
set reset_trunk_offset_um 15
set reset_port_gap_um 6
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_fanout 8

# Release 2.0 settings of the top level (153.6 MHz grade), over those of
# release 1.4

source flow/top/release_1_4.tcl

# Queue bank reads
# The read data flops stand in the row beside each bank's pins, just outside
# its 10 um halo, and their clock comes 0.15 ns after the bank's, which the
# read takes as setup time (see the plan, Queue bank read).
set capture_row_gap_um 11.0
set capture_offset_ns 0.15
set capture_offset_tolerance_ns 0.05
set capture_offset_rounds 4

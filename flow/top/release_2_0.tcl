# Release 2.0 settings of the top level, over those of release 1.4, made for
# the 153.6 MHz grade and read by both grades of release 2.1

source flow/top/release_1_4.tcl

# Queue bank reads
# The read data flops stand in the row beside each bank's pins, just outside
# its 10 um halo, and their clock comes 0.15 ns after the bank's, which the
# read takes as setup time (see the plan, Queue bank read).
set capture_row_gap_um 11.0
set capture_offset_ns 0.15
set capture_offset_tolerance_ns 0.07
set capture_offset_rounds 4
# The capture flops are the top's latest sinks by that offset, so the top's
# sinks may end up to 0.3 ns after the partitions' window, against 0.1 ns
# before it. The ports land within a few ps of each other, so half of their
# 0.1 ns share of the skew budget goes to the sinks after the window.
set window_margin_after_ns 0.3

# Release 1.3 settings of the carrier partition, over those of release 1.0

# Scan
# scan_en gets its buffer tree at the scan stage, because case analysis holds
# it in every later repair. Release 1.3's clock gates add loads to it, and the
# routed tree came out 0.18 ns over the 1.0 ns slew limit. The tree is built
# with a fifth of the limit to spare, and mended again once routed.
set scan_enable_repair {-slew_margin 20}

# Ties
# With the layout changed, the routed tree on the tie cell of the reset pins
# of flops without a reset read up to 1.29 ns at sign-off. A tie cell of its
# own for each of the 1,864 pins put the partition 0.99 points over its 52%
# utilization, so the pins share a tie cell by eight within 40 um squares.
set tie_cluster_fanout 8

# Final
set routed_constant_repair 1

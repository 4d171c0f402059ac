# Release 2.0 settings of the carrier partition, over those of release 1.4,
# made for the 153.6 MHz grade and read by both grades of release 2.1

source flow/carrier/release_1_4.tcl

# Floorplan
# The grade keeps release 1.4's outline, 2,477.76 by 529.2 um: rows of 5,142
# sites between the 4.8 um margins. Synthesis at 6.51 ns gives a larger
# netlist, which at the 52% rule alone would widen the partition by 4.3 um.
set core_sites 5142

# Pins
# The partition's pin placer follows the netlist, so with the grade's netlist
# it moved 171 pins. Every pin is placed from the committed pin table instead.
set pin_table flow/pins/holbaek_carrier.csv

# Clock tree
# The plan's tree is the builder's small form: sinks in clusters of eight
# under sg13g2_inv_4 and inverters above them, about 1,000 cells and 13,000 to
# 15,000 um2. The builder takes that form on most placements and a buffer form
# of about 19,000 to 21,000 um2 on some, and which one changes with the option
# set, so the forms are tried in turn and the first inside the plan's range
# stays (see the plan, Clock tree of the grade).
set clock_tree_forms {
    {-buf_list {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}
    {-sink_clustering_buffer sg13g2_inv_4}
    {-sink_clustering_buffer sg13g2_inv_4 -tree_buf sg13g2_inv_8}
}
set clock_tree_area_um2 {11000 16500}
set clock_tree_cells {900 1150}

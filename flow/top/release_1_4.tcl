# Release 1.4 settings of the top level, over those of release 1.3

source flow/top/release_1_3.tcl

# Floorplan
set pin_table flow/pins/holbaek_sch.csv

# Spare cells
# Groups on a grid of about 179 by 188 um over the top region and its spine
# channel, west of the partitions.
set spare_pitch_um {179 188}
set spare_region_um {0 0 900 2270.44}

# Clock tree and global route
# The base's synthesis differs from release 1.3's, and the queue banks' write
# pointer paths, which cross the top region from bank to bank, came out of the
# routed top with 0.11 ns where release 1.3 had 0.9 ns. Repair after the tree
# and on global routes aims at a margin.
set setup_repair_margin_ns 0.3

# Revision cells
# Both cells of each of the eight revision bits stay where they are placed,
# driving what synthesis gave them.
set kept_instances {u_config.u_revision.*}
set kept_instance_count 16

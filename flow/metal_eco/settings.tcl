# Settings of the metal-only change on the routed base top

# Spare cells
# Spares are named spare_<group>_<kind> and keep their inputs on their
# group's tie cells until a change takes them.
set spare_pattern spare_*
set spare_delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set spare_diode_master sg13g2_antennanp

# Antennas
# A net that the router's bridges leave over the antenna ratio takes a free
# spare diode, nearest to its gates first, and is routed again.
set spare_diode_rounds 3

# Hold
# An endpoint whose hold slack falls under the margin takes a free spare
# delay cell in front of it, and its net is routed again. The margin is 0,
# because the base's own endpoints that meet hold narrowly must stay as they
# are. Setup misses have no such cure and are left to the report.
set spare_hold_rounds 2
set spare_hold_margin_ns 0.0

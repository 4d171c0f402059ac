# Settings of the functional ECO on the routed top

# New cells start at the centre of the cells that they join, and
# timing-driven placement spreads them among the released cells, which stay
# locked, at the top's density. Legalisation may move them this far.
set eco_placement_density 0.55
set eco_max_displacement_um 200

# Repair of the new logic before routing aims at the loop's released slack,
# since routing and extraction take some of it back. Hold is repaired on the
# extracted layout only, at the top's margin.
set eco_setup_margin_ns 0.45

# The routed repair rounds aim at this much setup slack on the extracted
# layout.
set eco_setup_target_ns 0.1
set eco_routed_rounds 3

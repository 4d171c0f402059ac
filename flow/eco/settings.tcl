# Settings of the functional ECO on the routed top

# New cells go near the pins that they join, and legalisation may move them
# this far while every released cell stays where it is.
set eco_max_displacement_um 200

# Repair of the new logic before routing aims at the loop's released slack,
# since routing and extraction take some of it back. Hold is repaired on the
# extracted layout only, at the top's margin.
set eco_setup_margin_ns 0.45

# The routed repair rounds aim at this much setup slack on the extracted
# layout.
set eco_setup_target_ns 0.1
set eco_routed_rounds 3

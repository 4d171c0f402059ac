# Holbaek-SCH carrier partition, 153.6 MHz grade: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks by mode
# A quarter of the 614.4 MS/s DAC clock; 6.51 ns is just under 1/153.6 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.51
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline fixed at RTL freeze: 52% utilization after routing gives a die of
# 2,551.2 x 514.08 um (1,311,521 um2); the goals hold that area to 1%
[[goal]]
figure = "die_area_um2"
min = 1298000
max = 1325000

include = "signoff/holbaek_sch.limits.toml"
name = "holbaek_sch_134"
design = "designs/holbaek_sch_134.json"
patience = 4

# Build folder of the layouts and views that sign-off reads
[vars]
build = "build"

[files]
synth = "$build/top/synth.v"
def = "$build/top/final.def"
gds = "$build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/holbaek_sch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/holbaek_sch_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "holbaek_carrier"
lef = "$build/carrier/views/holbaek_carrier.lef"
gds = "$build/carrier/final.gds"
report = "$build/signoff_carrier/report.json"
lib = { slow = "$build/carrier/views/holbaek_carrier_slow_1p08V_125C.lib", typical = "$build/carrier/views/holbaek_carrier_typ_1p20V_25C.lib", fast = "$build/carrier/views/holbaek_carrier_fast_1p32V_m40C.lib" }

# The grid's via rules are the kit's technology LEF's
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]

# Scan pins in functional mode, and functional pins while shifting
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["s_axis_*", "m_status_*", "m_frame*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# The tester drives rst_n at the scan pins' strobe while shifting.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Reset
# rst_n is released through the two-flop synchronizer in functional operation.
# While shifting, test_mode passes it around the synchronizer and the shift
# constraints time it at the scan pins' strobe, so it is no crossing there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop synchronizer u_reset_sync"

# Power
# The block's goal at the workload, partitions included, stays release 1.3's
# 56.5 mW at 134.4 MHz, as in release 1.4.
[[goal]]
figure = "power_mw"
max = 56.5

# Pins held from release 1.3
[frozen]
start = "$build/pins/holbaek_sch.def"
keep = ["pins", "pin_order"]
reason = "release 2.1 places every pin from the pin table that release 1.4 holds, in both grades"

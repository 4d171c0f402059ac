include = "signoff/holbaek_carrier.limits.toml"
name = "holbaek_carrier_134"
design = "designs/holbaek_carrier_134.json"
patience = 3

# Build folder of the layouts and views that sign-off reads
[vars]
build = "build"

[files]
synth = "$build/carrier/synth.v"
def = "$build/carrier/final.def"
gds = "$build/carrier/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/holbaek_carrier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/holbaek_carrier_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The top's queue banks, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The grid's via rules are the kit's technology LEF's
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]

# Port budgets of the partition at 134.4 MHz, as in release 1.4
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["q_valid", "q_data*", "q_nbytes*", "q_sop", "q_eop", "q_tag*", "modcod_*", "cfg_rd_valid", "cfg_rd_addr*", "close_ready"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["credit*", "overhead_*", "setting_switch", "switch_old_bytes*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "q_stall"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["close_request", "cfg_rd_ack", "cfg_rd_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "m_frame_tready"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "m_frame*"
modes = ["func"]
output_ns = [0.0, 3.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass: its rst_n comes from the top's synchronizer, whose bypass test_mode selects in the top, and the partition's port list in the interface specification keeps the port unread"

# Mutants
# The tag log's open_tags[12] stuck at 0 (car_taglog) changes no output while scan_en is low.
# open_tags counts the tags of the open frame and clears at every close. The packer starts a
# packet only with at least 6 bytes of the data field left, and the packet's first chunk holds
# its 5-byte header and at least one payload byte, so a frame of at most 1,769 data bytes holds
# at most 294 tags. The count stays below 2^9, and bits 9 to 15 are always 0.
# The packer's start stuck at 1 as the condition of the packet_stream load (car_packer) changes
# no output of holbaek_sch while scan_en is low. packet_stream is read only as the stream of a
# counter update for a chunk that starts no packet, and with the mutant it is loaded from
# head_tag on every chunk. Such a chunk belongs to the packet in progress, and the top's queue
# bank drives every word of a packet with that packet's tag (its descriptor's, or the open
# packet's until its last word is written), so the load repeats the stream that the start
# loaded. Only a q_tag that changes inside a packet would show it in SPKTS and SBYTES, and the
# partition's port list leaves q_tag open there, but no input of holbaek_sch produces one.
# The frame buffer's read_issued without its reset (car_buffer, "never reset") survives in
# release 1.4's draw. A reset that starts in the cycle after a read leaves the mutant's
# read_issued set, so its capture flops, which have no reset, take the new word at every edge
# of the reset and at the first edge after it, where the design keeps the older word. The
# difference stays in the capture only until that buffer's next read is captured. After a
# reset the drain is idle, and every word that it sends was read after the reset, at least four
# cycles before its first data beat (word 0 at the take, each later word at the start of the
# word before it), while a capture follows its read by three cycles. The read-back, credit and
# control outputs have no path from the capture, so no output changes. The unit test
# tests/units/car_buffer_reset_tb.sv (make unit-read-issued) shows the capture differing and
# no partition output differing over 16 resets after a read.

# Pins held from release 1.3
# Every pin keeps the shape, layer and place that it has in release 1.3. The
# start is the pins-only DEF that make writes from the committed pin table.
[frozen]
start = "$build/pins/holbaek_carrier.def"
keep = ["pins", "pin_order"]
reason = "release 2.1 places every pin from the pin table that release 1.4 holds, in both grades"

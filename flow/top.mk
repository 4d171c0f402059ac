# Top level: synthesis with the partition as a black box, layout through detailed placement

TOP := $(BUILD)/top

top_TOP := holbaek_sch
top_RTL := rtl/common/holbaek_pkg.sv \
    $(filter-out rtl/common/holbaek_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
    rtl/carrier/holbaek_carrier.sv \
    $(sort $(wildcard rtl/top/*.sv))
top_SDC := constraints/holbaek_sch_func.sdc
top_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
top_BLACKBOXES := holbaek_carrier

$(eval $(call synthesis_rule,top))

# Partition views
# The abstract and the slow timing view of the placed partition; both can be
# pointed elsewhere on make's command line.
CARRIER_LEF ?= $(BUILD)/carrier/views/holbaek_carrier.lef
CARRIER_SLOW_LIB ?= $(BUILD)/carrier/views/holbaek_carrier_$(CORNER_SLOW).lib
export CARRIER_LEF CARRIER_SLOW_LIB

# Layout stages, each from the checkpoint before it
TOP_FLOW := flow/top/settings.tcl flow/top/load.tcl $(top_SDC) $(CARRIER_LEF) $(CARRIER_SLOW_LIB)

$(eval $(call layout_stage,top,floorplan,$(TOP)/synth.v,$(TOP_FLOW)))
$(eval $(call layout_stage,top,power_grid,$(TOP)/floorplan.odb,$(TOP_FLOW)))
$(eval $(call layout_stage,top,scan_swap,$(TOP)/power_grid.odb,$(TOP_FLOW)))
$(eval $(call layout_stage,top,global_place,$(TOP)/scan_swap.odb,$(TOP_FLOW)))
$(eval $(call layout_stage,top,scan_stitch,$(TOP)/global_place.odb,$(TOP_FLOW)))
$(eval $(call layout_stage,top,detail_place,$(TOP)/scan_stitch.odb,$(TOP_FLOW)))

# Floorplan and scan check of both placed levels
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py

.PHONY: top-synth top-floorplan top-power-grid top-scan-swap top-global-place \
    top-scan-stitch top-place check-floorplan check-floorplan-carrier \
    check-floorplan-top test-floorplan-check

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-power-grid: $(TOP)/power_grid.odb
top-scan-swap: $(TOP)/scan_swap.odb
top-global-place: $(TOP)/global_place.odb
top-scan-stitch: $(TOP)/scan_stitch.odb
top-place: $(TOP)/detail_place.odb

check-floorplan: check-floorplan-carrier check-floorplan-top

check-floorplan-carrier: $(BUILD)/carrier/detail_place.odb
	$(FLOORPLAN_CHECK) --level carrier --def $(BUILD)/carrier/detail_place.def \
	    --settings flow/carrier/settings.tcl \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(carrier_MACROS))

check-floorplan-top: $(TOP)/detail_place.odb
	$(FLOORPLAN_CHECK) --level top --def $(TOP)/detail_place.def \
	    --settings flow/top/settings.tcl \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(top_MACROS)) $(CARRIER_LEF)

test-floorplan-check:
	python3 tests/cases/floorplan/test_check_floorplan.py

synth: top-synth
place: top-place
test: test-floorplan-check

# Carrier partition: synthesis and layout through detailed placement

CARRIER := $(BUILD)/carrier

carrier_TOP := holbaek_carrier
carrier_RTL ?= rtl/common/holbaek_pkg.sv \
    $(filter-out rtl/common/holbaek_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
    $(sort $(wildcard rtl/carrier/*.sv))
carrier_SDC := constraints/holbaek_carrier_func.sdc
carrier_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
carrier_BLACKBOXES :=

$(eval $(call synthesis_rule,carrier))

# Layout stages, each from the checkpoint before it
CARRIER_FLOW := flow/carrier/settings.tcl flow/carrier/load.tcl $(carrier_SDC)

$(eval $(call layout_stage,carrier,floorplan,$(CARRIER)/synth.v,$(CARRIER_FLOW)))
$(eval $(call layout_stage,carrier,power_grid,$(CARRIER)/floorplan.odb,$(CARRIER_FLOW)))
$(eval $(call layout_stage,carrier,scan_swap,$(CARRIER)/power_grid.odb,$(CARRIER_FLOW)))
$(eval $(call layout_stage,carrier,global_place,$(CARRIER)/scan_swap.odb,$(CARRIER_FLOW)))
$(eval $(call layout_stage,carrier,scan_stitch,$(CARRIER)/global_place.odb,$(CARRIER_FLOW)))
$(eval $(call layout_stage,carrier,detail_place,$(CARRIER)/scan_stitch.odb,$(CARRIER_FLOW)))

.PHONY: carrier-synth carrier-floorplan carrier-power-grid carrier-scan-swap \
    carrier-global-place carrier-scan-stitch carrier-place

carrier-synth: $(CARRIER)/synth.v
carrier-floorplan: $(CARRIER)/floorplan.odb
carrier-power-grid: $(CARRIER)/power_grid.odb
carrier-scan-swap: $(CARRIER)/scan_swap.odb
carrier-global-place: $(CARRIER)/global_place.odb
carrier-scan-stitch: $(CARRIER)/scan_stitch.odb
carrier-place: $(CARRIER)/detail_place.odb

synth: carrier-synth
place: carrier-place carrier-views

# Equivalence of the stitched netlist with the RTL
$(CARRIER)/scan_stitch.v: $(CARRIER)/scan_stitch.odb
	@test -s $@

$(eval $(call equivalence_rule,carrier,$(CARRIER)/scan_stitch.v,scan_out,scan_en: 0,rst_n: 0))

.PHONY: carrier-equivalence
carrier-equivalence: $(CARRIER)/equivalence/pass

# Views for the top level
# The abstract comes with the power grid and again with the placement; the
# timing views are written one corner a session.
CARRIER_VIEWS := $(CARRIER)/views/holbaek_carrier_$(CORNER_SLOW).lib $(CARRIER)/views/holbaek_carrier_$(CORNER_FAST).lib

$(eval $(call layout_run,carrier,views,$(CARRIER)/detail_place.odb,$(CARRIER)/views/holbaek_carrier_$(CORNER_SLOW).lib,$(CARRIER_FLOW),slow))
$(eval $(call layout_run,carrier,views,$(CARRIER)/detail_place.odb,$(CARRIER)/views/holbaek_carrier_$(CORNER_FAST).lib,$(CARRIER_FLOW),fast))

.PHONY: carrier-views
carrier-views: $(CARRIER_VIEWS) $(CARRIER)/views/holbaek_carrier.lef

$(CARRIER)/views/holbaek_carrier.lef: $(CARRIER)/detail_place.odb
	@test -s $@

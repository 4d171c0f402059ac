# Top level: synthesis with the partition as a black box, layout to the assembled GDS

TOP := $(BUILD)/top

top_TOP := holbaek_sch
top_SOURCES := rtl/common/holbaek_pkg.sv \
    $(filter-out rtl/common/holbaek_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
    rtl/carrier/holbaek_carrier.sv \
    $(sort $(wildcard rtl/top/*.sv))
top_RTL ?= $(top_SOURCES)
top_SDC := constraints/holbaek_sch_func.sdc
top_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist
top_BLACKBOXES := holbaek_carrier

$(eval $(call synthesis_rule,top))

# Partition views
# The partition's abstract, its slow and fast timing views and its GDS; each
# can be pointed elsewhere on make's command line.
CARRIER_LEF ?= $(BUILD)/carrier/views/holbaek_carrier.lef
CARRIER_SLOW_LIB ?= $(BUILD)/carrier/views/holbaek_carrier_$(CORNER_SLOW).lib
CARRIER_FAST_LIB ?= $(BUILD)/carrier/views/holbaek_carrier_$(CORNER_FAST).lib
CARRIER_GDS ?= $(BUILD)/carrier/final.gds
export CARRIER_LEF CARRIER_SLOW_LIB CARRIER_FAST_LIB

# Layout stages, each from the checkpoint before it
TOP_FLOW := flow/top/settings.tcl flow/top/load.tcl $(LAYOUT_HOOKS) $(top_SDC) $(CARRIER_LEF) $(CARRIER_SLOW_LIB) \
    $(if $(FLOW_RELEASE),flow/top/$(FLOW_RELEASE).tcl) $(FLOW_RELEASE_INPUTS) $(top_RELEASE_INPUTS)

$(eval $(call layout_stage,top,floorplan,$(TOP)/synth.v,$(TOP_FLOW)))
$(eval $(call layout_stage,top,power_grid,$(TOP)/floorplan.odb,$(TOP_FLOW)))
$(eval $(call layout_stage,top,scan_swap,$(TOP)/power_grid.odb,$(TOP_FLOW)))
$(eval $(call layout_stage,top,global_place,$(TOP)/scan_swap.odb,$(TOP_FLOW)))
$(eval $(call layout_stage,top,scan_stitch,$(TOP)/global_place.odb,$(TOP_FLOW)))
$(eval $(call layout_stage,top,detail_place,$(TOP)/scan_stitch.odb,$(TOP_FLOW)))

# Stages behind the tree, timed at the slow and fast corners together
# The extraction rules are the IHP platform's, read where the open flow keeps
# them.
EXTRACTION_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
export EXTRACTION_RULES

layout_stage_both = $(call layout_run,$(1),$(2),$(3),$$(BUILD)/$(1)/$(2).odb,$(4),both)
TOP_FLOW_BOTH := $(TOP_FLOW) $(CARRIER_FAST_LIB)

$(eval $(call layout_stage_both,top,cts,$(TOP)/detail_place.odb,$(TOP_FLOW_BOTH) flow/top/clock_report.tcl))
$(eval $(call layout_stage_both,top,global_route,$(TOP)/cts.odb,$(TOP_FLOW_BOTH)))
$(eval $(call layout_stage_both,top,route,$(TOP)/global_route.odb,$(TOP_FLOW_BOTH) flow/top/reroute.tcl))
$(eval $(call layout_stage_both,top,final,$(TOP)/route.odb,$(TOP_FLOW_BOTH) flow/top/clock_report.tcl flow/top/reroute.tcl \
    flow/top/sizing_eco.tcl $(EXTRACTION_FLOW)))

$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb
	@test -s $@

# Assembled GDS
# The top's DEF is streamed with every cell taken from its GDS: the kit's
# cells and SRAMs, and the partition's own layout for the four copies, whose
# SRAMs come from the kit as well.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
kit_sram_gds = $(foreach macro,$(1),$(KIT)/sg13g2_sram/gds/$(macro).gds)
TOP_GDS_LEF := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(top_MACROS)) $(CARRIER_LEF)
TOP_GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(call kit_sram_gds,$(top_MACROS) $(carrier_MACROS)) $(CARRIER_GDS)

$(TOP)/final.gds.stamp: $(TOP)/final.def flow/top/stream_gds.py $(TOP_GDS_LEF) $(TOP_GDS_CELLS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_PYTHON))

$(TOP)/final.gds: $(TOP)/final.gds.stamp
	@mkdir -p $(TOP)/logs
	$(LAYOUT_PYTHON) flow/top/stream_gds.py --def $(TOP)/final.def --top $(top_TOP) --map $(KIT_LAYER_MAP) \
	    --lef $(TOP_GDS_LEF) --gds $(TOP_GDS_CELLS) --out $@ > $(TOP)/logs/final_gds.log 2>&1 \
	    || { tail -20 $(TOP)/logs/final_gds.log; exit 1; }

# Picture of the whole top
$(TOP)/top.png.stamp: $(TOP)/final.gds flow/top/picture.py $(KIT_LAYER_PROPERTIES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_PYTHON))

$(TOP)/top.png: $(TOP)/top.png.stamp
	$(LAYOUT_PYTHON) flow/top/picture.py --gds $(TOP)/final.gds --layers $(KIT_LAYER_PROPERTIES) --out $@ \
	    > $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

# Equivalence of the routed netlist with the RTL, scan held off
# As for the ECO, test_mode is held once at 0 and once at 1, so that the
# registers' reset comes from the synchronizer or from rst_n alone.
$(eval $(call equivalence_rule,top,$(TOP)/final.v,scan_out,scan_en: 0$(comma) test_mode: 0,rst_n: 0))

$(eval $(call equivalence_rule,top,$(TOP)/final.v,scan_out,scan_en: 0$(comma) test_mode: 1,rst_n: 0,_test_mode))

.PHONY: top-equivalence
top-equivalence: $(TOP)/equivalence/pass $(TOP)/equivalence_test_mode/pass

# Floorplan and scan check of both placed levels
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py

.PHONY: top-synth top-floorplan top-power-grid top-scan-swap top-global-place \
    top-scan-stitch top-place top-cts top-global-route top-route \
    top-final top-gds check-floorplan check-floorplan-carrier \
    check-floorplan-top test-floorplan-check

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-power-grid: $(TOP)/power_grid.odb
top-scan-swap: $(TOP)/scan_swap.odb
top-global-place: $(TOP)/global_place.odb
top-scan-stitch: $(TOP)/scan_stitch.odb
top-place: $(TOP)/detail_place.odb
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
top-gds: $(TOP)/final.gds $(TOP)/top.png

check-floorplan: check-floorplan-carrier check-floorplan-top

check-floorplan-carrier: $(BUILD)/carrier/detail_place.odb
	$(FLOORPLAN_CHECK) --level carrier --def $(BUILD)/carrier/detail_place.def \
	    --settings flow/carrier/settings.tcl $(if $(FLOW_RELEASE),flow/carrier/$(FLOW_RELEASE).tcl) \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(carrier_MACROS))

check-floorplan-top: $(TOP)/detail_place.odb
	$(FLOORPLAN_CHECK) --level top --def $(TOP)/detail_place.def \
	    --settings flow/top/settings.tcl $(if $(FLOW_RELEASE),flow/top/$(FLOW_RELEASE).tcl) \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(top_MACROS)) $(CARRIER_LEF)

test-floorplan-check:
	python3 tests/cases/floorplan/test_check_floorplan.py

synth: top-synth
place: top-place
test: test-floorplan-check

# Metal-only change of a routed top on its spare and revision cells
#
# The routed base top (METAL_ECO_BASE) is changed in its wiring alone: new
# logic takes free spare cells, the revision cells swap their outputs, and
# every cell stays where it is at its size. The partition keeps its layout,
# so the change reads the base's partition views. METAL_ECO is the change's
# folder, which must lie inside BUILD, and METAL_ECO_RTL the changed RTL,
# written by the target METAL_ECO_RTL_READY. Set these before this file is
# included, since they name its targets.

METAL_ECO_BASE ?= $(BUILD)/release_1_4/top
METAL_ECO ?= $(BUILD)/release_1_4/change
METAL_ECO_RTL_READY ?= $(METAL_ECO)/rtl/patched
METAL_ECO_RTL ?= $(patsubst rtl/%,$(METAL_ECO)/rtl/%,$(top_SOURCES) rtl/common/hb_revision.sv)
METAL_ECO_KEEP_INSTANCES ?= $(RELEASE_1_4_KEEP_INSTANCES)
METAL_ECO_VIEWS ?= $(BUILD)/release_1_4/carrier/views
METAL_ECO_CARRIER_GDS ?= $(BUILD)/release_1_4/carrier/final.gds
METAL_ECO_RELEASE ?= release_1_4
METAL_ECO_EDITS ?= $(METAL_ECO)/edits.tcl

# The rules of tools.mk name a level by its folder under BUILD.
METAL_ECO_LEVEL := $(patsubst $(BUILD)/%,%,$(METAL_ECO))
ifeq ($(METAL_ECO_LEVEL),$(METAL_ECO))
$(error METAL_ECO $(METAL_ECO) does not lie inside BUILD $(BUILD))
endif

METAL_ECO_CARRIER_LEF := $(METAL_ECO_VIEWS)/holbaek_carrier.lef
METAL_ECO_CARRIER_SLOW := $(METAL_ECO_VIEWS)/holbaek_carrier_$(CORNER_SLOW).lib
METAL_ECO_CARRIER_FAST := $(METAL_ECO_VIEWS)/holbaek_carrier_$(CORNER_FAST).lib

# Synthesis of the changed RTL
# It builds its operators as the base synthesis did and keeps the same
# revision cells, so that its netlist differs from the base's only around
# the change.
$(METAL_ECO_LEVEL)_TOP := $(top_TOP)
$(METAL_ECO_LEVEL)_RTL := $(METAL_ECO_RTL)
$(METAL_ECO_LEVEL)_SDC := $(top_SDC)
$(METAL_ECO_LEVEL)_MACROS := $(top_MACROS)
$(METAL_ECO_LEVEL)_BLACKBOXES := $(top_BLACKBOXES)
$(METAL_ECO_LEVEL)_KEEP_INSTANCES = $(METAL_ECO_KEEP_INSTANCES)

$(METAL_ECO_RTL): $(METAL_ECO_RTL_READY)
	@test -s $@

$(eval $(call synthesis_rule,$(METAL_ECO_LEVEL)))
$(METAL_ECO_LEVEL)_SYNTH_ENV += SYNTH_LIKE='$(METAL_ECO_BASE)/reports/synth_choices.txt'
$(METAL_ECO)/synth.stamp: $(METAL_ECO_BASE)/reports/synth_choices.txt

# Spare mapping
# The changed endpoints' new logic in the spare kinds, each gate on the
# nearest free spare of its kind, and the revision cells' swaps, written as
# connections of the routed base. The netlists are compared with scan held
# off and without the scan outputs, since the layout's clock gates and flops
# take scan_en where synthesis tied their test enables.
METAL_ECO_LIBERTY := $(call kit_cell_lib,$(CORNER_SLOW))
METAL_ECO_BOXES := $(call kit_sram_lib,$(top_MACROS),$(CORNER_SLOW)) $(METAL_ECO_CARRIER_SLOW)
METAL_ECO_MAPPING := flow/metal_eco/spares.py flow/metal_eco/mapping.py flow/eco/cones.py
METAL_ECO_LEF := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(top_MACROS)) $(METAL_ECO_CARRIER_LEF)

$(METAL_ECO)/edits.stamp: $(METAL_ECO_BASE)/synth.v $(METAL_ECO)/synth.v $(METAL_ECO_BASE)/final.v \
    $(METAL_ECO_BASE)/final.def $(METAL_ECO_MAPPING) $(METAL_ECO_LIBERTY) $(METAL_ECO_BOXES) $(METAL_ECO_LEF) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),)

$(METAL_ECO)/edits.tcl: $(METAL_ECO)/edits.stamp
	@mkdir -p $(METAL_ECO)/reports
	python3 flow/metal_eco/spares.py --liberty $(METAL_ECO_LIBERTY) --boxes $(METAL_ECO_BOXES) \
	    --lef $(METAL_ECO_LEF) --top $(top_TOP) \
	    --before $(METAL_ECO_BASE)/synth.v --after $(METAL_ECO)/synth.v \
	    --layout $(METAL_ECO_BASE)/final.v --def $(METAL_ECO_BASE)/final.def \
	    --hold scan_en=0 --layout-outputs scan_out --edits $@ --report $(METAL_ECO)/reports/spares.txt

# Layout stages on the routed base
# Each runs at both corners on the base's partition views. The stages write
# their logs and reports into the change's folder.
METAL_ECO_ENV = $(LAYOUT_ENV) FLOW_RELEASE='$(METAL_ECO_RELEASE)' FLOW_LEVEL='$(METAL_ECO_LEVEL)' \
    FLOW_MACROS='$(top_MACROS)' FLOW_SDC='$(top_SDC)' FLOW_CORNER=both \
    FLOW_CELL_LIBS='$(call kit_cell_lib,$(cell_corner_both))' FLOW_SRAM_CORNER='$(sram_corner_both)' \
    CARRIER_LEF='$(METAL_ECO_CARRIER_LEF)' CARRIER_SLOW_LIB='$(METAL_ECO_CARRIER_SLOW)' \
    CARRIER_FAST_LIB='$(METAL_ECO_CARRIER_FAST)' METAL_ECO_EDITS='$(METAL_ECO_EDITS)'
METAL_ECO_FLOW := flow/top/settings.tcl flow/top/load.tcl flow/top/$(METAL_ECO_RELEASE).tcl $(FLOW_RELEASE_INPUTS) $(LAYOUT_HOOKS) \
    flow/top/reroute.tcl flow/top/clock_report.tcl $(EXTRACTION_FLOW) flow/metal_eco/settings.tcl \
    flow/metal_eco/spares.tcl $(top_SDC) $(METAL_ECO_CARRIER_LEF) $(METAL_ECO_CARRIER_SLOW) $(METAL_ECO_CARRIER_FAST)

define metal_eco_stage
$(METAL_ECO)/$(1).odb.stamp: $(2) $(METAL_ECO_FLOW) flow/metal_eco/$(1).tcl FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$$(METAL_ECO_ENV))

$(METAL_ECO)/$(1).odb: $(METAL_ECO)/$(1).odb.stamp
	@mkdir -p $(METAL_ECO)/logs $(METAL_ECO)/reports
	rm -f $$@
	$$(METAL_ECO_ENV) FLOW_STAGE=$(1) FLOW_INPUT=$(firstword $(2)) FLOW_OUTPUT=$$@ \
	    $$(LAYOUT) -exit flow/metal_eco/$(1).tcl > $(METAL_ECO)/logs/$(1).log 2>&1 \
	    || { tail -20 $(METAL_ECO)/logs/$(1).log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $(METAL_ECO)/logs/$(1).log
endef

$(eval $(call metal_eco_stage,patch,$(METAL_ECO_BASE)/final.odb $(METAL_ECO_EDITS)))
$(eval $(call metal_eco_stage,route,$(METAL_ECO)/patch.odb))
$(eval $(call metal_eco_stage,final,$(METAL_ECO)/route.odb))

$(METAL_ECO)/final.def $(METAL_ECO)/final.v: $(METAL_ECO)/final.odb
	@test -s $@

# Assembled GDS, streamed as the top's with the base's partition
METAL_ECO_GDS_LEF := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(top_MACROS)) $(METAL_ECO_CARRIER_LEF)
METAL_ECO_GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(call kit_sram_gds,$(top_MACROS) $(carrier_MACROS)) $(METAL_ECO_CARRIER_GDS)

$(METAL_ECO)/final.gds.stamp: $(METAL_ECO)/final.def flow/top/stream_gds.py $(METAL_ECO_GDS_LEF) $(METAL_ECO_GDS_CELLS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_PYTHON))

$(METAL_ECO)/final.gds: $(METAL_ECO)/final.gds.stamp
	@mkdir -p $(METAL_ECO)/logs
	$(LAYOUT_PYTHON) flow/top/stream_gds.py --def $(METAL_ECO)/final.def --top $(top_TOP) --map $(KIT_LAYER_MAP) \
	    --lef $(METAL_ECO_GDS_LEF) --gds $(METAL_ECO_GDS_CELLS) --out $@ > $(METAL_ECO)/logs/final_gds.log 2>&1 \
	    || { tail -20 $(METAL_ECO)/logs/final_gds.log; exit 1; }

# Equivalence of the change's netlist with the changed RTL, scan held off
# test_mode is held once at 0 and once at 1, as for the released tops.
$(eval $(call equivalence_rule,$(METAL_ECO_LEVEL),$(METAL_ECO)/final.v,scan_out,scan_en: 0$(comma) test_mode: 0,rst_n: 0))

$(eval $(call equivalence_rule,$(METAL_ECO_LEVEL),$(METAL_ECO)/final.v,scan_out,scan_en: 0$(comma) test_mode: 1,rst_n: 0,_test_mode))

# Sign-off's comparison with the routed base
# The configuration's [frozen] table holds the base's cells, fill, ports,
# pins and outline; METAL_ECO_SIGNOFF_BUILD is its build folder.
METAL_ECO_SIGNOFF ?= signoff/holbaek_sch_1_4.toml
METAL_ECO_SIGNOFF_BUILD ?= $(BUILD)/release_1_4

.PHONY: metal-eco-synth metal-eco-edits metal-eco-patch metal-eco-route metal-eco-final metal-eco-gds \
    metal-eco-equivalence metal-eco-frozen
metal-eco-synth: $(METAL_ECO)/synth.v
metal-eco-edits: $(METAL_ECO_EDITS)
metal-eco-patch: $(METAL_ECO)/patch.odb
metal-eco-route: $(METAL_ECO)/route.odb
metal-eco-final: $(METAL_ECO)/final.odb $(METAL_ECO)/final.def $(METAL_ECO)/final.v
metal-eco-gds: $(METAL_ECO)/final.gds
metal-eco-equivalence: $(METAL_ECO)/equivalence/pass $(METAL_ECO)/equivalence_test_mode/pass

metal-eco-frozen: $(METAL_ECO)/final.def
	signoff run $(METAL_ECO_SIGNOFF) -D build=$(METAL_ECO_SIGNOFF_BUILD) --only frozen --out $(METAL_ECO)/signoff_frozen

# Functional ECO of release 1.0 on the routed top
#
# The released RTL and flow stay as they are, so that the top's 1.0 database
# is rebuilt first. The patches in eco/ go onto a copy of the RTL, which is
# synthesized like the top, and the changed endpoints' cones are carried into
# the routed 1.0 database.

ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Patched copy of the RTL
eco_TOP := $(top_TOP)
eco_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(top_SOURCES))
eco_SDC := $(top_SDC)
eco_MACROS := $(top_MACROS)
eco_BLACKBOXES := $(top_BLACKBOXES)

$(ECO)/rtl.stamp: $(top_SOURCES) $(ECO_PATCHES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(ECO_PATCHES))

$(ECO)/rtl/patched: $(ECO)/rtl.stamp
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO)/rtl
	mkdir -p $(ECO)/rtl
	cp -r rtl/. $(ECO)/rtl/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

$(eco_RTL): $(ECO)/rtl/patched
	@test -s $@

# The patched RTL is built with the released synthesis's choices of
# operators, so that its netlist differs from that one only near the change.
$(eval $(call synthesis_rule,eco))
eco_SYNTH_ENV += SYNTH_LIKE='$(TOP)/reports/synth_choices.txt'
$(ECO)/synth.stamp: $(TOP)/reports/synth_choices.txt

$(TOP)/reports/synth_choices.txt: $(TOP)/synth.v
	@test -s $@

# Cones of the changed endpoints
# The two synthesis netlists give the endpoints whose function changed, and
# the routed netlist the nets that already carry each part of the new cones.
ECO_LIBERTY := $(call kit_cell_lib,$(CORNER_SLOW))
ECO_BOXES := $(call kit_sram_lib,$(top_MACROS),$(CORNER_SLOW)) $(CARRIER_SLOW_LIB)

$(ECO)/edits.stamp: $(TOP)/synth.v $(ECO)/synth.v $(TOP)/final.v flow/eco/cones.py $(ECO_LIBERTY) $(ECO_BOXES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),)

$(ECO)/edits.tcl: $(ECO)/edits.stamp
	@mkdir -p $(ECO)/reports
	python3 flow/eco/cones.py --liberty $(ECO_LIBERTY) --boxes $(ECO_BOXES) --top $(top_TOP) \
	    --before $(TOP)/synth.v --after $(ECO)/synth.v --layout $(TOP)/final.v \
	    --edits $@ --report $(ECO)/reports/cones.txt

# Layout stages on the routed 1.0 database
ECO_FLOW := $(TOP_FLOW_BOTH) flow/top/clock_report.tcl flow/top/reroute.tcl $(EXTRACTION_FLOW) flow/eco/settings.tcl

$(eval $(call layout_stage_both,eco,patch,$(TOP)/final.odb,$(ECO_FLOW) $(ECO)/edits.tcl))
$(eval $(call layout_stage_both,eco,route,$(ECO)/patch.odb,$(ECO_FLOW)))
$(eval $(call layout_stage_both,eco,final,$(ECO)/route.odb,$(ECO_FLOW)))

$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.odb
	@test -s $@

# Equivalence of the ECO's netlist with the patched RTL, scan held off
# test_mode is held as well, once at 0 and once at 1, so that the registers'
# reset comes from the synchronizer or from rst_n alone. Through the bypass
# multiplexer the checker wants a reference register of the same polarity for
# each flip-flop on that reset, and the preset registers are stored inverted,
# because synthesis uses no flip-flop with a set pin.
$(eval $(call equivalence_rule,eco,$(ECO)/final.v,scan_out,scan_en: 0$(comma) test_mode: 0,rst_n: 0))

$(eval $(call equivalence_rule,eco,$(ECO)/final.v,scan_out,scan_en: 0$(comma) test_mode: 1,rst_n: 0,_test_mode))

# Assembled GDS, streamed as the top's
$(ECO)/final.gds.stamp: $(ECO)/final.def flow/top/stream_gds.py $(TOP_GDS_LEF) $(TOP_GDS_CELLS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_PYTHON))

$(ECO)/final.gds: $(ECO)/final.gds.stamp
	@mkdir -p $(ECO)/logs
	$(LAYOUT_PYTHON) flow/top/stream_gds.py --def $(ECO)/final.def --top $(top_TOP) --map $(KIT_LAYER_MAP) \
	    --lef $(TOP_GDS_LEF) --gds $(TOP_GDS_CELLS) --out $@ > $(ECO)/logs/final_gds.log 2>&1 \
	    || { tail -20 $(ECO)/logs/final_gds.log; exit 1; }

# The README's small picture of the release layout, drawn as a floorplan,
# because at this size the supply grid would hide the top's own cells. It is
# the top of release 2.1's 153.6 MHz grade (make release-2.1-153-top-gds
# makes its GDS).
DOC_PICTURE_GDS ?= $(BUILD)/release_2_1_153/top/final.gds

.PHONY: doc-picture
DOC_PICTURE_OUT ?= doc/layout.png
doc-picture: $(DOC_PICTURE_GDS)
	$(LAYOUT_PYTHON) flow/top/picture.py --gds $(DOC_PICTURE_GDS) --layers $(KIT_LAYER_PROPERTIES) --out $(DOC_PICTURE_OUT) \
	    --width 640 --floorplan

.PHONY: eco-rtl eco-synth eco-edits eco-patch eco-route eco-final eco-gds eco-equivalence
eco-rtl: $(ECO)/rtl/patched
eco-synth: $(ECO)/synth.v
eco-edits: $(ECO)/edits.tcl
eco-patch: $(ECO)/patch.odb
eco-route: $(ECO)/route.odb
eco-final: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v
eco-gds: $(ECO)/final.gds
eco-equivalence: $(ECO)/equivalence/pass $(ECO)/equivalence_test_mode/pass

# Own checks on the ECO layout
# The checks of the release run again with the ECO's netlist, layout, RTL and
# sign-off folder in place of the released top's. The partition's timing views
# are compared with flat timing on this top, the one that is handed off.
SIGNOFF_OUT_ECO := $(BUILD)/signoff_eco
ECO_CHECKS_CLOCK := $(BUILD)/checks_clock_eco
ECO_CHECK_VARS = TOP_SIGNOFF=$(SIGNOFF_OUT_ECO) SIGNOFF_TOP=$(SIGNOFF_OUT_ECO) \
    TOP_FINAL_DEF=$(ECO)/final.def TOP_SCAN_NETLIST=$(ECO)/final.v SIM_RTL=$(ECO)/rtl \
    CHECKS_CLOCK=$(ECO_CHECKS_CLOCK) SIM_CHECKS=$(BUILD)/checks_sim_eco

# The patched copy of the whole design, partition sources included, as
# sign-off reads it
ECO_DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/holbaek_sch_eco.json'))['files']))")

.PHONY: eco-checks
eco-checks: $(ECO)/rtl/patched
	@failed=; \
	$(MAKE) --no-print-directory eco-equivalence || failed="$$failed eco-equivalence"; \
	$(MAKE) --no-print-directory checks-clock $(ECO_CHECK_VARS) || failed="$$failed checks-clock"; \
	$(MAKE) --no-print-directory checks-sim $(ECO_CHECK_VARS) || failed="$$failed checks-sim"; \
	$(MAKE) --no-print-directory latency RTL_FILES='$(ECO_DESIGN_FILES)' LATENCY_DIR=$(BUILD)/latency_eco || failed="$$failed latency"; \
	$(MAKE) --no-print-directory finish-bench || failed="$$failed finish-bench"; \
	$(MAKE) --no-print-directory finish-bench-frozen || failed="$$failed finish-bench-frozen"; \
	$(MAKE) --no-print-directory boundary-timing || failed="$$failed boundary-timing"; \
	if [ -n "$$failed" ]; then echo "eco-checks failed:$$failed"; exit 1; fi

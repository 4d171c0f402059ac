# Release 2.0: the 153.6 MHz grade of both levels, with release 1.4's
# outlines, pins and function
#
# The grade's RTL is release 1.4's changed RTL with the source files of
# grade_153/rtl/ in place of their 1.4 versions. A second make builds both
# levels in the grade's own build folder with the 1.0 rules and scripts, the
# grade's constraints and the settings of flow/carrier/release_2_0.tcl and
# flow/top/release_2_0.tcl.

RELEASE_2_0 := $(BUILD)/release_2_0
RELEASE_2_0_SOURCES := $(sort $(shell find grade_153/rtl -name '*.sv' 2>/dev/null))
RELEASE_2_0_PATCHES := $(RELEASE_1_4_PATCHES) $(RELEASE_1_4_CHANGE_PATCHES)
release_2_0_rtl = $(patsubst rtl/%,$(RELEASE_2_0)/rtl/%,$(1))

# Modules of the grade that 1.4 does not have, each in a file of its own
RELEASE_2_0_NEW_RTL := $(filter-out $(RTL_FILES) $(RELEASE_1_4_NEW_RTL),$(patsubst grade_153/%,%,$(RELEASE_2_0_SOURCES)))

# Copy of the RTL
# 1.4's patches go onto a copy of the 1.0 RTL, and the grade's files then
# replace their 1.4 versions whole.
$(RELEASE_2_0)/rtl.stamp: $(sort $(carrier_RTL) $(top_SOURCES)) $(RELEASE_2_0_PATCHES) $(RELEASE_2_0_SOURCES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(RELEASE_2_0_PATCHES) $(RELEASE_2_0_SOURCES))

$(RELEASE_2_0)/rtl/patched: $(RELEASE_2_0)/rtl.stamp
	rm -rf $(RELEASE_2_0)/rtl
	mkdir -p $(RELEASE_2_0)/rtl
	cp -r rtl/. $(RELEASE_2_0)/rtl/
	for patch in $(RELEASE_2_0_PATCHES); do \
	  patch -d $(RELEASE_2_0) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	cp -r grade_153/rtl/. $(RELEASE_2_0)/rtl/
	touch $@

.PHONY: release-2.0-rtl
release-2.0-rtl: $(RELEASE_2_0)/rtl/patched

# Grade's bench
# The bench with 1.4's patch and the grade's, which changes only the
# expected ID.
RELEASE_2_0_BENCH_PATCHES := $(RELEASE_1_4_BENCH_PATCHES) $(sort $(wildcard eco/release_2_0/bench/*.patch))

$(RELEASE_2_0)/tb.stamp: $(BENCH_FILES) $(RELEASE_2_0_BENCH_PATCHES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(RELEASE_2_0_BENCH_PATCHES))

$(RELEASE_2_0)/tb/patched: $(RELEASE_2_0)/tb.stamp
	rm -rf $(RELEASE_2_0)/tb
	mkdir -p $(RELEASE_2_0)/tb
	cp -r tb/. $(RELEASE_2_0)/tb/
	for patch in $(RELEASE_2_0_BENCH_PATCHES); do \
	  patch -d $(RELEASE_2_0) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

.PHONY: release-2.0-bench
release-2.0-bench: $(RELEASE_2_0)/tb/patched

# Make of the grade's build folder
# Every target of the 1.0 flow and of the checks can be built for the grade
# as release-2.0-TARGET, for example release-2.0-carrier-cts.
RELEASE_2_0_SETTINGS ?= release_2_0
RELEASE_2_0_INPUTS := $(RELEASE_1_4_INPUTS) flow/carrier/release_1_4.tcl flow/top/release_1_4.tcl \
    flow/top/capture_rows.tcl flow/top/clock_offsets.tcl \
    flow/carrier/release_1_3.tcl flow/top/release_1_3.tcl

RELEASE_2_0_MAKE = $(MAKE) --no-print-directory BUILD=$(RELEASE_2_0) FLOW_RELEASE=$(RELEASE_2_0_SETTINGS) \
    FLOW_RELEASE_INPUTS='$(RELEASE_2_0_INPUTS)' \
    top_KEEP_INSTANCES='$(RELEASE_1_4_KEEP_INSTANCES)' \
    carrier_SDC=constraints/holbaek_carrier_153_func.sdc \
    top_SDC=constraints/holbaek_sch_153_func.sdc \
    FLAT_SDC_FUNC=constraints/holbaek_sch_153_func.sdc \
    carrier_RTL='$(call release_2_0_rtl,$(carrier_RTL))' \
    top_RTL='$(call release_2_0_rtl,$(top_SOURCES) $(RELEASE_1_4_NEW_RTL) $(RELEASE_2_0_NEW_RTL))' \
    RTL_FILES='$(call release_2_0_rtl,$(RTL_FILES) $(RELEASE_1_4_NEW_RTL) $(RELEASE_2_0_NEW_RTL))' \
    SIM_RTL=$(RELEASE_2_0)/rtl \
    CARRIER_LEF=$(RELEASE_2_0)/carrier/views/holbaek_carrier.lef \
    CARRIER_SLOW_LIB=$(RELEASE_2_0)/carrier/views/holbaek_carrier_$(CORNER_SLOW).lib \
    CARRIER_FAST_LIB=$(RELEASE_2_0)/carrier/views/holbaek_carrier_$(CORNER_FAST).lib

release-2.0-%: $(RELEASE_2_0)/rtl/patched
	$(RELEASE_2_0_MAKE) $*

# Equivalence with release 1.4
# Release 1.4's changed RTL, with its ID set to the grade's, is the reference
# for the grade's synthesized top, at test_mode 0 and 1. The grade's netlist
# is proved equal to the grade's RTL by the layout checks, so this proof
# carries the grade's RTL over to 1.4's wherever the registers correspond.
# The grade's netlist is held as it is while the reference RTL is named,
# since a make with the reference's file list would synthesize it again.
RELEASE_2_0_REFERENCE := $(RELEASE_2_0)/reference_1_4

$(RELEASE_2_0_REFERENCE)/patched: $(RELEASE_1_4_CHANGE)/rtl/patched grade_153/rtl/top/sch_config.sv
	rm -rf $(RELEASE_2_0_REFERENCE)
	mkdir -p $(RELEASE_2_0_REFERENCE)
	cp -r $(RELEASE_1_4_CHANGE)/rtl/. $(RELEASE_2_0_REFERENCE)/
	rm -f $(RELEASE_2_0_REFERENCE)/patched
	python3 scripts/set_id.py --from grade_153/rtl/top/sch_config.sv --to $(RELEASE_2_0_REFERENCE)/top/sch_config.sv
	touch $@

$(eval $(call equivalence_rule,top,$(TOP)/synth.v,scan_out,scan_en: 0$(comma) test_mode: 0,rst_n: 0,_reference_1_4))
$(eval $(call equivalence_rule,top,$(TOP)/synth.v,scan_out,scan_en: 0$(comma) test_mode: 1,rst_n: 0,_reference_1_4_test_mode))

release_2_0_reference = $(patsubst rtl/%,$(RELEASE_2_0_REFERENCE)/%,$(1))

.PHONY: release-2.0-equivalence-1.4
release-2.0-equivalence-1.4: $(RELEASE_2_0)/rtl/patched $(RELEASE_2_0_REFERENCE)/patched
	$(RELEASE_2_0_MAKE) top-synth
	$(RELEASE_2_0_MAKE) -o $(RELEASE_2_0)/top/synth.v -o $(RELEASE_2_0)/top/synth.stamp \
	    top_RTL='$(call release_2_0_reference,$(top_SOURCES) $(RELEASE_1_4_NEW_RTL))' \
	    $(RELEASE_2_0)/top/equivalence_reference_1_4/pass $(RELEASE_2_0)/top/equivalence_reference_1_4_test_mode/pass

# Sign-off of release 2.0
# The partition is built and signed off while the top is built on its views.
# The project's checks then run on the grade's layouts. A verdict does not
# stop what follows; the target fails at the end if anything failed.
SIGNOFF_2_0_CARRIER := $(RELEASE_2_0)/signoff_carrier
SIGNOFF_2_0_TOP := $(RELEASE_2_0)/signoff_top

.PHONY: signoff-2.0
signoff-2.0: $(RELEASE_2_0)/rtl/patched
	$(RELEASE_2_0_MAKE) carrier-final carrier-gds carrier-views carrier-picture pins-start
	$(MAKE) --no-print-directory release-2.0-bench
	@failed=; \
	signoff run signoff/holbaek_carrier_153.toml -D build=$(RELEASE_2_0) --out $(SIGNOFF_2_0_CARRIER) \
	    > $(RELEASE_2_0)/signoff_carrier.log 2>&1 & carrier=$$!; \
	$(RELEASE_2_0_MAKE) top-final top-gds || { wait $$carrier; exit 1; }; \
	wait $$carrier || failed="$$failed holbaek_carrier_153"; \
	cat $(RELEASE_2_0)/signoff_carrier.log; \
	signoff run signoff/holbaek_sch_153.toml -D build=$(RELEASE_2_0) --out $(SIGNOFF_2_0_TOP) \
	    > $(RELEASE_2_0)/signoff_top.log 2>&1 || failed="$$failed holbaek_sch_153"; \
	cat $(RELEASE_2_0)/signoff_top.log; \
	$(MAKE) --no-print-directory release-2.0-checks || failed="$$failed release-2.0-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-2.0 failed:$$failed"; exit 1; fi

# Checks of release 2.0
# Equivalence of both levels' layout netlists with the grade's RTL and of the
# grade's top with release 1.4's RTL, the floorplan, held pins, spares, the
# partition's clock tree form, and the release 1.0 checks with the grade's
# constraints, boundary timing and the power breakdown.
RELEASE_2_0_VARS = TOP_SIGNOFF=$(SIGNOFF_2_0_TOP) SIGNOFF_TOP=$(SIGNOFF_2_0_TOP) \
    CARRIER_SIGNOFF=$(SIGNOFF_2_0_CARRIER)

.PHONY: release-2.0-checks
release-2.0-checks: $(RELEASE_2_0)/rtl/patched
	@failed=; \
	$(RELEASE_2_0_MAKE) carrier-equivalence-final || failed="$$failed carrier-equivalence-final"; \
	$(RELEASE_2_0_MAKE) top-equivalence || failed="$$failed top-equivalence"; \
	$(MAKE) --no-print-directory release-2.0-equivalence-1.4 || failed="$$failed release-2.0-equivalence-1.4"; \
	$(RELEASE_2_0_MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(RELEASE_2_0_MAKE) check-held-pins || failed="$$failed check-held-pins"; \
	$(RELEASE_2_0_MAKE) check-spares || failed="$$failed check-spares"; \
	$(RELEASE_2_0_MAKE) checks-sim $(RELEASE_2_0_VARS) || failed="$$failed checks-sim"; \
	$(RELEASE_2_0_MAKE) checks-clock $(RELEASE_2_0_VARS) || failed="$$failed checks-clock"; \
	$(RELEASE_2_0_MAKE) latency || failed="$$failed latency"; \
	$(RELEASE_2_0_MAKE) boundary-timing BOUNDARY_SIGNOFF=$(SIGNOFF_2_0_TOP) || failed="$$failed boundary-timing"; \
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(SIGNOFF_2_0_TOP) \
	    POWER_PARTITION_SIGNOFF=$(SIGNOFF_2_0_CARRIER) POWER_OUT=$(RELEASE_2_0)/power || failed="$$failed power-breakdown"; \
	if [ -n "$$failed" ]; then echo "release-2.0-checks failed:$$failed"; exit 1; fi

# Hand-off of release 2.0
# Both levels' views at 6.51 ns with each level's spare list in
# $(RELEASE_2_0)/handoff, their timing from that folder alone against the
# grade's sign-off, and the partition's views against release 1.4's hand-off
# (HANDOFF_REFERENCE).
RELEASE_2_0_HANDOFF = HANDOFF_TOP_LEVEL=$(RELEASE_2_0)/top \
    HANDOFF_CARRIER_SDC_func=constraints/holbaek_carrier_153_func.sdc \
    HANDOFF_TOP_SDC_func=constraints/holbaek_sch_153_func.sdc \
    HANDOFF_SIGNOFF_CARRIER=$(SIGNOFF_2_0_CARRIER) HANDOFF_SIGNOFF_TOP=$(SIGNOFF_2_0_TOP) \
    HANDOFF_CARRIER_SPARES=$(RELEASE_2_0)/carrier/spares.csv HANDOFF_TOP_SPARES=$(RELEASE_2_0)/top/spares.csv

.PHONY: handoff handoff-timing handoff-compare
handoff: $(RELEASE_2_0)/rtl/patched
	$(RELEASE_2_0_MAKE) handoff-views $(RELEASE_2_0_HANDOFF)

handoff-timing: $(RELEASE_2_0)/rtl/patched
	$(RELEASE_2_0_MAKE) handoff-views-timing $(RELEASE_2_0_HANDOFF)

handoff-compare: $(RELEASE_2_0)/rtl/patched
	$(RELEASE_2_0_MAKE) handoff-views-compare $(RELEASE_2_0_HANDOFF)

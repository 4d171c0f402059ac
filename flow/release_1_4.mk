# Release 1.4: release 1.3's function with spare cells, revision cells and
# pins held from release 1.3 (the base), and the metal-only change of the
# routed base top
#
# The base's RTL is release 1.3's patched RTL with the revision cells of
# eco/release_1_4/base/. A second make builds both levels in the release's own
# build folder with the 1.0 rules and scripts, reading the settings of
# flow/carrier/release_1_4.tcl and flow/top/release_1_4.tcl.

RELEASE_1_4 := $(BUILD)/release_1_4
RELEASE_1_4_PATCHES := $(RELEASE_1_3_PATCHES) $(sort $(wildcard eco/release_1_4/base/*.patch))
RELEASE_1_4_NEW_RTL := $(if $(wildcard eco/release_1_4/base/*.patch),rtl/common/hb_revision.sv)
release_1_4_rtl = $(patsubst rtl/%,$(RELEASE_1_4)/rtl/%,$(1))

# Patched copy of the RTL
$(RELEASE_1_4)/rtl.stamp: $(sort $(carrier_RTL) $(top_SOURCES)) $(RELEASE_1_4_PATCHES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(RELEASE_1_4_PATCHES))

$(RELEASE_1_4)/rtl/patched: $(RELEASE_1_4)/rtl.stamp
	rm -rf $(RELEASE_1_4)/rtl
	mkdir -p $(RELEASE_1_4)/rtl
	cp -r rtl/. $(RELEASE_1_4)/rtl/
	for patch in $(RELEASE_1_4_PATCHES); do \
	  patch -d $(RELEASE_1_4) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

# Make of the release's build folder
# Every target of the 1.0 flow and of the checks can be built for the base as
# release-1.4-TARGET, for example release-1.4-carrier-global-place.
# The scripts and tables that only this release's settings read are inputs of
# every layout stage.
RELEASE_1_4_INPUTS := flow/held_pins.tcl flow/pins/holbaek_carrier.csv flow/pins/holbaek_sch.csv flow/spares.tcl

# Layout settings, flow/LEVEL/$(RELEASE_1_4_SETTINGS).tcl; a trial can name
# its own file that sources the release's.
RELEASE_1_4_SETTINGS ?= release_1_4

# Synthesis keeps both cells of every revision bit, also the one that drives
# nothing, so that a metal-only change can move the bit.
RELEASE_1_4_KEEP_INSTANCES := u_config.u_revision.*

RELEASE_1_4_MAKE = $(MAKE) --no-print-directory BUILD=$(RELEASE_1_4) FLOW_RELEASE=$(RELEASE_1_4_SETTINGS) \
    FLOW_RELEASE_INPUTS='$(RELEASE_1_4_INPUTS)' \
    top_KEEP_INSTANCES='$(RELEASE_1_4_KEEP_INSTANCES)' \
    carrier_RTL='$(call release_1_4_rtl,$(carrier_RTL))' \
    top_RTL='$(call release_1_4_rtl,$(top_SOURCES) $(RELEASE_1_4_NEW_RTL))' \
    RTL_FILES='$(call release_1_4_rtl,$(RTL_FILES) $(RELEASE_1_4_NEW_RTL))' \
    SIM_RTL=$(RELEASE_1_4)/rtl \
    CARRIER_LEF=$(RELEASE_1_4)/carrier/views/holbaek_carrier.lef \
    CARRIER_SLOW_LIB=$(RELEASE_1_4)/carrier/views/holbaek_carrier_$(CORNER_SLOW).lib \
    CARRIER_FAST_LIB=$(RELEASE_1_4)/carrier/views/holbaek_carrier_$(CORNER_FAST).lib

release-1.4-%: $(RELEASE_1_4)/rtl/patched
	$(RELEASE_1_4_MAKE) $*

# The change's targets read its RTL, which this make patches.
release-1.4-metal-eco-%: $(RELEASE_1_4)/rtl/patched $(RELEASE_1_4)/change/rtl/patched
	$(RELEASE_1_4_MAKE) metal-eco-$*

.PHONY: release-1.4-rtl
release-1.4-rtl: $(RELEASE_1_4)/rtl/patched

# Changed RTL and bench of the 1.4 top
# The change's RTL patches go onto a copy of the base's patched RTL, and its
# bench patch onto a copy of the bench, which only the 1.4 top's sign-off
# reads. The base and every earlier release run the bench as it stands.
RELEASE_1_4_CHANGE := $(RELEASE_1_4)/change
RELEASE_1_4_CHANGE_PATCHES := $(sort $(wildcard eco/release_1_4/change/*.patch))
RELEASE_1_4_BENCH_PATCHES := $(sort $(wildcard eco/release_1_4/bench/*.patch))

$(RELEASE_1_4_CHANGE)/rtl.stamp: $(RELEASE_1_4)/rtl/patched $(RELEASE_1_4_CHANGE_PATCHES) FORCE
	$(call content_stamp,$@,$(RELEASE_1_4)/rtl.stamp $(RELEASE_1_4_CHANGE_PATCHES),$(RELEASE_1_4_CHANGE_PATCHES))

$(RELEASE_1_4_CHANGE)/rtl/patched: $(RELEASE_1_4_CHANGE)/rtl.stamp
	@test -n "$(RELEASE_1_4_CHANGE_PATCHES)" || { echo "no patch in eco/release_1_4/change/"; exit 1; }
	rm -rf $(RELEASE_1_4_CHANGE)/rtl
	mkdir -p $(RELEASE_1_4_CHANGE)/rtl
	cp -r $(RELEASE_1_4)/rtl/. $(RELEASE_1_4_CHANGE)/rtl/
	rm -f $(RELEASE_1_4_CHANGE)/rtl/patched
	for patch in $(RELEASE_1_4_CHANGE_PATCHES); do \
	  patch -d $(RELEASE_1_4_CHANGE) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

$(RELEASE_1_4_CHANGE)/tb.stamp: $(BENCH_FILES) $(RELEASE_1_4_BENCH_PATCHES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(RELEASE_1_4_BENCH_PATCHES))

$(RELEASE_1_4_CHANGE)/tb/patched: $(RELEASE_1_4_CHANGE)/tb.stamp
	@test -n "$(RELEASE_1_4_BENCH_PATCHES)" || { echo "no patch in eco/release_1_4/bench/"; exit 1; }
	rm -rf $(RELEASE_1_4_CHANGE)/tb
	mkdir -p $(RELEASE_1_4_CHANGE)/tb
	cp -r tb/. $(RELEASE_1_4_CHANGE)/tb/
	for patch in $(RELEASE_1_4_BENCH_PATCHES); do \
	  patch -d $(RELEASE_1_4_CHANGE) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

.PHONY: release-1.4-change-rtl release-1.4-change-bench
release-1.4-change-rtl: $(RELEASE_1_4_CHANGE)/rtl/patched
release-1.4-change-bench: $(RELEASE_1_4_CHANGE)/tb/patched

# Metal-only change of the routed base top
# In the release's make, the base top is $(BUILD)/top and the change's
# folder $(BUILD)/change, on the base's partition views.
METAL_ECO_BASE := $(BUILD)/top
METAL_ECO := $(BUILD)/change
METAL_ECO_RTL_READY := $(METAL_ECO)/rtl/patched
METAL_ECO_VIEWS := $(BUILD)/carrier/views
METAL_ECO_CARRIER_GDS := $(BUILD)/carrier/final.gds
METAL_ECO_SIGNOFF_BUILD := $(BUILD)
include flow/metal_eco.mk

# Sign-off of release 1.4
# The partition is built and signed off while the base top and the 1.4 top
# are built on its views, and the two tops are signed off side by side once
# the partition's report, which both read, is written. The project's checks
# then run on the release's layouts. A verdict does not stop what follows;
# the target fails at the end if anything failed.
SIGNOFF_1_4_CARRIER := $(RELEASE_1_4)/signoff_carrier
SIGNOFF_1_4_BASE := $(RELEASE_1_4)/signoff_base
SIGNOFF_1_4_TOP := $(RELEASE_1_4)/signoff_top

.PHONY: signoff-1.4
signoff-1.4: $(RELEASE_1_4)/rtl/patched
	$(RELEASE_1_4_MAKE) carrier-final carrier-gds carrier-views carrier-picture pins-start
	$(MAKE) --no-print-directory release-1.4-change-rtl release-1.4-change-bench
	@failed=; \
	signoff run signoff/holbaek_carrier_1_4.toml -D build=$(RELEASE_1_4) --out $(SIGNOFF_1_4_CARRIER) \
	    > $(RELEASE_1_4)/signoff_carrier.log 2>&1 & carrier=$$!; \
	$(RELEASE_1_4_MAKE) top-final top-gds metal-eco-final metal-eco-gds || { wait $$carrier; exit 1; }; \
	wait $$carrier || failed="$$failed holbaek_carrier_1_4"; \
	cat $(RELEASE_1_4)/signoff_carrier.log; \
	signoff run signoff/holbaek_sch_1_4_base.toml -D build=$(RELEASE_1_4) --out $(SIGNOFF_1_4_BASE) \
	    > $(RELEASE_1_4)/signoff_base.log 2>&1 & base=$$!; \
	signoff run signoff/holbaek_sch_1_4.toml -D build=$(RELEASE_1_4) --out $(SIGNOFF_1_4_TOP) \
	    > $(RELEASE_1_4)/signoff_top.log 2>&1 & top=$$!; \
	wait $$base || failed="$$failed holbaek_sch_1_4_base"; \
	wait $$top || failed="$$failed holbaek_sch_1_4"; \
	cat $(RELEASE_1_4)/signoff_base.log $(RELEASE_1_4)/signoff_top.log; \
	$(MAKE) --no-print-directory release-1.4-checks || failed="$$failed release-1.4-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.4 failed:$$failed"; exit 1; fi

# Checks of release 1.4
# On the base: equivalence of both levels' layout netlists with the base's
# RTL, the floorplan, held pins and spares, and the release 1.0 checks. On the
# 1.4 top: equivalence of its netlist with the changed RTL, and the release
# 1.0 checks with its netlist, layout, RTL and sign-off folder, boundary
# timing and the power breakdown.
RELEASE_1_4_CHECKS_CLOCK := $(RELEASE_1_4)/checks_clock_change
RELEASE_1_4_TOP_VARS = TOP_SIGNOFF=$(SIGNOFF_1_4_TOP) SIGNOFF_TOP=$(SIGNOFF_1_4_TOP) \
    TOP_FINAL_DEF=$(RELEASE_1_4)/change/final.def TOP_SCAN_NETLIST=$(RELEASE_1_4)/change/final.v \
    SIM_RTL=$(RELEASE_1_4)/change/rtl CHECKS_CLOCK=$(RELEASE_1_4_CHECKS_CLOCK) \
    SIM_CHECKS=$(RELEASE_1_4)/checks_sim_change
RELEASE_1_4_BASE_VARS = TOP_SIGNOFF=$(SIGNOFF_1_4_BASE) SIGNOFF_TOP=$(SIGNOFF_1_4_BASE)
RELEASE_1_4_CHANGE_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/holbaek_sch_1_4.json'))['files']))")

.PHONY: release-1.4-checks
release-1.4-checks: $(RELEASE_1_4)/rtl/patched
	@failed=; \
	$(RELEASE_1_4_MAKE) carrier-equivalence-final || failed="$$failed carrier-equivalence-final"; \
	$(RELEASE_1_4_MAKE) top-equivalence || failed="$$failed top-equivalence"; \
	$(RELEASE_1_4_MAKE) metal-eco-equivalence || failed="$$failed metal-eco-equivalence"; \
	$(RELEASE_1_4_MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(RELEASE_1_4_MAKE) check-held-pins || failed="$$failed check-held-pins"; \
	$(RELEASE_1_4_MAKE) check-spares || failed="$$failed check-spares"; \
	$(RELEASE_1_4_MAKE) checks-sim $(RELEASE_1_4_BASE_VARS) || failed="$$failed checks-sim (base)"; \
	$(RELEASE_1_4_MAKE) checks-clock $(RELEASE_1_4_BASE_VARS) || failed="$$failed checks-clock (base)"; \
	$(RELEASE_1_4_MAKE) latency || failed="$$failed latency (base)"; \
	$(RELEASE_1_4_MAKE) checks-sim $(RELEASE_1_4_TOP_VARS) || failed="$$failed checks-sim"; \
	$(RELEASE_1_4_MAKE) checks-clock $(RELEASE_1_4_TOP_VARS) || failed="$$failed checks-clock"; \
	$(RELEASE_1_4_MAKE) latency RTL_FILES='$(RELEASE_1_4_CHANGE_FILES)' LATENCY_DIR=$(RELEASE_1_4)/latency_change \
	    || failed="$$failed latency"; \
	$(RELEASE_1_4_MAKE) boundary-timing BOUNDARY_SIGNOFF=$(SIGNOFF_1_4_TOP) || failed="$$failed boundary-timing"; \
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(SIGNOFF_1_4_TOP) \
	    POWER_PARTITION_SIGNOFF=$(SIGNOFF_1_4_CARRIER) POWER_OUT=$(RELEASE_1_4)/power || failed="$$failed power-breakdown"; \
	if [ -n "$$failed" ]; then echo "release-1.4-checks failed:$$failed"; exit 1; fi

# Hand-off of release 1.4
# The views of the base's partition and of the 1.4 top, with each level's
# spare list, in $(RELEASE_1_4)/handoff, their timing from that folder alone
# against the release's sign-off, and the partition's views against an
# earlier hand-off (HANDOFF_REFERENCE).
$(METAL_ECO)/spares.csv: $(METAL_ECO)/final.def scripts/spare_list.py scripts/layout_reader.py
	python3 scripts/spare_list.py --def $(METAL_ECO)/final.def --lef $(CHECKS_LEF) --csv $@

RELEASE_1_4_HANDOFF = HANDOFF_TOP_LEVEL=$(RELEASE_1_4)/change \
    HANDOFF_SIGNOFF_CARRIER=$(SIGNOFF_1_4_CARRIER) HANDOFF_SIGNOFF_TOP=$(SIGNOFF_1_4_TOP) \
    HANDOFF_CARRIER_SPARES=$(RELEASE_1_4)/carrier/spares.csv HANDOFF_TOP_SPARES=$(RELEASE_1_4)/change/spares.csv \
    HANDOFF_CLOCK_ARRIVAL=$(RELEASE_1_4_CHECKS_CLOCK)/clock_arrival.csv

.PHONY: handoff-1.4 handoff-timing-1.4 handoff-compare-1.4
handoff-1.4: $(RELEASE_1_4)/rtl/patched
	$(RELEASE_1_4_MAKE) handoff-views $(RELEASE_1_4_HANDOFF)

handoff-timing-1.4: $(RELEASE_1_4)/rtl/patched
	$(RELEASE_1_4_MAKE) handoff-views-timing $(RELEASE_1_4_HANDOFF)

handoff-compare-1.4: $(RELEASE_1_4)/rtl/patched
	$(RELEASE_1_4_MAKE) handoff-views-compare $(RELEASE_1_4_HANDOFF)

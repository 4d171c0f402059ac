# Release 1.3: both levels built again from release 1.1's RTL with the power patches
#
# The 1.0 RTL and the flow stay as they are, so that release 1.2 builds as
# before. The patches of eco/ and eco/release_1_3/ go onto a copy of the RTL
# in the release's own build folder, and a second make builds every level
# there with the same rules and scripts as release 1.0.

RELEASE_1_3 := $(BUILD)/release_1_3
RELEASE_1_3_PATCHES := eco/sch_finish_deficit.patch $(sort $(wildcard eco/release_1_3/*.patch))
release_1_3_rtl = $(patsubst rtl/%,$(RELEASE_1_3)/rtl/%,$(1))

# Patched copy of the RTL
$(RELEASE_1_3)/rtl.stamp: $(sort $(carrier_RTL) $(top_SOURCES)) $(RELEASE_1_3_PATCHES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(RELEASE_1_3_PATCHES))

$(RELEASE_1_3)/rtl/patched: $(RELEASE_1_3)/rtl.stamp
	rm -rf $(RELEASE_1_3)/rtl
	mkdir -p $(RELEASE_1_3)/rtl
	cp -r rtl/. $(RELEASE_1_3)/rtl/
	for patch in $(RELEASE_1_3_PATCHES); do \
	  patch -d $(RELEASE_1_3) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $@

# Make of the release's build folder
# The partition's views are named here, since the release 1.0 make exports
# its own to the second make. The layout scripts read the release's settings after release 1.0's, from
# flow/carrier/release_1_3.tcl and flow/top/release_1_3.tcl. Every target of the 1.0 flow and of the checks can be built for release
# 1.3 as release-1.3-TARGET, for example release-1.3-top-cts.
RELEASE_1_3_MAKE = $(MAKE) --no-print-directory BUILD=$(RELEASE_1_3) FLOW_RELEASE=release_1_3 \
    carrier_RTL='$(call release_1_3_rtl,$(carrier_RTL))' \
    top_RTL='$(call release_1_3_rtl,$(top_SOURCES))' \
    RTL_FILES='$(call release_1_3_rtl,$(RTL_FILES))' \
    SIM_RTL=$(RELEASE_1_3)/rtl \
    CARRIER_LEF=$(RELEASE_1_3)/carrier/views/holbaek_carrier.lef \
    CARRIER_SLOW_LIB=$(RELEASE_1_3)/carrier/views/holbaek_carrier_$(CORNER_SLOW).lib \
    CARRIER_FAST_LIB=$(RELEASE_1_3)/carrier/views/holbaek_carrier_$(CORNER_FAST).lib

release-1.3-%: $(RELEASE_1_3)/rtl/patched
	$(RELEASE_1_3_MAKE) $*

.PHONY: release-1.3-rtl
release-1.3-rtl: $(RELEASE_1_3)/rtl/patched

# Sign-off of release 1.3
# Each level is built and signed off in turn, and then the project's checks
# run on the release's layouts. A verdict does not stop what follows; the
# target fails at the end if anything failed.
SIGNOFF_1_3_CARRIER := $(RELEASE_1_3)/signoff_carrier
SIGNOFF_1_3_TOP := $(RELEASE_1_3)/signoff_top

.PHONY: signoff-1.3
signoff-1.3: $(RELEASE_1_3)/rtl/patched
	$(RELEASE_1_3_MAKE) carrier-final carrier-gds carrier-views carrier-picture
	@failed=; \
	signoff run signoff/holbaek_carrier_1_3.toml -D build=$(RELEASE_1_3) --out $(SIGNOFF_1_3_CARRIER) \
	    || failed="$$failed holbaek_carrier_1_3"; \
	$(RELEASE_1_3_MAKE) top-final top-gds || exit 1; \
	signoff run signoff/holbaek_sch_1_3.toml -D build=$(RELEASE_1_3) --out $(SIGNOFF_1_3_TOP) \
	    || failed="$$failed holbaek_sch_1_3"; \
	$(MAKE) --no-print-directory release-1.3-checks || failed="$$failed release-1.3-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.3 failed:$$failed"; exit 1; fi

# Checks of release 1.3
# The checks of release 1.0 on the new layouts, equivalence of both levels'
# layout netlists with the patched RTL, the partition's views against flat
# timing, the lockstep runs of release 1.1's RTL beside release 1.3's, and
# the breakdown of the release's sign-off power.
.PHONY: release-1.3-checks
release-1.3-checks: $(RELEASE_1_3)/rtl/patched
	@failed=; \
	$(RELEASE_1_3_MAKE) carrier-equivalence || failed="$$failed carrier-equivalence"; \
	$(RELEASE_1_3_MAKE) top-equivalence || failed="$$failed top-equivalence"; \
	$(RELEASE_1_3_MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(RELEASE_1_3_MAKE) checks-sim || failed="$$failed checks-sim"; \
	$(RELEASE_1_3_MAKE) checks-clock || failed="$$failed checks-clock"; \
	$(RELEASE_1_3_MAKE) latency || failed="$$failed latency"; \
	$(RELEASE_1_3_MAKE) boundary-timing BOUNDARY_SIGNOFF=$(SIGNOFF_1_3_TOP) || failed="$$failed boundary-timing"; \
	$(MAKE) --no-print-directory lockstep-1.3 || failed="$$failed lockstep-1.3"; \
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(SIGNOFF_1_3_TOP) \
	    POWER_PARTITION_SIGNOFF=$(SIGNOFF_1_3_CARRIER) POWER_OUT=$(RELEASE_1_3)/power || failed="$$failed power-breakdown"; \
	if [ -n "$$failed" ]; then echo "release-1.3-checks failed:$$failed"; exit 1; fi

# Hand-off of release 1.3
# The views of the release's partition and top in $(RELEASE_1_3)/handoff,
# their timing from that folder alone against the release's sign-off, and
# the partition's views against an earlier hand-off (HANDOFF_REFERENCE).
RELEASE_1_3_HANDOFF = HANDOFF_TOP_LEVEL=$(RELEASE_1_3)/top \
    HANDOFF_SIGNOFF_CARRIER=$(SIGNOFF_1_3_CARRIER) HANDOFF_SIGNOFF_TOP=$(SIGNOFF_1_3_TOP) \
    HANDOFF_CLOCK_ARRIVAL=$(RELEASE_1_3)/checks_clock/clock_arrival.csv

.PHONY: handoff-1.3 handoff-timing-1.3 handoff-compare-1.3
handoff-1.3: $(RELEASE_1_3)/rtl/patched
	$(RELEASE_1_3_MAKE) handoff-views $(RELEASE_1_3_HANDOFF)

handoff-timing-1.3: $(RELEASE_1_3)/rtl/patched
	$(RELEASE_1_3_MAKE) handoff-views-timing $(RELEASE_1_3_HANDOFF)

handoff-compare-1.3: $(RELEASE_1_3)/rtl/patched
	$(RELEASE_1_3_MAKE) handoff-views-compare $(RELEASE_1_3_HANDOFF)

# Hand-off of release 1.2, in $(BUILD)/handoff
.PHONY: handoff-1.2 handoff-timing-1.2
handoff-1.2: handoff-views

handoff-timing-1.2: handoff-views-timing

# Release 1.1's RTL beside release 1.3's
# Every bench run in both simulators, every output of the top and of each
# partition compared in every cycle, and the planted differences that the
# comparison must catch.
.PHONY: lockstep-1.3
lockstep-1.3: $(RELEASE_1_3)/rtl/patched $(ECO)/rtl/patched
	@failed=; \
	$(MAKE) --no-print-directory lockstep LOCKSTEP_CANDIDATE=$(RELEASE_1_3)/rtl || failed="$$failed lockstep"; \
	$(MAKE) --no-print-directory lockstep-four-state LOCKSTEP_CANDIDATE=$(RELEASE_1_3)/rtl || failed="$$failed lockstep-four-state"; \
	$(MAKE) --no-print-directory lockstep-planted LOCKSTEP_CANDIDATE=$(RELEASE_1_3)/rtl || failed="$$failed lockstep-planted"; \
	if [ -n "$$failed" ]; then echo "lockstep-1.3 failed:$$failed"; exit 1; fi

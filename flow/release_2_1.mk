# Release 2.1: both clock grades of both levels from one RTL, with release
# 1.4's outlines and pins
#
# The RTL is release 1.4's changed RTL with the source files of grade_153/rtl/
# in place of their 1.4 versions, and the grades' copies differ only in the
# clock grade byte of ID. A second make builds both levels of a grade in its
# own build folder with the 1.0 rules and scripts, the grade's constraints
# and the settings of flow/carrier/release_2_0.tcl and flow/top/release_2_0.tcl,
# which both grades share.

RELEASE_2_1_GRADES := 153 134

# 153.6 MHz grade
RELEASE_2_1_153 := $(BUILD)/release_2_1_153
RELEASE_2_1_153_ID_GRADE := 01
RELEASE_2_1_153_PERIOD := 6.51
RELEASE_2_1_153_CARRIER_SDC := constraints/holbaek_carrier_153_func.sdc
RELEASE_2_1_153_TOP_SDC := constraints/holbaek_sch_153_func.sdc
RELEASE_2_1_153_CARRIER_CONFIG := signoff/holbaek_carrier_153.toml
RELEASE_2_1_153_TOP_CONFIG := signoff/holbaek_sch_153.toml
RELEASE_2_1_153_CARRIER_LIMITS := signoff/holbaek_carrier_153.limits.toml
RELEASE_2_1_153_TOP_LIMITS := signoff/holbaek_sch_153.limits.toml
RELEASE_2_1_153_BENCH_PATCHES := $(RELEASE_1_4_BENCH_PATCHES) eco/release_2_1/bench/grade_153_id.patch

# 134.4 MHz grade
RELEASE_2_1_134 := $(BUILD)/release_2_1_134
RELEASE_2_1_134_ID_GRADE := 00
RELEASE_2_1_134_PERIOD := 7.44
RELEASE_2_1_134_CARRIER_SDC := constraints/holbaek_carrier_func.sdc
RELEASE_2_1_134_TOP_SDC := constraints/holbaek_sch_func.sdc
RELEASE_2_1_134_CARRIER_CONFIG := signoff/holbaek_carrier_134.toml
RELEASE_2_1_134_TOP_CONFIG := signoff/holbaek_sch_134.toml
RELEASE_2_1_134_CARRIER_LIMITS := signoff/holbaek_carrier.limits.toml
RELEASE_2_1_134_TOP_LIMITS := signoff/holbaek_sch.limits.toml
RELEASE_2_1_134_BENCH_PATCHES := $(RELEASE_1_4_BENCH_PATCHES) eco/release_2_1/bench/grade_134_id.patch

# Sources
RELEASE_2_1_SOURCES := $(sort $(shell find grade_153/rtl -name '*.sv' 2>/dev/null))
RELEASE_2_1_PATCHES := $(RELEASE_1_4_PATCHES) $(RELEASE_1_4_CHANGE_PATCHES)
release_2_1_rtl = $(patsubst rtl/%,$(RELEASE_2_1_$(1))/rtl/%,$(2))

# Modules that 1.4 does not have, each in a file of its own
RELEASE_2_1_NEW_RTL := $(filter-out $(RTL_FILES) $(RELEASE_1_4_NEW_RTL),$(patsubst grade_153/%,%,$(RELEASE_2_1_SOURCES)))

# Make of a grade's build folder
# Every target of the 1.0 flow and of the checks can be built for a grade as
# release-2.1-GRADE-TARGET, for example release-2.1-134-carrier-cts.
RELEASE_2_1_SETTINGS ?= release_2_0
RELEASE_2_1_INPUTS := $(RELEASE_1_4_INPUTS) flow/carrier/release_1_4.tcl flow/top/release_1_4.tcl \
    flow/top/capture_rows.tcl flow/top/clock_offsets.tcl \
    flow/carrier/release_1_3.tcl flow/top/release_1_3.tcl

release_2_1_make = $(MAKE) --no-print-directory BUILD=$(RELEASE_2_1_$(1)) FLOW_RELEASE=$(RELEASE_2_1_SETTINGS) \
    FLOW_RELEASE_INPUTS='$(RELEASE_2_1_INPUTS)' \
    top_KEEP_INSTANCES='$(RELEASE_1_4_KEEP_INSTANCES)' \
    carrier_SDC=$(RELEASE_2_1_$(1)_CARRIER_SDC) \
    top_SDC=$(RELEASE_2_1_$(1)_TOP_SDC) \
    FLAT_SDC_FUNC=$(RELEASE_2_1_$(1)_TOP_SDC) \
    carrier_RTL='$(call release_2_1_rtl,$(1),$(carrier_RTL))' \
    top_RTL='$(call release_2_1_rtl,$(1),$(top_SOURCES) $(RELEASE_1_4_NEW_RTL) $(RELEASE_2_1_NEW_RTL))' \
    RTL_FILES='$(call release_2_1_rtl,$(1),$(RTL_FILES) $(RELEASE_1_4_NEW_RTL) $(RELEASE_2_1_NEW_RTL))' \
    SIM_RTL=$(RELEASE_2_1_$(1))/rtl \
    IR_PARTITION_LIMITS=$(RELEASE_2_1_$(1)_CARRIER_LIMITS) \
    IR_TOP_LIMITS=$(RELEASE_2_1_$(1)_TOP_LIMITS) \
    CARRIER_LEF=$(RELEASE_2_1_$(1))/carrier/views/holbaek_carrier.lef \
    CARRIER_SLOW_LIB=$(RELEASE_2_1_$(1))/carrier/views/holbaek_carrier_$(CORNER_SLOW).lib \
    CARRIER_FAST_LIB=$(RELEASE_2_1_$(1))/carrier/views/holbaek_carrier_$(CORNER_FAST).lib

# Sub-makes of this folder go through a variable, because make -n runs every
# line that names $(MAKE) itself, and these lines start sign-off runs too.
RELEASE_2_1_HERE = $(MAKE) --no-print-directory

# Sign-off takes as many cores as the layout tools' threads. Within a grade
# the partition's sign-off runs beside the top's layout, so a grade takes up
# to twice that.
RELEASE_2_1_SIGNOFF_CORES := $(TOOL_THREADS)

# Checks' folders
release_2_1_signoff_carrier = $(RELEASE_2_1_$(1))/signoff_carrier
release_2_1_signoff_top = $(RELEASE_2_1_$(1))/signoff_top
release_2_1_check_vars = TOP_SIGNOFF=$(call release_2_1_signoff_top,$(1)) SIGNOFF_TOP=$(call release_2_1_signoff_top,$(1)) \
    CARRIER_SIGNOFF=$(call release_2_1_signoff_carrier,$(1))

# Hand-off
# Both levels' views with each level's spare list and the flat clock arrival
# table in the grade's handoff folder
release_2_1_handoff = HANDOFF_TOP_LEVEL=$(RELEASE_2_1_$(1))/top \
    HANDOFF_CARRIER_SDC_func=$(RELEASE_2_1_$(1)_CARRIER_SDC) \
    HANDOFF_TOP_SDC_func=$(RELEASE_2_1_$(1)_TOP_SDC) \
    HANDOFF_SIGNOFF_CARRIER=$(call release_2_1_signoff_carrier,$(1)) \
    HANDOFF_SIGNOFF_TOP=$(call release_2_1_signoff_top,$(1)) \
    HANDOFF_CARRIER_SPARES=$(RELEASE_2_1_$(1))/carrier/spares.csv \
    HANDOFF_TOP_SPARES=$(RELEASE_2_1_$(1))/top/spares.csv \
    HANDOFF_CLOCK_ARRIVAL=$(RELEASE_2_1_$(1))/checks_clock/clock_arrival.csv

# Patched copy of the bench
# $(1) folder, $(2) the variable that lists its patches
define patched_bench_rule
$(1)/tb.stamp: $$(BENCH_FILES) $$($(2)) FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$$($(2)))

$(1)/tb/patched: $(1)/tb.stamp
	rm -rf $(1)/tb
	mkdir -p $(1)/tb
	cp -r tb/. $(1)/tb/
	for patch in $$($(2)); do \
	  patch -d $(1) -p1 --forward --no-backup-if-mismatch -r - < $$$$patch || exit 1; \
	done
	touch $$@
endef

# Rules of one grade
# $(1) is the grade, 153 or 134.
define release_2_1_grade

# RTL copy
# 1.4's patches go onto a copy of the 1.0 RTL, the files of grade_153/rtl/ then
# replace their 1.4 versions whole, and the grade byte of ID is set last.
$$(RELEASE_2_1_$(1))/rtl.stamp: $$(sort $$(carrier_RTL) $$(top_SOURCES)) $$(RELEASE_2_1_PATCHES) $$(RELEASE_2_1_SOURCES) \
    scripts/set_id.py FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$$(RELEASE_2_1_PATCHES) $$(RELEASE_2_1_SOURCES) ID_GRADE $$(RELEASE_2_1_$(1)_ID_GRADE))

$$(RELEASE_2_1_$(1))/rtl/patched: $$(RELEASE_2_1_$(1))/rtl.stamp
	rm -rf $$(RELEASE_2_1_$(1))/rtl
	mkdir -p $$(RELEASE_2_1_$(1))/rtl
	cp -r rtl/. $$(RELEASE_2_1_$(1))/rtl/
	for patch in $$(RELEASE_2_1_PATCHES); do \
	  patch -d $$(RELEASE_2_1_$(1)) -p1 --forward --no-backup-if-mismatch -r - < $$$$patch || exit 1; \
	done
	cp -r grade_153/rtl/. $$(RELEASE_2_1_$(1))/rtl/
	python3 scripts/set_id.py --grade $$(RELEASE_2_1_$(1)_ID_GRADE) --to $$(RELEASE_2_1_$(1))/rtl/top/sch_config.sv
	touch $$@

# Bench
# The bench with 1.4's patch and the grade's, which changes only the expected ID
$(call patched_bench_rule,$(RELEASE_2_1_$(1)),RELEASE_2_1_$(1)_BENCH_PATCHES)

.PHONY: release-2.1-$(1)-rtl release-2.1-$(1)-bench bench-2.1-$(1) bench-2.1-$(1)-throughput
release-2.1-$(1)-rtl: $$(RELEASE_2_1_$(1))/rtl/patched
release-2.1-$(1)-bench: $$(RELEASE_2_1_$(1))/tb/patched

# The bench's runs on the grade's RTL at its period, with the throughput runs
# (THROUGHPUT_RUNS in tb/bench.mk) and the early close grant's (GRANT_RUNS), and
# those two lists alone
bench-2.1-$(1): $$(RELEASE_2_1_$(1))/rtl/patched $$(RELEASE_2_1_$(1))/tb/patched
	$$(call release_2_1_make,$(1)) bench BENCH_FILES=$$(RELEASE_2_1_$(1))/tb/holbaek_tb.sv \
	    BENCH_PERIOD=$$(RELEASE_2_1_$(1)_PERIOD) BENCH_RUNS='$$(BENCH_RUNS) $$(THROUGHPUT_RUNS) $$(GRANT_RUNS)'

bench-2.1-$(1)-throughput: $$(RELEASE_2_1_$(1))/rtl/patched $$(RELEASE_2_1_$(1))/tb/patched
	$$(call release_2_1_make,$(1)) bench BENCH_FILES=$$(RELEASE_2_1_$(1))/tb/holbaek_tb.sv \
	    BENCH_PERIOD=$$(RELEASE_2_1_$(1)_PERIOD) BENCH_RUNS='$$(THROUGHPUT_RUNS) $$(GRANT_RUNS)'

release-2.1-$(1)-%: $$(RELEASE_2_1_$(1))/rtl/patched
	$$(call release_2_1_make,$(1)) $$*

# Sign-off
# The partition is built and signed off while the top is built on its views.
# The project's checks then run on the grade's layouts. A verdict does not
# stop what follows, and the target fails at the end if anything failed.
.PHONY: signoff-2.1-$(1)
signoff-2.1-$(1): $$(RELEASE_2_1_$(1))/rtl/patched $$(RELEASE_2_1_$(1))/tb/patched
	$$(call release_2_1_make,$(1)) carrier-final carrier-gds carrier-views carrier-picture pins-start
	@failed=; \
	signoff run $$(RELEASE_2_1_$(1)_CARRIER_CONFIG) -j $$(RELEASE_2_1_SIGNOFF_CORES) -D build=$$(RELEASE_2_1_$(1)) \
	    --out $$(call release_2_1_signoff_carrier,$(1)) > $$(RELEASE_2_1_$(1))/signoff_carrier.log 2>&1 & carrier=$$$$!; \
	$$(call release_2_1_make,$(1)) top-final top-gds || { wait $$$$carrier; exit 1; }; \
	wait $$$$carrier || failed="$$$$failed $$(basename $$(notdir $$(RELEASE_2_1_$(1)_CARRIER_CONFIG)))"; \
	cat $$(RELEASE_2_1_$(1))/signoff_carrier.log; \
	signoff run $$(RELEASE_2_1_$(1)_TOP_CONFIG) -j $$(RELEASE_2_1_SIGNOFF_CORES) -D build=$$(RELEASE_2_1_$(1)) \
	    --out $$(call release_2_1_signoff_top,$(1)) > $$(RELEASE_2_1_$(1))/signoff_top.log 2>&1 \
	    || failed="$$$$failed $$(basename $$(notdir $$(RELEASE_2_1_$(1)_TOP_CONFIG)))"; \
	cat $$(RELEASE_2_1_$(1))/signoff_top.log; \
	$$(RELEASE_2_1_HERE) release-2.1-$(1)-checks || failed="$$$$failed release-2.1-$(1)-checks"; \
	if [ -n "$$$$failed" ]; then echo "make signoff-2.1-$(1) failed:$$$$failed"; exit 1; fi

# Checks
# Equivalence of both levels' layout netlists with the grade's RTL, the two
# grades' RTL against each other, the floorplan, held pins, spares, the
# partition's clock tree form, and the release 1.0 checks with the grade's
# constraints, boundary timing and the power breakdown. The function differs
# from release 1.4's, so no proof against 1.4's RTL runs.
.PHONY: release-2.1-$(1)-checks
release-2.1-$(1)-checks: $$(RELEASE_2_1_$(1))/rtl/patched
	@failed=; \
	$$(call release_2_1_make,$(1)) carrier-equivalence-final || failed="$$$$failed carrier-equivalence-final"; \
	$$(call release_2_1_make,$(1)) top-equivalence || failed="$$$$failed top-equivalence"; \
	$$(RELEASE_2_1_HERE) release-2.1-grades || failed="$$$$failed release-2.1-grades"; \
	$$(call release_2_1_make,$(1)) check-floorplan || failed="$$$$failed check-floorplan"; \
	$$(call release_2_1_make,$(1)) check-held-pins || failed="$$$$failed check-held-pins"; \
	$$(call release_2_1_make,$(1)) check-spares || failed="$$$$failed check-spares"; \
	$$(call release_2_1_make,$(1)) checks-sim $$(call release_2_1_check_vars,$(1)) || failed="$$$$failed checks-sim"; \
	$$(call release_2_1_make,$(1)) checks-clock $$(call release_2_1_check_vars,$(1)) || failed="$$$$failed checks-clock"; \
	$$(call release_2_1_make,$(1)) latency || failed="$$$$failed latency"; \
	$$(call release_2_1_make,$(1)) boundary-timing BOUNDARY_SIGNOFF=$$(call release_2_1_signoff_top,$(1)) \
	    || failed="$$$$failed boundary-timing"; \
	$$(RELEASE_2_1_HERE) power-breakdown POWER_SIGNOFF=$$(call release_2_1_signoff_top,$(1)) \
	    POWER_PARTITION_SIGNOFF=$$(call release_2_1_signoff_carrier,$(1)) POWER_OUT=$$(RELEASE_2_1_$(1))/power \
	    || failed="$$$$failed power-breakdown"; \
	if [ -n "$$$$failed" ]; then echo "release-2.1-$(1)-checks failed:$$$$failed"; exit 1; fi

# Hand-off
# The views in the grade's handoff folder, their timing from that folder
# alone against the grade's sign-off, and the partition's views against an
# earlier hand-off (HANDOFF_REFERENCE).
.PHONY: handoff-2.1-$(1) handoff-timing-2.1-$(1) handoff-compare-2.1-$(1)
handoff-2.1-$(1): $$(RELEASE_2_1_$(1))/rtl/patched
	$$(call release_2_1_make,$(1)) handoff-views $$(call release_2_1_handoff,$(1))

handoff-timing-2.1-$(1): $$(RELEASE_2_1_$(1))/rtl/patched
	$$(call release_2_1_make,$(1)) handoff-views-timing $$(call release_2_1_handoff,$(1))

handoff-compare-2.1-$(1): $$(RELEASE_2_1_$(1))/rtl/patched
	$$(call release_2_1_make,$(1)) handoff-views-compare $$(call release_2_1_handoff,$(1))
endef

$(foreach grade,$(RELEASE_2_1_GRADES),$(eval $(call release_2_1_grade,$(grade))))

# The grades' RTL against each other
.PHONY: release-2.1-grades
release-2.1-grades: $(RELEASE_2_1_153)/rtl/patched $(RELEASE_2_1_134)/rtl/patched
	python3 scripts/compare_grades.py $(RELEASE_2_1_153)/rtl $(RELEASE_2_1_134)/rtl \
	    --grades $(RELEASE_2_1_153_ID_GRADE) $(RELEASE_2_1_134_ID_GRADE)

# Sign-off of release 2.1
# The grades run one after the other, so that the machine carries one
# partition sign-off beside one layout at a time.
.PHONY: signoff-2.1
signoff-2.1:
	@failed=; \
	$(foreach grade,$(RELEASE_2_1_GRADES),$(RELEASE_2_1_HERE) signoff-2.1-$(grade) || failed="$$failed signoff-2.1-$(grade)";) \
	if [ -n "$$failed" ]; then echo "make signoff-2.1 failed:$$failed"; exit 1; fi

# Release 2.0's bench
# The derivative's bench is release 2.0's with its own patch (normal/tb), so
# release 2.0's copy stays buildable here.
RELEASE_2_0 := $(BUILD)/release_2_0
RELEASE_2_0_BENCH_PATCHES := $(RELEASE_1_4_BENCH_PATCHES) $(sort $(wildcard eco/release_2_0/bench/*.patch))

$(eval $(call patched_bench_rule,$(RELEASE_2_0),RELEASE_2_0_BENCH_PATCHES))

.PHONY: release-2.0-bench
release-2.0-bench: $(RELEASE_2_0)/tb/patched

# Power breakdown of one sign-off folder
# A session on the folder's layout writes the clock network and the register
# clock-pin power, and the breakdown reads it with the folder's own tables.
# For a top level, the partition's folder gets a session of its own, so that
# the partitions can be expanded by kind. Leave POWER_PARTITION_SIGNOFF empty
# for a partition on its own.
POWER_SIGNOFF ?= $(BUILD)/signoff_eco
POWER_PARTITION_SIGNOFF ?= $(BUILD)/signoff_carrier
POWER_OUT ?= $(BUILD)/power

OPENROAD ?= openroad
POWER_SESSION := $(POWER_OUT)/session.tsv
POWER_PARTITION_SESSION := $(POWER_OUT)/partition_session.tsv

.PHONY: power-breakdown

power_inputs = $(addprefix $(1)/,report.json power/power.tcl power/instances.tsv power/ports.sdc \
    power/mode.sdc activity/activity.tcl layout/final.odb) $(wildcard $(1)/parasitics/typ_*.spef)

# Sessions
# $(1) is the session file and $(2) the sign-off folder. The stamp holds the
# folder's name and the checksums of its files, so the session runs again
# when either changes.
define power_session_rule
$(1).stamp: FORCE
	$$(call content_stamp,$$@,$(call power_inputs,$(2)) scripts/power_breakdown.tcl,$(abspath $(2)))

$(1): $(1).stamp
	@mkdir -p $$(@D)
	POWER_SIGNOFF='$(2)' POWER_SESSION_OUT='$$@.tmp' \
	    $$(OPENROAD) -no_splash -no_init -threads $$(TOOL_THREADS) -exit scripts/power_breakdown.tcl \
	    > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
	@mv $$@.tmp $$@
endef

$(eval $(call power_session_rule,$(POWER_SESSION),$(POWER_SIGNOFF)))
ifneq ($(strip $(POWER_PARTITION_SIGNOFF)),)
$(eval $(call power_session_rule,$(POWER_PARTITION_SESSION),$(POWER_PARTITION_SIGNOFF)))
endif

# Tables
# A breakdown whose parts miss the report's total is kept beside the target
# as .tmp, for reading, and the target fails.
power_sessions = $(POWER_SESSION) $(if $(strip $(POWER_PARTITION_SIGNOFF)),$(POWER_PARTITION_SESSION))
power_breakdown = $(PYTHON) scripts/power_breakdown.py $(POWER_SIGNOFF) --session $(POWER_SESSION) \
    $(if $(strip $(POWER_PARTITION_SIGNOFF)),--partition $(POWER_PARTITION_SIGNOFF) \
    --partition-session $(POWER_PARTITION_SESSION))

$(POWER_OUT)/breakdown.txt: $(power_sessions) scripts/power_breakdown.py
	$(power_breakdown) --output $@.tmp
	@mv $@.tmp $@

$(POWER_OUT)/breakdown.rst: $(power_sessions) scripts/power_breakdown.py
	$(power_breakdown) --rst --output $@.tmp
	@mv $@.tmp $@

power-breakdown: $(POWER_OUT)/breakdown.txt $(POWER_OUT)/breakdown.rst

# Hand-off views, gathered in one folder
# By default the partition's views are those of release 1.0 and the top's come
# from the ECO's layout, as release 1.2 hands them off (make handoff-1.2).
# The hand-offs of releases 1.3, 1.4 and 2.1 (make handoff-1.3, handoff-1.4,
# handoff-2.1-153 and handoff-2.1-134) point the same rules at their own
# layouts (flow/release_1_3.mk, flow/release_1_4.mk, flow/release_2_1.mk).
# The SPEF files are the final stages' extractions: the rules'
# nominal values for the typical corner and the scaled copies for the slow and
# fast ones. Checksum lists go with them: SHA256SUMS of the files, and
# CONTENT_SUMS without the dates that the GDS and SPEF writers stamp in, so
# that a hand-off can be held against an earlier one.
HANDOFF := $(BUILD)/handoff
spef_corners := typ slow fast
spef_name_typ := final.spef
spef_name_slow := final_slow.spef
spef_name_fast := final_fast.spef
handoff_modes := func shift

# Levels
# The layout folder, final netlist, SPEF of each corner and flow SDC of each
# mode of both levels. Any of them can point at another layout.
HANDOFF_CARRIER_LEVEL ?= $(CARRIER)
HANDOFF_CARRIER_NETLIST ?= $(HANDOFF_CARRIER_LEVEL)/final.v
HANDOFF_CARRIER_SPEF_slow ?= $(HANDOFF_CARRIER_LEVEL)/extracted/$(spef_name_slow)
HANDOFF_CARRIER_SPEF_typ ?= $(HANDOFF_CARRIER_LEVEL)/extracted/$(spef_name_typ)
HANDOFF_CARRIER_SPEF_fast ?= $(HANDOFF_CARRIER_LEVEL)/extracted/$(spef_name_fast)
HANDOFF_CARRIER_SDC_func ?= constraints/holbaek_carrier_func.sdc
HANDOFF_CARRIER_SDC_shift ?= constraints/holbaek_carrier_shift.sdc

HANDOFF_TOP_LEVEL ?= $(ECO)
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_LEVEL)/final.v
HANDOFF_TOP_SPEF_slow ?= $(HANDOFF_TOP_LEVEL)/extracted/$(spef_name_slow)
HANDOFF_TOP_SPEF_typ ?= $(HANDOFF_TOP_LEVEL)/extracted/$(spef_name_typ)
HANDOFF_TOP_SPEF_fast ?= $(HANDOFF_TOP_LEVEL)/extracted/$(spef_name_fast)
HANDOFF_TOP_SDC_func ?= constraints/holbaek_sch_func.sdc
HANDOFF_TOP_SDC_shift ?= constraints/holbaek_sch_shift.sdc

handoff_design_CARRIER := $(carrier_TOP)
handoff_design_TOP := $(top_TOP)
handoff_macros_CARRIER := $(carrier_MACROS)
handoff_macros_TOP := $(top_MACROS)
HANDOFF_PARTITION_LEF = $(HANDOFF_CARRIER_LEVEL)/views/$(carrier_TOP).lef
handoff_partition_lib = $(HANDOFF_CARRIER_LEVEL)/views/$(carrier_TOP)_$(cell_corner_$(1)).lib
HANDOFF_PARTITION_VIEWS = $(foreach corner,slow typ fast,$(call handoff_partition_lib,$(corner)))

# Sign-off's cell library
# Sign-off reads the open flow's copy of the cell library, revision 0.1.3,
# where the kit has 0.1.4. With the kit's, the session below finds another
# register of the partition nearest the mean clock arrival at every corner,
# and the hand-off check's worst slack moves up to 0.11 ns from sign-off's,
# so both read the open flow's copy.
signoff_cell_lib = $(foreach corner,$(1),$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib)

# Plain SDC, one for each level, mode and corner
# The flow's SDC sources sign-off's helper and counts every port budget from
# the register clock pin nearest the mean clock arrival, which changes from
# corner to corner. A session on the level's final netlist and parasitics
# writes back the constraints that the SDC set there, and the rewriter
# spells the register out in a copy of the SDC without the helper or any
# Tcl variable. The session runs in OpenROAD, as sign-off's does, because
# the layout tool's version of the helper picks other registers.
HANDOFF_TIMING ?= $(BUILD)/handoff_timing
HANDOFF_SDC_WORK ?= $(HANDOFF_TIMING)/constraints
handoff_sdc = $(HANDOFF_SDC_WORK)/$(handoff_design_$(1))_$(2)_$(cell_corner_$(3)).sdc

handoff_sdc_liberty = $(call signoff_cell_lib,$(cell_corner_$(2))) \
    $(call kit_sram_lib,$(handoff_macros_$(1)),$(sram_corner_$(2))) \
    $(if $(filter TOP,$(1)),$(call handoff_partition_lib,$(2)))
handoff_sdc_lef = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(handoff_macros_$(1))) \
    $(if $(filter TOP,$(1)),$(HANDOFF_PARTITION_LEF))

# $(1) CARRIER or TOP, $(2) mode, $(3) slow, typ or fast
define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2),$(3)): $$(HANDOFF_$(1)_NETLIST) $$(HANDOFF_$(1)_SPEF_$(3)) $$(HANDOFF_$(1)_SDC_$(2)) \
    $(call handoff_sdc_liberty,$(1),$(3)) $(call handoff_sdc_lef,$(1)) scripts/handoff_sdc.tcl scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF_SDC_WORK)
	THREADS='$(TOOL_THREADS)' HANDOFF_SDC_TOP='$(handoff_design_$(1))' \
	    HANDOFF_SDC_LIBERTY='$(call handoff_sdc_liberty,$(1),$(3))' HANDOFF_SDC_LEF='$(call handoff_sdc_lef,$(1))' \
	    HANDOFF_SDC_NETLIST='$$(HANDOFF_$(1)_NETLIST)' HANDOFF_SDC_SPEF='$$(HANDOFF_$(1)_SPEF_$(3))' \
	    HANDOFF_SDC_SOURCE='$$(HANDOFF_$(1)_SDC_$(2))' HANDOFF_SDC_APPLIED='$$(basename $$@).applied.sdc' \
	    $(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -20 $$(basename $$@).log; exit 1; }
	python3 scripts/handoff_sdc.py rewrite --source $$(HANDOFF_$(1)_SDC_$(2)) \
	    --applied $$(basename $$@).applied.sdc --corner $(cell_corner_$(3)) --out $$@
endef

$(foreach level,CARRIER TOP,$(foreach mode,$(handoff_modes),$(foreach corner,slow typ fast,\
    $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff_level_sdc = $(foreach mode,$(handoff_modes),$(foreach corner,slow typ fast,$(call handoff_sdc,$(1),$(mode),$(corner))))

.PHONY: handoff-views handoff-sdc
handoff-sdc: $(call handoff_level_sdc,CARRIER) $(call handoff_level_sdc,TOP)

# Spare lists, for a release whose levels hold spare cells
HANDOFF_CARRIER_SPARES ?=
HANDOFF_TOP_SPARES ?=

# Flat clock arrival table
# The table that checks-clock wrote on the handed-off top. A table older than
# that top's routed layout was timed on an earlier layout, so the hand-off
# stops there rather than carry it.
HANDOFF_CLOCK_ARRIVAL ?= $(ECO_CHECKS_CLOCK)/clock_arrival.csv
HANDOFF_TOP_ROUTED ?= $(HANDOFF_TOP_LEVEL)/final.def

handoff-views: $(HANDOFF_PARTITION_LEF) $(HANDOFF_PARTITION_VIEWS) $(HANDOFF_CARRIER_LEVEL)/final.gds $(HANDOFF_CARRIER_NETLIST) \
    $(HANDOFF_TOP_LEVEL)/final.gds $(HANDOFF_TOP_NETLIST) $(call handoff_level_sdc,CARRIER) $(call handoff_level_sdc,TOP) \
    $(HANDOFF_CARRIER_SPARES) $(HANDOFF_TOP_SPARES)
	@test -s '$(HANDOFF_CLOCK_ARRIVAL)' || { echo "Error: hand-off: no clock arrival table" \
	    "'$(HANDOFF_CLOCK_ARRIVAL)'; make checks-clock writes it"; exit 1; }
	@test -s '$(HANDOFF_TOP_ROUTED)' || { echo "Error: hand-off: no routed top '$(HANDOFF_TOP_ROUTED)'"; exit 1; }
	@test '$(HANDOFF_CLOCK_ARRIVAL)' -nt '$(HANDOFF_TOP_ROUTED)' || { echo "Error: hand-off:" \
	    "$(HANDOFF_CLOCK_ARRIVAL) is older than the routed top $(HANDOFF_TOP_ROUTED)"; exit 1; }
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/holbaek_carrier $(HANDOFF)/holbaek_sch
	cp $(HANDOFF_PARTITION_LEF) $(HANDOFF_PARTITION_VIEWS) $(HANDOFF)/holbaek_carrier/
	cp $(HANDOFF_CARRIER_LEVEL)/final.gds $(HANDOFF)/holbaek_carrier/holbaek_carrier.gds
	cp $(HANDOFF_CARRIER_NETLIST) $(HANDOFF)/holbaek_carrier/holbaek_carrier.v
	$(foreach corner,$(spef_corners),cp $(HANDOFF_CARRIER_SPEF_$(corner)) \
	    $(HANDOFF)/holbaek_carrier/holbaek_carrier_$(cell_corner_$(corner)).spef;)
	cp $(call handoff_level_sdc,CARRIER) $(HANDOFF)/holbaek_carrier/
	cp $(HANDOFF_TOP_LEVEL)/final.gds $(HANDOFF)/holbaek_sch/holbaek_sch.gds
	cp $(HANDOFF_TOP_NETLIST) $(HANDOFF)/holbaek_sch/holbaek_sch.v
	$(foreach corner,$(spef_corners),cp $(HANDOFF_TOP_SPEF_$(corner)) \
	    $(HANDOFF)/holbaek_sch/holbaek_sch_$(cell_corner_$(corner)).spef;)
	cp $(call handoff_level_sdc,TOP) $(HANDOFF)/holbaek_sch/
	$(if $(HANDOFF_CARRIER_SPARES),cp $(HANDOFF_CARRIER_SPARES) $(HANDOFF)/holbaek_carrier/holbaek_carrier_spares.csv)
	$(if $(HANDOFF_TOP_SPARES),cp $(HANDOFF_TOP_SPARES) $(HANDOFF)/holbaek_sch/holbaek_sch_spares.csv)
	cp $(HANDOFF_CLOCK_ARRIVAL) $(HANDOFF)/clock_arrival.csv
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS ! -name CONTENT_SUMS | sort | xargs sha256sum > SHA256SUMS
	python3 scripts/view_sums.py $(HANDOFF) > $(HANDOFF)/CONTENT_SUMS
	@cat $(HANDOFF)/CONTENT_SUMS

# The partition's views against those of an earlier hand-off, such as release
# 1.0's (HANDOFF_REFERENCE=FOLDER), dates aside
.PHONY: handoff-views-compare
handoff-views-compare:
	@test -n "$(HANDOFF_REFERENCE)" || { echo "HANDOFF_REFERENCE names no earlier hand-off"; exit 1; }
	python3 scripts/view_sums.py $(HANDOFF)/holbaek_carrier --compare $(HANDOFF_REFERENCE)/holbaek_carrier

# Timing from the hand-off folder alone
# Each level, mode and corner is timed in OpenSTA from the folder's netlist,
# SPEF, SDC and partition views, with the cell and SRAM libraries as the only
# other files, and every worst slack is held against the level's sign-off
# report. HANDOFF_CELL_LIBRARY=kit times with the kit's own cell library,
# which sign-off does not read, so the slack then differs.
STA ?= sta
HANDOFF_SIGNOFF_CARRIER ?= $(BUILD)/signoff_carrier
HANDOFF_SIGNOFF_TOP ?= $(SIGNOFF_OUT_ECO)
HANDOFF_TIMING_LIMIT_PS ?= 5
HANDOFF_TIMING_TIMEOUT ?= 900
HANDOFF_CELL_LIBRARY ?= signoff
handoff_cell_lib_signoff = $(call signoff_cell_lib,$(1))
handoff_cell_lib_kit = $(call kit_cell_lib,$(1))
HANDOFF_LIBRARY_FOLDERS = $(KIT) $(if $(filter signoff,$(HANDOFF_CELL_LIBRARY)),$(FLOW_HOME)/platforms/ihp-sg13g2/lib)

handoff_timing_liberty = $(call handoff_cell_lib_$(HANDOFF_CELL_LIBRARY),$(cell_corner_$(2))) \
    $(call kit_sram_lib,$(handoff_macros_$(1)),$(sram_corner_$(2))) \
    $(if $(filter TOP,$(1)),$(HANDOFF)/$(carrier_TOP)/$(carrier_TOP)_$(cell_corner_$(2)).lib)
handoff_timing_out = $(HANDOFF_TIMING)/$(handoff_design_$(1))/$(2)/$(cell_corner_$(3))

# $(1) CARRIER or TOP, $(2) mode, $(3) slow, typ or fast
# A session that fails leaves no table, which the comparison fails on.
define handoff_timing_session
	@rm -rf $(call handoff_timing_out,$(1),$(2),$(3))
	@mkdir -p $(call handoff_timing_out,$(1),$(2),$(3))
	@echo "hand-off timing: $(handoff_design_$(1)), $(2) mode, $(3) corner"
	@THREADS='$(TOOL_THREADS)' HANDOFF_FOLDER='$(HANDOFF)' HANDOFF_LIBRARY_FOLDERS='$(HANDOFF_LIBRARY_FOLDERS)' \
	    HANDOFF_TIMING_LIBERTY='$(call handoff_timing_liberty,$(1),$(3))' \
	    HANDOFF_TIMING_TOP='$(handoff_design_$(1))' HANDOFF_TIMING_MODE=$(2) HANDOFF_TIMING_CORNER=$(cell_corner_$(3)) \
	    HANDOFF_TIMING_NETLIST='$(HANDOFF)/$(handoff_design_$(1))/$(handoff_design_$(1)).v' \
	    HANDOFF_TIMING_SPEF='$(HANDOFF)/$(handoff_design_$(1))/$(handoff_design_$(1))_$(cell_corner_$(3)).spef' \
	    HANDOFF_TIMING_SDC='$(HANDOFF)/$(handoff_design_$(1))/$(handoff_design_$(1))_$(2)_$(cell_corner_$(3)).sdc' \
	    HANDOFF_TIMING_OUT='$(call handoff_timing_out,$(1),$(2),$(3))' \
	    timeout $(HANDOFF_TIMING_TIMEOUT) $(STA) -no_init -no_splash -exit scripts/handoff_timing.tcl \
	    > $(call handoff_timing_out,$(1),$(2),$(3)).log 2>&1 \
	    || grep -m1 '^Error' $(call handoff_timing_out,$(1),$(2),$(3)).log \
	    || echo "the session failed with no error line: $(call handoff_timing_out,$(1),$(2),$(3)).log"
endef

handoff_signoff_CARRIER = $(HANDOFF_SIGNOFF_CARRIER)
handoff_signoff_TOP = $(HANDOFF_SIGNOFF_TOP)
handoff_compared = $(foreach level,CARRIER TOP,$(foreach mode,$(handoff_modes),$(foreach corner,slow typ fast,\
    --session $(handoff_design_$(level)) $(mode) $(cell_corner_$(corner)) \
    $(call handoff_timing_out,$(level),$(mode),$(corner)) $(handoff_signoff_$(level)))))

# Every session runs, also after the plain check or a session has failed,
# and the comparison table lists what each one left.
.PHONY: handoff-views-timing
handoff-views-timing:
	@mkdir -p $(HANDOFF_TIMING)
	@python3 scripts/handoff_sdc.py check $(wildcard $(HANDOFF)/*/*.sdc) > $(HANDOFF_TIMING)/plain.txt; \
	    echo $$? > $(HANDOFF_TIMING)/plain.status; cat $(HANDOFF_TIMING)/plain.txt
	$(call handoff_timing_session,CARRIER,func,slow)
	$(call handoff_timing_session,CARRIER,func,typ)
	$(call handoff_timing_session,CARRIER,func,fast)
	$(call handoff_timing_session,CARRIER,shift,slow)
	$(call handoff_timing_session,CARRIER,shift,typ)
	$(call handoff_timing_session,CARRIER,shift,fast)
	$(call handoff_timing_session,TOP,func,slow)
	$(call handoff_timing_session,TOP,func,typ)
	$(call handoff_timing_session,TOP,func,fast)
	$(call handoff_timing_session,TOP,shift,slow)
	$(call handoff_timing_session,TOP,shift,typ)
	$(call handoff_timing_session,TOP,shift,fast)
	@python3 scripts/handoff_compare.py --limit-ps $(HANDOFF_TIMING_LIMIT_PS) --summary $(HANDOFF_TIMING)/summary.txt \
	    $(handoff_compared); status=$$?; \
	    test "$$(cat $(HANDOFF_TIMING)/plain.status)" = 0 || { echo "handoff-timing: an SDC of $(HANDOFF) is not plain"; exit 1; }; \
	    exit $$status

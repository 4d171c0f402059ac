# Flat timing, clock targets, hold buffers and channels on both levels' final layouts

CHECKS_CLOCK := $(BUILD)/checks_clock

# Final layouts
CARRIER_FINAL_DEF ?= $(BUILD)/carrier/final.def
TOP_FINAL_DEF ?= $(BUILD)/top/final.def

# Netlists and extracted parasitics
# Each level's netlist is the one that sign-off wrote from the layout that it
# extracted, so that its names match the parasitics even while the flow
# rebuilds the level. Any of these can point at the flow's own files.
CARRIER_SIGNOFF ?= $(BUILD)/signoff_carrier
TOP_SIGNOFF ?= $(BUILD)/signoff_top
CARRIER_FINAL_NETLIST ?= $(CARRIER_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
CARRIER_PARASITICS ?= $(CARRIER_SIGNOFF)/parasitics
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics

# Flat timing
# The layout tool times the flat design in seconds. FLAT_TIMER=sta runs the
# same check in OpenSTA, which takes minutes.
FLAT_TIMER ?= $(LAYOUT)
FLAT_TIMEOUT ?= 1200
CARRIER_INSTANCES := u_carrier0 u_carrier1 u_carrier2 u_carrier3
FLAT_MACROS = $(top_MACROS) $(carrier_MACROS)
FLAT_SDC_FUNC ?= constraints/holbaek_sch_func.sdc
FLAT_SDC_SHIFT ?= constraints/holbaek_sch_shift.sdc

FLAT_ENV = THREADS='$(TOOL_THREADS)' \
    FLAT_OUT='$(CHECKS_CLOCK)/flat' FLAT_TIMEOUT='$(FLAT_TIMEOUT)' \
    FLAT_TOP='$(top_TOP)' FLAT_TOP_NETLIST='$(TOP_FINAL_NETLIST)' \
    FLAT_PARTITION='$(carrier_TOP)' FLAT_PARTITION_NETLIST='$(CARRIER_FINAL_NETLIST)' \
    FLAT_PARTITION_INSTANCES='$(CARRIER_INSTANCES)' FLAT_PARTITION_CLOCK_PORT=clk \
    FLAT_SYNCHRONIZER='u_reset_sync.stage2*/CLK' \
    FLAT_SDC_FUNC='$(FLAT_SDC_FUNC)' FLAT_SDC_SHIFT='$(FLAT_SDC_SHIFT)' \
    FLAT_CORNER_SLOW='$(CORNER_SLOW)' FLAT_CORNER_FAST='$(CORNER_FAST)' \
    FLAT_LIBERTY_SLOW='$(call kit_cell_lib,$(CORNER_SLOW)) $(call kit_sram_lib,$(FLAT_MACROS),$(CORNER_SLOW))' \
    FLAT_LIBERTY_FAST='$(call kit_cell_lib,$(CORNER_FAST)) $(call kit_sram_lib,$(FLAT_MACROS),$(CORNER_SRAM_FAST))' \
    FLAT_TOP_SPEF_SLOW='$(TOP_PARASITICS)/$(CORNER_SLOW).spef' \
    FLAT_TOP_SPEF_FAST='$(TOP_PARASITICS)/$(CORNER_FAST).spef' \
    FLAT_PARTITION_SPEF_SLOW='$(CARRIER_PARASITICS)/$(CORNER_SLOW).spef' \
    FLAT_PARTITION_SPEF_FAST='$(CARRIER_PARASITICS)/$(CORNER_FAST).spef'

# Clock arrival table
# Four queue banks with A_CLK and B_CLK, and in each partition two frame
# buffers with A_CLK and the tag log with A_CLK and B_CLK
CLOCK_ARRIVAL_CSV ?= $(CHECKS_CLOCK)/clock_arrival.csv
SRAM_CLOCK_PINS := 24

# Cell sizes
CHECKS_LEF = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(FLAT_MACROS)) $(CARRIER_LEF)

# Checks
FLAT_TIMING = $(FLAT_ENV) $(FLAT_TIMER) -exit scripts/flat_timing.tcl

# The arrival check reads the functional sessions that the flat timing check
# left, whatever their slack.
CLOCK_ARRIVAL = python3 scripts/clock_arrival.py --flat $(CHECKS_CLOCK)/flat --mode func \
    --partitions $(words $(CARRIER_INSTANCES)) --sram-pins $(SRAM_CLOCK_PINS) --csv $(CLOCK_ARRIVAL_CSV)

HOLD_SHARE = python3 scripts/hold_share.py --def carrier=$(CARRIER_FINAL_DEF) --def top=$(TOP_FINAL_DEF) \
    --lef $(CHECKS_LEF)

CHANNELS = python3 scripts/check_channels.py --carrier-def $(CARRIER_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
    --partition $(carrier_TOP) --partitions $(words $(CARRIER_INSTANCES)) --lef $(CHECKS_LEF)

.PHONY: flat-timing clock-arrival hold-share channels checks-clock test-checks-clock

flat-timing:
	@mkdir -p $(CHECKS_CLOCK)
	$(FLAT_TIMING)

clock-arrival:
	$(CLOCK_ARRIVAL)

hold-share:
	$(HOLD_SHARE)

channels:
	$(CHANNELS)

# Every check runs, also after one has failed, and the target fails if any did.
checks-clock:
	@mkdir -p $(CHECKS_CLOCK)
	@failed=; \
	$(FLAT_TIMING) || failed="$$failed flat-timing"; \
	$(CLOCK_ARRIVAL) || failed="$$failed clock-arrival"; \
	$(HOLD_SHARE) || failed="$$failed hold-share"; \
	$(CHANNELS) || failed="$$failed channels"; \
	if [ -n "$$failed" ]; then echo "checks-clock failed:$$failed"; exit 1; fi

test-checks-clock:
	FLAT_TIMER='$(FLAT_TIMER)' python3 -m pytest -q tests/test_checks_clock.py

test: test-checks-clock

# Timing correlation of the routed top
# The router's extraction, the final stage's parasitics and sign-off's
# Liberty against the parasitics that sign-off extracted, on the worst
# endpoints at the slow corner. The table reads the top's last sign-off run.
CORRELATION := $(BUILD)/correlation
CORRELATION_ENV = THREADS='$(TOOL_THREADS)' LAYOUT_HOOKS='$(LAYOUT_HOOKS)' EXTRACTION_RULES='$(EXTRACTION_RULES)' \
    CORRELATION_OUT='$(CORRELATION)' CORRELATION_PATHS=2000 \
    CORRELATION_DB='$(TOP)/final.odb' CORRELATION_SDC=$(top_SDC) \
    CORRELATION_SPEF='$(TOP_PARASITICS)/$(CORNER_SLOW).spef' \
    CORRELATION_STAGE_SPEF='$(TOP)/extracted/final_slow.spef' \
    CORRELATION_KIT_LIB='$(call kit_cell_lib,$(CORNER_SLOW))' \
    CORRELATION_SIGNOFF_LIB='$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(CORNER_SLOW).lib' \
    CORRELATION_MACRO_LIBS='$(call kit_sram_lib,$(top_MACROS),$(CORNER_SLOW)) $(CARRIER_SLOW_LIB)'

.PHONY: correlation
correlation:
	@mkdir -p $(CORRELATION)
	@for column in router stage extracted signoff_library; do \
	  $(CORRELATION_ENV) CORRELATION_COLUMN=$$column $(LAYOUT) -exit scripts/correlation.tcl \
	    > $(CORRELATION)/$$column.log 2>&1 || { tail -20 $(CORRELATION)/$$column.log; exit 1; }; \
	done
	python3 scripts/correlation.py --folder $(CORRELATION)

# Partition model against flat timing on the boundary
# The top is timed with the partition's Liberty model in every copy and then
# flat, one mode and corner a session, and the worst slack of each port group
# of each copy is compared. Setup is timed at the slow and typical corners,
# hold at all three. The flat session counts the port budgets from the
# register that the model session found nearest the mean clock arrival (see
# boundary_timing.tcl), so it runs second. The top is the ECO's, the one that
# is handed off, unless BOUNDARY_SIGNOFF names another top's sign-off folder.
BOUNDARY_OUT ?= $(BUILD)/boundary_timing
BOUNDARY_SIGNOFF ?= $(SIGNOFF_OUT_ECO)
BOUNDARY_LIMIT ?= 0.030
BOUNDARY_TIMEOUT ?= 600
CARRIER_TYP_LIB ?= $(BUILD)/carrier/views/holbaek_carrier_$(cell_corner_typ).lib
BOUNDARY_ENV = THREADS='$(TOOL_THREADS)' \
    BOUNDARY_TOP='$(top_TOP)' BOUNDARY_TOP_NETLIST='$(BOUNDARY_SIGNOFF)/layout/final.v' \
    BOUNDARY_PARTITION='$(carrier_TOP)' BOUNDARY_PARTITION_NETLIST='$(CARRIER_FINAL_NETLIST)' \
    BOUNDARY_INSTANCES='$(CARRIER_INSTANCES)'
BOUNDARY_SDC_func = $(top_SDC)
BOUNDARY_SDC_shift = constraints/holbaek_sch_shift.sdc
BOUNDARY_CHECKS_slow = setup hold
BOUNDARY_CHECKS_typ = setup hold
BOUNDARY_CHECKS_fast = hold
BOUNDARY_MODEL_slow = $(CARRIER_SLOW_LIB)
BOUNDARY_MODEL_typ = $(CARRIER_TYP_LIB)
BOUNDARY_MODEL_fast = $(CARRIER_FAST_LIB)
BOUNDARY_MACROS_model = $(top_MACROS)
BOUNDARY_MACROS_flat = $(FLAT_MACROS)

# Layout of the model and of the flat netlist
# The views are written from the partition's final layout in the flow's
# folder, while the flat view reads the netlist and parasitics that sign-off
# extracted. Once the flow rebuilds the partition the two differ, and the
# comparison would measure the change of layout, so the check stops unless
# every view was written from the current final layout and that layout is
# the one sign-off read.
BOUNDARY_PARTITION_LAYOUT ?= $(CARRIER_SIGNOFF)/layout/final.def
BOUNDARY_VIEW_SOURCE ?= $(BUILD)/carrier/final.odb

# $(1) model or flat, $(2) func or shift, $(3) slow, typ or fast
define boundary_session
	@rm -rf $(BOUNDARY_OUT)/$(2)/$(3)/$(1)
	@mkdir -p $(BOUNDARY_OUT)/$(2)/$(3)/$(1)
	@echo "boundary timing: $(1) view, $(2) mode, $(3) corner"
	@$(BOUNDARY_ENV) BOUNDARY_VIEW=$(1) BOUNDARY_MODE=$(2) BOUNDARY_SDC='$(BOUNDARY_SDC_$(2))' \
	    BOUNDARY_CORNER='$(cell_corner_$(3))' BOUNDARY_CHECKS='$(BOUNDARY_CHECKS_$(3))' \
	    BOUNDARY_MODEL='$(BOUNDARY_MODEL_$(3))' \
	    BOUNDARY_LIBERTY='$(call kit_cell_lib,$(cell_corner_$(3))) $(call kit_sram_lib,$(BOUNDARY_MACROS_$(1)),$(sram_corner_$(3)))' \
	    BOUNDARY_TOP_SPEF='$(BOUNDARY_SIGNOFF)/parasitics/$(cell_corner_$(3)).spef' \
	    BOUNDARY_PARTITION_SPEF='$(CARRIER_PARASITICS)/$(cell_corner_$(3)).spef' \
	    BOUNDARY_REFERENCE='$(BOUNDARY_OUT)/$(2)/$(3)/model/boundary.tsv' \
	    BOUNDARY_OUT='$(BOUNDARY_OUT)/$(2)/$(3)/$(1)' timeout $(BOUNDARY_TIMEOUT) $(LAYOUT) -exit scripts/boundary_timing.tcl \
	    > $(BOUNDARY_OUT)/$(2)/$(3)/$(1)/session.log 2>&1 || { tail -20 $(BOUNDARY_OUT)/$(2)/$(3)/$(1)/session.log; exit 1; }
endef

boundary_pair = --pair $(1) $(cell_corner_$(2)) $(foreach view,model flat,$(BOUNDARY_OUT)/$(1)/$(2)/$(view)/boundary.tsv)

.PHONY: boundary-timing test-boundary-compare
boundary-timing:
	@cmp -s '$(CARRIER_FINAL_DEF)' '$(BOUNDARY_PARTITION_LAYOUT)' || { echo "Error: boundary timing:" \
	    "the views' layout $(CARRIER_FINAL_DEF) is not $(BOUNDARY_PARTITION_LAYOUT)"; exit 2; }
	@test -s '$(BOUNDARY_VIEW_SOURCE)' || { echo "Error: boundary timing: no $(BOUNDARY_VIEW_SOURCE)"; exit 2; }
	@layout=$$(sha256sum < '$(BOUNDARY_VIEW_SOURCE)' | cut -c1-64); \
	for view in $(CARRIER_SLOW_LIB) $(CARRIER_TYP_LIB) $(CARRIER_FAST_LIB); do \
	  grep -q "^$$layout " $$view.stamp 2>/dev/null || { echo "Error: boundary timing:" \
	    "$$view was not written from $(BOUNDARY_VIEW_SOURCE)"; exit 2; }; \
	done
	$(call boundary_session,model,func,slow)
	$(call boundary_session,flat,func,slow)
	$(call boundary_session,model,func,typ)
	$(call boundary_session,flat,func,typ)
	$(call boundary_session,model,func,fast)
	$(call boundary_session,flat,func,fast)
	$(call boundary_session,model,shift,slow)
	$(call boundary_session,flat,shift,slow)
	$(call boundary_session,model,shift,typ)
	$(call boundary_session,flat,shift,typ)
	$(call boundary_session,model,shift,fast)
	$(call boundary_session,flat,shift,fast)
	@python3 scripts/boundary_compare.py --limit $(BOUNDARY_LIMIT) --table $(BOUNDARY_OUT)/comparison.tsv \
	    $(foreach mode,func shift,$(foreach corner,slow typ fast,$(call boundary_pair,$(mode),$(corner)))) \
	    > $(BOUNDARY_OUT)/comparison.txt; status=$$?; cat $(BOUNDARY_OUT)/comparison.txt; exit $$status

test-boundary-compare:
	python3 tests/cases/boundary/test_boundary_compare.py

test: test-boundary-compare

# Clock insertion carried by the partition's timing view of each corner
.PHONY: view-insertion
view-insertion:
	python3 scripts/view_insertion.py $(foreach corner,slow typ fast,$(corner)=$(CARRIER)/views/holbaek_carrier_$(cell_corner_$(corner)).lib)

# Release 3.0, the normal-frame derivative: both levels at 134.4 MHz with
# 1024x64 frame buffers
#
# The derivative's RTL is its own source tree, normal/rtl, one module a file
# and no patches. A second make builds both levels in the derivative's build
# folder with the 1.0 rules and scripts, the derivative's constraints and the
# settings of flow/carrier/normal.tcl and flow/top/normal.tcl.

NORMAL := $(BUILD)/normal
NORMAL_RTL ?= normal/rtl
NORMAL_FRAME_BUFFER := RM_IHPSG13_1P_1024x64_c2_bm_bist
NORMAL_CARRIER_MACROS := $(NORMAL_FRAME_BUFFER) RM_IHPSG13_2P_256x16_c2_bm_bist

normal_common = $(NORMAL_RTL)/common/holbaek_pkg.sv \
    $(filter-out $(NORMAL_RTL)/common/holbaek_pkg.sv,$(sort $(wildcard $(NORMAL_RTL)/common/*.sv)))
NORMAL_CARRIER_RTL = $(normal_common) $(sort $(wildcard $(NORMAL_RTL)/carrier/*.sv))
NORMAL_TOP_RTL = $(normal_common) $(NORMAL_RTL)/carrier/holbaek_carrier.sv $(sort $(wildcard $(NORMAL_RTL)/top/*.sv))
NORMAL_RTL_FILES = $(normal_common) $(sort $(wildcard $(NORMAL_RTL)/carrier/*.sv)) $(sort $(wildcard $(NORMAL_RTL)/top/*.sv))

# Source tree
# The flow starts only from a whole tree: both levels' top modules, the
# 1024x64 wrapper and no file that holds more than one module.
$(NORMAL)/rtl.checked: $(NORMAL_RTL_FILES) FORCE
	@test -f $(NORMAL_RTL)/carrier/holbaek_carrier.sv -a -f $(NORMAL_RTL)/top/holbaek_sch.sv \
	    -a -f $(NORMAL_RTL)/common/hb_sram_1p_1024x64.sv \
	    || { echo "$(NORMAL_RTL) is not the derivative's source tree"; exit 1; }
	@for file in $(NORMAL_RTL_FILES); do \
	  count=$$(grep -cE '^\s*module\s' $$file); \
	  test $$count -le 1 || { echo "$$file holds $$count modules"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@touch $@

# Make of the derivative's build folder
# Every target of the 1.0 flow and of the checks can be built for the
# derivative as normal-TARGET, for example normal-carrier-global-place.
NORMAL_SETTINGS ?= normal
# Each level's own table and scripts are inputs of that level's stages alone,
# since the top's table is written from a partition built on its own.
NORMAL_INPUTS := $(RELEASE_1_4_INPUTS) flow/carrier/release_1_4.tcl flow/top/release_1_4.tcl \
    flow/carrier/release_1_3.tcl flow/top/release_1_3.tcl
NORMAL_CARRIER_INPUTS := flow/pins/holbaek_carrier_normal.csv flow/carrier/pin_plan.tcl
NORMAL_TOP_INPUTS := flow/pins/holbaek_sch_normal.csv flow/top/reset_tree.tcl flow/top/capture_rows.tcl
NORMAL_CARRIER_SDC := constraints/holbaek_carrier_normal_func.sdc
NORMAL_TOP_SDC := constraints/holbaek_sch_normal_func.sdc
NORMAL_SIM_SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,$(NORMAL_FRAME_BUFFER).v \
    RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

NORMAL_MAKE = $(MAKE) --no-print-directory BUILD=$(NORMAL) FLOW_RELEASE=$(NORMAL_SETTINGS) \
    FLOW_RELEASE_INPUTS='$(NORMAL_INPUTS)' \
    carrier_RELEASE_INPUTS='$(NORMAL_CARRIER_INPUTS)' top_RELEASE_INPUTS='$(NORMAL_TOP_INPUTS)' \
    top_KEEP_INSTANCES='$(RELEASE_1_4_KEEP_INSTANCES)' \
    carrier_MACROS='$(NORMAL_CARRIER_MACROS)' \
    carrier_SDC=$(NORMAL_CARRIER_SDC) \
    top_SDC=$(NORMAL_TOP_SDC) \
    FLAT_SDC_FUNC=constraints/holbaek_sch_normal_flat.sdc \
    carrier_RTL='$(NORMAL_CARRIER_RTL)' \
    top_RTL='$(NORMAL_TOP_RTL)' \
    RTL_FILES='$(NORMAL_RTL_FILES)' \
    SIM_RTL=$(NORMAL_RTL) \
    SIM_SRAM_MODELS='$(NORMAL_SIM_SRAM_MODELS)' \
    KIT_MODELS='$(NORMAL_SIM_SRAM_MODELS) $(SIM_CELL_MODELS)' \
    LATENCY_FLAGS=-DFRAME_BUFFER_WRAPPER=hb_sram_1p_1024x64 \
    CARRIER_GRID_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(call kit_sram_lef,$(NORMAL_CARRIER_MACROS))' \
    IR_PARTITION_LIMITS=signoff/holbaek_carrier_normal.limits.toml \
    IR_TOP_LIMITS=signoff/holbaek_sch_normal.limits.toml \
    CARRIER_PIN_TABLE=flow/pins/holbaek_carrier_normal.csv \
    TOP_PIN_TABLE=flow/pins/holbaek_sch_normal.csv \
    CARRIER_LEF=$(NORMAL)/carrier/views/holbaek_carrier.lef \
    CARRIER_SLOW_LIB=$(NORMAL)/carrier/views/holbaek_carrier_$(CORNER_SLOW).lib \
    CARRIER_FAST_LIB=$(NORMAL)/carrier/views/holbaek_carrier_$(CORNER_FAST).lib

normal-%: $(NORMAL)/rtl.checked
	$(NORMAL_MAKE) $*

# Pin tables
# The derivative has no released pins. Its tables are written from a
# floorplan of each level in which the pins are placed by the plan's rules
# (FLOW_RELEASE=normal_pin_plan) rather than held, after its power grid so
# that the supply pins are in them too, and committed. The
# partition's table comes first, and the top's is written on the views of the
# partition built with it, since the top lines its frame ports up with the
# partition's pins.
NORMAL_PIN_PLAN := $(NORMAL)/pin_plan
NORMAL_PIN_PLAN_MAKE = $(NORMAL_MAKE) BUILD=$(NORMAL_PIN_PLAN) NORMAL_SETTINGS=normal_pin_plan \
    FLOW_RELEASE=normal_pin_plan \
    FLOW_RELEASE_INPUTS='$(NORMAL_INPUTS) flow/carrier/normal.tcl flow/top/normal.tcl' \
    carrier_RELEASE_INPUTS=flow/carrier/pin_plan.tcl top_RELEASE_INPUTS=flow/top/reset_tree.tcl
NORMAL_PIN_LABEL := the derivative's pin plan power grid

.PHONY: normal-pin-tables normal-check-pin-tables
normal-pin-tables: $(NORMAL)/rtl.checked
	$(NORMAL_PIN_PLAN_MAKE) $(NORMAL_PIN_PLAN)/carrier/power_grid.odb
	$(PYTHON) scripts/pin_table.py table --def $(NORMAL_PIN_PLAN)/carrier/power_grid.def \
	    --source "$(NORMAL_PIN_LABEL)" --out flow/pins/holbaek_carrier_normal.csv
	$(NORMAL_MAKE) carrier-views
	$(NORMAL_PIN_PLAN_MAKE) $(NORMAL_PIN_PLAN)/top/power_grid.odb
	$(PYTHON) scripts/pin_table.py table --def $(NORMAL_PIN_PLAN)/top/power_grid.def \
	    --source "$(NORMAL_PIN_LABEL)" --out flow/pins/holbaek_sch_normal.csv

# The committed tables must be those that the pin plan writes today.
normal-check-pin-tables: $(NORMAL)/rtl.checked
	$(NORMAL_MAKE) carrier-views
	$(NORMAL_PIN_PLAN_MAKE) $(NORMAL_PIN_PLAN)/carrier/power_grid.odb $(NORMAL_PIN_PLAN)/top/power_grid.odb
	@mkdir -p $(NORMAL_PIN_PLAN)/tables
	$(PYTHON) scripts/pin_table.py table --def $(NORMAL_PIN_PLAN)/carrier/power_grid.def \
	    --source "$(NORMAL_PIN_LABEL)" --out $(NORMAL_PIN_PLAN)/tables/holbaek_carrier_normal.csv
	$(PYTHON) scripts/pin_table.py table --def $(NORMAL_PIN_PLAN)/top/power_grid.def \
	    --source "$(NORMAL_PIN_LABEL)" --out $(NORMAL_PIN_PLAN)/tables/holbaek_sch_normal.csv
	cmp flow/pins/holbaek_carrier_normal.csv $(NORMAL_PIN_PLAN)/tables/holbaek_carrier_normal.csv
	cmp flow/pins/holbaek_sch_normal.csv $(NORMAL_PIN_PLAN)/tables/holbaek_sch_normal.csv

# Sign-off of the derivative
# The partition is built and signed off while the top is built on its views.
# The project's checks then run on the derivative's layouts. A verdict does
# not stop what follows; the target fails at the end if anything failed.
SIGNOFF_NORMAL_CARRIER := $(NORMAL)/signoff_carrier
SIGNOFF_NORMAL_TOP := $(NORMAL)/signoff_top

.PHONY: normal-signoff
normal-signoff: $(NORMAL)/rtl.checked
	$(NORMAL_MAKE) carrier-final carrier-gds carrier-views carrier-picture
	@failed=; \
	signoff run signoff/holbaek_carrier_normal.toml -D build=$(NORMAL) --out $(SIGNOFF_NORMAL_CARRIER) \
	    > $(NORMAL)/signoff_carrier.log 2>&1 & carrier=$$!; \
	$(NORMAL_MAKE) top-final top-gds || { wait $$carrier; exit 1; }; \
	wait $$carrier || failed="$$failed holbaek_carrier_normal"; \
	cat $(NORMAL)/signoff_carrier.log; \
	signoff run signoff/holbaek_sch_normal.toml -D build=$(NORMAL) --out $(SIGNOFF_NORMAL_TOP) \
	    > $(NORMAL)/signoff_top.log 2>&1 || failed="$$failed holbaek_sch_normal"; \
	cat $(NORMAL)/signoff_top.log; \
	$(MAKE) --no-print-directory normal-checks || failed="$$failed normal-checks"; \
	if [ -n "$$failed" ]; then echo "make normal-signoff failed:$$failed"; exit 1; fi

# Checks of the derivative
# Equivalence of both levels' layout netlists with the derivative's RTL, the
# floorplan, pins against the derivative's tables, spares, the release 1.0
# checks with the derivative's constraints (flat timing in every session,
# scan shift, four-state reset, clock targets, latency), the frame buffer
# read exception, boundary timing and the power breakdown.
NORMAL_VARS = TOP_SIGNOFF=$(SIGNOFF_NORMAL_TOP) SIGNOFF_TOP=$(SIGNOFF_NORMAL_TOP) \
    CARRIER_SIGNOFF=$(SIGNOFF_NORMAL_CARRIER) SIGNOFF_CARRIER=$(SIGNOFF_NORMAL_CARRIER)

.PHONY: normal-checks
normal-checks: $(NORMAL)/rtl.checked
	@failed=; \
	$(NORMAL_MAKE) carrier-equivalence-final || failed="$$failed carrier-equivalence-final"; \
	$(NORMAL_MAKE) top-equivalence || failed="$$failed top-equivalence"; \
	$(NORMAL_MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(NORMAL_MAKE) check-held-pins || failed="$$failed check-held-pins"; \
	$(NORMAL_MAKE) check-spares || failed="$$failed check-spares"; \
	$(NORMAL_MAKE) checks-sim $(NORMAL_VARS) || failed="$$failed checks-sim"; \
	$(NORMAL_MAKE) checks-clock $(NORMAL_VARS) || failed="$$failed checks-clock"; \
	$(NORMAL_MAKE) latency || failed="$$failed latency"; \
	$(NORMAL_MAKE) check-read-exception $(NORMAL_VARS) || failed="$$failed check-read-exception"; \
	$(NORMAL_MAKE) boundary-timing BOUNDARY_SIGNOFF=$(SIGNOFF_NORMAL_TOP) $(NORMAL_VARS) || failed="$$failed boundary-timing"; \
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(SIGNOFF_NORMAL_TOP) \
	    POWER_PARTITION_SIGNOFF=$(SIGNOFF_NORMAL_CARRIER) POWER_OUT=$(NORMAL)/power || failed="$$failed power-breakdown"; \
	if [ -n "$$failed" ]; then echo "normal-checks failed:$$failed"; exit 1; fi

# Frame buffer read exception
# The partition's routed netlist and parasitics from its sign-off, timed at
# the slow and fast corners with and without the exception. The check fails
# on a constraint file that relaxes any other path, moves any hold check or
# matches no read path (make test-read-exception).
READ_EXCEPTION_OUT ?= $(BUILD)/read_exception
READ_EXCEPTION_SDC ?= $(carrier_SDC)
READ_EXCEPTION_ENV = THREADS='$(TOOL_THREADS)' READ_EXCEPTION_OUT='$(READ_EXCEPTION_OUT)' \
    READ_EXCEPTION_SDC='$(READ_EXCEPTION_SDC)' READ_EXCEPTION_TOP='$(carrier_TOP)' \
    READ_EXCEPTION_NETLIST='$(CARRIER_FINAL_NETLIST)' READ_EXCEPTION_MACRO=$(NORMAL_FRAME_BUFFER) \
    READ_EXCEPTION_BUFFERS=2 READ_EXCEPTION_PERIOD=7.44 \
    READ_EXCEPTION_LIBERTY_SLOW='$(call kit_cell_lib,$(CORNER_SLOW)) $(call kit_sram_lib,$(carrier_MACROS),$(CORNER_SLOW))' \
    READ_EXCEPTION_LIBERTY_FAST='$(call kit_cell_lib,$(CORNER_FAST)) $(call kit_sram_lib,$(carrier_MACROS),$(CORNER_SRAM_FAST))' \
    READ_EXCEPTION_SPEF_SLOW='$(CARRIER_PARASITICS)/$(CORNER_SLOW).spef' \
    READ_EXCEPTION_SPEF_FAST='$(CARRIER_PARASITICS)/$(CORNER_FAST).spef'

.PHONY: check-read-exception test-read-exception
check-read-exception:
	$(READ_EXCEPTION_ENV) $(LAYOUT) -exit scripts/read_exception.tcl

# Bad constraint files, each of which the check must refuse: no exception, a
# setup multiplier without its hold multiplier, and one more path relaxed
READ_EXCEPTION_CASES := $(BUILD)/read_exception_cases
test-read-exception:
	@mkdir -p $(READ_EXCEPTION_CASES)
	grep -v '^set_multicycle_path' $(carrier_SDC) > $(READ_EXCEPTION_CASES)/none.sdc
	echo 'set_multicycle_path 1 -setup -to [get_pins u_store.u_buffer0.read_word*/D]' >> $(READ_EXCEPTION_CASES)/none.sdc
	grep -v '^set_multicycle_path 1 -hold' $(carrier_SDC) > $(READ_EXCEPTION_CASES)/no_hold.sdc
	cp $(carrier_SDC) $(READ_EXCEPTION_CASES)/wider.sdc
	echo 'set_multicycle_path 2 -setup -to [get_pins u_input.q_stall*/D]' >> $(READ_EXCEPTION_CASES)/wider.sdc
	@failed=; \
	for case in none no_hold wider; do \
	  if $(MAKE) --no-print-directory check-read-exception READ_EXCEPTION_SDC=$(READ_EXCEPTION_CASES)/$$case.sdc \
	      READ_EXCEPTION_OUT=$(READ_EXCEPTION_CASES)/$$case > $(READ_EXCEPTION_CASES)/$$case.log 2>&1; then \
	    echo "FAIL $$case: the check passed"; failed="$$failed $$case"; \
	  else \
	    echo "pass $$case: refused ($$(grep -m1 -E '^(FAIL|Error)' $(READ_EXCEPTION_CASES)/$$case.log))"; \
	  fi; \
	done; \
	test -z "$$failed"

# Checks in CI
# The partition through global placement with its report checks, the
# floorplan and scan targets of the placed partition, and the early sign-off
# of both levels, one step at a time.
.PHONY: ci-normal-flow ci-normal-floorplan ci-normal-early ci-normal
ci-normal-flow: $(NORMAL)/rtl.checked
	BUILD=$(BUILD) RELEASE_PREFIX=normal- RELEASE_BUILD=$(NORMAL) sh scripts/ci_flow_carrier.sh

ci-normal-floorplan: $(NORMAL)/rtl.checked
	$(NORMAL_MAKE) check-floorplan-carrier

ci-normal-early: $(NORMAL)/rtl.checked
	$(NORMAL_MAKE) carrier-place top-synth
	signoff run signoff/holbaek_carrier_normal.toml -D build=$(NORMAL) --early $(NORMAL)/carrier/detail_place.def \
	    --out $(BUILD)/ci/early_carrier_normal
	signoff run signoff/holbaek_sch_normal.toml -D build=$(NORMAL) --early $(NORMAL)/top/synth.v \
	    --out $(BUILD)/ci/early_top_normal

ci-normal:
	$(MAKE) --no-print-directory ci-normal-flow
	$(MAKE) --no-print-directory ci-normal-floorplan
	$(MAKE) --no-print-directory ci-normal-early

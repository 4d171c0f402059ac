# Unit testbenches of the carrier's RTL

# The tests run this file on its own as well, without the Makefile
ifeq ($(origin four_state_sim),undefined)
BUILD ?= build
include tools/tools.mk
endif

UNIT_DIR = $(BUILD)/units

.PHONY: unit-read-issued unit-read-issued-self-check

# Release 1.4's patched RTL, built by the project's Makefile
UNIT_RELEASE_RTL = $(BUILD)/release_1_4/rtl
UNIT_KIT_MODELS = $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
    $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_SEED ?= 1

# Read capture against the read_issued mutant
# $(1) run name, $(2) folder of the car_buffer under test, empty for the RTL's own
define unit_read_issued
	@mkdir -p $(UNIT_DIR)/$(1)
	$(MAKE) --no-print-directory -f Makefile BUILD=$(BUILD) release-1.4-rtl
	python3 tests/units/mutate.py --rtl $(UNIT_RELEASE_RTL)/carrier --out $(UNIT_DIR)/$(1)/mutant
	$(if $(2),python3 tests/units/mutate.py --as-design --rtl $(UNIT_RELEASE_RTL)/carrier --out $(2))
	@{ echo +define+FUNCTIONAL; \
	  echo $(UNIT_RELEASE_RTL)/common/holbaek_pkg.sv; \
	  ls $(UNIT_RELEASE_RTL)/common/*.sv | grep -v holbaek_pkg.sv; \
	  ls $(UNIT_RELEASE_RTL)/carrier/*.sv $(if $(2),| sed 's|.*/car_buffer.sv$$|$(2)/car_buffer.sv|'); \
	  ls $(UNIT_DIR)/$(1)/mutant/*.sv; \
	  printf '%s\n' $(UNIT_KIT_MODELS) tests/units/car_buffer_reset_tb.sv; } > $(UNIT_DIR)/$(1)/files.f
	@$(call four_state_sim,$(UNIT_DIR)/$(1)/files.f,car_buffer_reset_tb,$(UNIT_SEED)) > $(UNIT_DIR)/$(1)/run.log 2>&1; \
	echo $$? > $(UNIT_DIR)/$(1)/status
endef

unit-read-issued:
	$(call unit_read_issued,read_issued,)
	@grep -E '^READ_ISSUED|^CARRIER event' $(UNIT_DIR)/read_issued/run.log
	@test "$$(cat $(UNIT_DIR)/read_issued/status)" = 0 && grep -q '^READ_ISSUED PASS' $(UNIT_DIR)/read_issued/run.log \
	    || { echo "READ_ISSUED FAIL, see $(UNIT_DIR)/read_issued/run.log"; exit 1; }

# The mutant in place of the RTL's car_buffer must fail the reference check
unit-read-issued-self-check:
	$(call unit_read_issued,read_issued_self_check,$(UNIT_DIR)/read_issued_self_check/design)
	@grep -E '^READ_ISSUED' $(UNIT_DIR)/read_issued_self_check/run.log
	@test "$$(cat $(UNIT_DIR)/read_issued_self_check/status)" != 0 && grep -q '^READ_ISSUED FAIL' $(UNIT_DIR)/read_issued_self_check/run.log \
	    || { echo "the read capture check passed a car_buffer without the read_issued reset"; exit 1; }
	@echo "the read capture check fails on a car_buffer without the read_issued reset, as it should"

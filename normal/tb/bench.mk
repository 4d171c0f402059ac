# Testbench of the normal-frame derivative, and release 2.0's bench on its RTL

NORMAL_BENCH_DIR := $(BUILD)/normal/bench
NORMAL_BENCH_2_0_DIR := $(BUILD)/normal/bench_2_0
NORMAL_DESIGN := designs/holbaek_sch_normal.json

# Design sources: the design's own list once it exists, else every file of
# normal/rtl with the packages first
NORMAL_RTL_TREE := $(sort $(wildcard normal/rtl/*.sv normal/rtl/*/*.sv))
NORMAL_BENCH_RTL ?= $(if $(wildcard $(NORMAL_DESIGN)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(NORMAL_DESIGN)'))['files']))"),$(filter %_pkg.sv,$(NORMAL_RTL_TREE)) $(filter-out %_pkg.sv,$(NORMAL_RTL_TREE)))

# The frame buffers are 1024x64 macros; the queue banks and tag log stay
NORMAL_KIT_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                     $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                     $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                     $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(CELL_MODELS)/sg13g2_udp.v \
                     $(CELL_MODELS)/sg13g2_stdcell.v

NORMAL_BENCH_FILES := normal/tb/holbaek_tb.sv
NORMAL_BENCH_RUNS := $(BENCH_RUNS) taglog_reset \
                     normal_frames normal_full_field normal_fragments normal_type_switch normal_early_close \
                     normal_reset normal_mixed normal_config normal_workload \
                     normal_unequal_frames close_in_step long_on_small_storage \
                     close_beside_full long_after_held $(GRANT_RUNS)

.PHONY: normal-bench normal-bench-build normal-bench-2.0

# $(call normal_bench_build,FOLDER,BENCH_FILES)
define normal_bench_build
	@test -n "$(strip $(NORMAL_BENCH_RTL))" || { echo "no derivative sources: set NORMAL_BENCH_RTL or fill normal/rtl"; exit 1; }
	@test -n "$(BENCH_COMPILER)" || { echo "BENCH_COMPILER is not defined (tools/tools.mk)"; exit 1; }
	@rm -rf $(1)/obj
	@mkdir -p $(1)
	$(BENCH_COMPILER) $(BENCH_FLAGS) --top-module holbaek_tb --Mdir $(1)/obj \
	  $(NORMAL_BENCH_RTL) $(NORMAL_KIT_MODELS) $(2) > $(1)/build.log 2>&1 \
	  || { tail -40 $(1)/build.log; exit 1; }
endef

# $(call normal_bench_runs,FOLDER,RUNS): every run from the project root, passing when its
# last line ahead of the simulator's own report is BENCH PASS
define normal_bench_runs
	@pass=0; fail=0; total=0; \
	for run in $(2); do \
	  t0=$$(date +%s.%N); \
	  $(1)/obj/Vholbaek_tb $$($(call bench_args,$$run)) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(1)/$$run.log 2>&1; \
	  seconds=$$(awk -v a=$$t0 -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	  if [ "$$(grep -v "^- " $(1)/$$run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/$$run.log; then \
	    pass=$$((pass + 1)); verdict=pass; \
	  else \
	    fail=$$((fail + 1)); verdict=FAIL; \
	  fi; \
	  printf "%-22s %-4s %6s s\n" $$run $$verdict $$seconds; \
	done; \
	echo "all runs $$total s"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0
endef

$(NORMAL_BENCH_DIR)/build.stamp: $(NORMAL_BENCH_RTL) $(NORMAL_KIT_MODELS) $(NORMAL_BENCH_FILES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(BENCH_COMPILER) $(BENCH_FLAGS))

$(NORMAL_BENCH_DIR)/obj/Vholbaek_tb: $(NORMAL_BENCH_DIR)/build.stamp
	$(call normal_bench_build,$(NORMAL_BENCH_DIR),$(NORMAL_BENCH_FILES))

normal-bench-build: $(NORMAL_BENCH_DIR)/obj/Vholbaek_tb

normal-bench: $(NORMAL_BENCH_DIR)/obj/Vholbaek_tb
	$(call normal_bench_runs,$(NORMAL_BENCH_DIR),$(NORMAL_BENCH_RUNS))

# The throughput and grant runs alone, for CI
.PHONY: normal-bench-throughput
normal-bench-throughput: $(NORMAL_BENCH_DIR)/obj/Vholbaek_tb
	$(call normal_bench_runs,$(NORMAL_BENCH_DIR),$(THROUGHPUT_RUNS) $(GRANT_RUNS))

# Release 2.0's bench, changed only in the expected ID and the width of tuser, with every
# carrier at short frames
$(NORMAL_BENCH_2_0_DIR)/tb/holbaek_tb.sv: $(RELEASE_2_0)/tb/patched normal/tb/release_2_0_bench.patch
	rm -rf $(NORMAL_BENCH_2_0_DIR)/tb
	mkdir -p $(NORMAL_BENCH_2_0_DIR)/tb
	cp $(RELEASE_2_0)/tb/holbaek_tb.sv $(NORMAL_BENCH_2_0_DIR)/tb/
	patch -d $(NORMAL_BENCH_2_0_DIR) -p1 --forward --no-backup-if-mismatch -r - < normal/tb/release_2_0_bench.patch

$(NORMAL_BENCH_2_0_DIR)/build.stamp: $(NORMAL_BENCH_RTL) $(NORMAL_KIT_MODELS) $(NORMAL_BENCH_2_0_DIR)/tb/holbaek_tb.sv FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(BENCH_COMPILER) $(BENCH_FLAGS))

$(NORMAL_BENCH_2_0_DIR)/obj/Vholbaek_tb: $(NORMAL_BENCH_2_0_DIR)/build.stamp
	$(call normal_bench_build,$(NORMAL_BENCH_2_0_DIR),$(NORMAL_BENCH_2_0_DIR)/tb/holbaek_tb.sv)

normal-bench-2.0: $(NORMAL_BENCH_2_0_DIR)/obj/Vholbaek_tb
	$(call normal_bench_runs,$(NORMAL_BENCH_2_0_DIR),$(BENCH_RUNS))

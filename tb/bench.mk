# Top-level testbench and latency test

BENCH_DIR := $(BUILD)/bench
BENCH_SEED ?= 1
BENCH_PERIOD ?= 7.44
BENCH_RUNS := workload random_ready back_to_back config_change two_carriers sparse \
              taglog bad_inputs reset odd_lengths stalled_carrier full_rate_small \
              burst_sweep_full

# Runs that measure ingress at one word a cycle with every carrier draining. The first two
# pass only from release 2.1 on, since they measure ingress where the earlier selector held
# every carrier at once or let a long packet fill a bank. close_beside_full measures it beside
# early closes of carriers at unequal frame times, and long_after_held with long packets that
# come while carriers are held.
THROUGHPUT_RUNS := close_in_step long_on_small_storage close_beside_full long_after_held

# Runs of the early close grant: a carrier waits only while the select stage can choose it, and
# never longer than L[c]. They pass only from the selector that states that rule (release 2.1
# after its delivery, and the derivative). lone_beside_group times a lone packet of one stream
# group while another group loads its own carrier, and above_skew_bound the frames of a slow
# carrier above its skew bound. wait_after_tail measures ingress over a long packet that comes
# while a carrier waits behind the tail of another long packet, and passes only once L[c]
# counts just the cycles whose word the waiting carrier could take.
GRANT_RUNS := lone_beside_group above_skew_bound wait_after_tail

# A run's plusargs are +test=NAME, but for the burst sweep's full form. Its short form runs
# inside back_to_back.
bench_args = case $(1) in burst_sweep_full) echo "+test=burst_sweep +sweep=full" ;; *) echo "+test=$(1)" ;; esac

# Design sources, in the order of the design's own list
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/holbaek_sch.json'))['files']))")

# PDK simulation models: SRAMs (functional) and the clock gate cell
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(CELL_MODELS)/sg13g2_udp.v \
              $(CELL_MODELS)/sg13g2_stdcell.v

BENCH_FILES := tb/holbaek_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/Vholbaek_tb

# Compiled build options. Sign-off builds the bench in its own simulator, so
# the sources must stay clean for both.
BENCH_FLAGS := --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
               --timescale 1ns/1ps -DFUNCTIONAL

.PHONY: bench bench-build bench-four-state latency

# The stamp holds the sources' checksums and the build command, so that a
# change of simulator or options rebuilds the binary as well
$(BENCH_DIR)/build.stamp: $(RTL_FILES) $(KIT_MODELS) $(BENCH_FILES) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(BENCH_COMPILER) $(BENCH_FLAGS))

# A build cut short leaves files that the next one cannot read, so every
# build starts from an empty folder
$(BENCH_BINARY): $(BENCH_DIR)/build.stamp
	@test -n "$(RTL_FILES)" || { echo "no design sources in designs/holbaek_sch.json"; exit 1; }
	@test -n "$(BENCH_COMPILER)" || { echo "BENCH_COMPILER is not defined (tools/tools.mk)"; exit 1; }
	@rm -rf $(BENCH_DIR)/obj
	@mkdir -p $(BENCH_DIR)
	$(BENCH_COMPILER) $(BENCH_FLAGS) --top-module holbaek_tb --Mdir $(BENCH_DIR)/obj \
	  $(RTL_FILES) $(KIT_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# Every run from the project root; a run passes when its last line ahead of the
# simulator's own report is BENCH PASS
bench: $(BENCH_BINARY)
	@pass=0; fail=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$($(call bench_args,$$run)) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(awk -v a=$$t0 -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	  if [ "$$(grep -v "^- " $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    pass=$$((pass + 1)); verdict=pass; \
	  else \
	    fail=$$((fail + 1)); verdict=FAIL; \
	  fi; \
	  printf "%-16s %-4s %6s s\n" $$run $$verdict $$seconds; \
	done; \
	echo "all runs $$total s"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# The four-state simulator's command line comes from tools/tools.mk as
# $(call four_state_sim,FILE_LIST,TOP,SEED)
$(BENCH_DIR)/bench.f: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@printf "+define+FUNCTIONAL\n" > $@
	@for f in $(RTL_FILES) $(KIT_MODELS) $(BENCH_FILES); do echo $$f >> $@; done

bench-four-state: $(BENCH_DIR)/bench.f
	@test -n "$(call four_state_sim,x,y,z)" || { echo "four_state_sim is not defined (tools/tools.mk)"; exit 1; }
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  $(call four_state_sim,$(BENCH_DIR)/bench.f,holbaek_tb,$(BENCH_SEED)) $$($(call bench_args,$$run)) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/$$run.four_state.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BENCH_DIR)/$$run.four_state.log \
	     && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.four_state.log; then \
	    pass=$$((pass + 1)); echo "$$run pass"; \
	  else \
	    fail=$$((fail + 1)); echo "$$run FAIL"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Pins to first frame buffer write, without contention; LATENCY_LIMIT=5 shows it failing
LATENCY_DIR := $(BUILD)/latency
LATENCY_LIMIT ?= 11
LATENCY_BINARY := $(LATENCY_DIR)/obj/Vlatency_tb

LATENCY_FLAGS ?=

$(LATENCY_DIR)/build.stamp: $(RTL_FILES) $(KIT_MODELS) tests/latency/latency_tb.sv FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^),$(BENCH_COMPILER) $(BENCH_FLAGS) $(LATENCY_FLAGS))

$(LATENCY_BINARY): $(LATENCY_DIR)/build.stamp
	@test -n "$(RTL_FILES)" || { echo "no design sources in designs/holbaek_sch.json"; exit 1; }
	@test -n "$(BENCH_COMPILER)" || { echo "BENCH_COMPILER is not defined (tools/tools.mk)"; exit 1; }
	@rm -rf $(LATENCY_DIR)/obj
	@mkdir -p $(LATENCY_DIR)
	$(BENCH_COMPILER) $(BENCH_FLAGS) $(LATENCY_FLAGS) --top-module latency_tb --Mdir $(LATENCY_DIR)/obj \
	  $(RTL_FILES) $(KIT_MODELS) tests/latency/latency_tb.sv > $(LATENCY_DIR)/build.log 2>&1 \
	  || { tail -40 $(LATENCY_DIR)/build.log; exit 1; }

latency: $(LATENCY_BINARY)
	@$(LATENCY_BINARY) +limit=$(LATENCY_LIMIT) +period_ns=$(BENCH_PERIOD) > $(LATENCY_DIR)/latency.log 2>&1; \
	grep -v "^- " $(LATENCY_DIR)/latency.log | grep -v "^\[" ; \
	grep -q "^LATENCY PASS" $(LATENCY_DIR)/latency.log

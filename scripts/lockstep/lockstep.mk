# Lockstep simulation of two RTL versions on the testbench

LOCKSTEP_REFERENCE ?= $(BUILD)/eco/rtl
LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP_BINARY = $(LOCKSTEP_DIR)/obj/Vholbaek_tb
LOCKSTEP_FILES := scripts/lockstep/lockstep.sv scripts/lockstep/rename.py
LOCKSTEP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Every testbench run at seed 1, and two more seeds of the workload and random ready runs.
# The full burst sweep takes most of the time, so it starts first.
LOCKSTEP_RUNS := $(addsuffix :1,$(BENCH_RUNS)) workload:2 workload:3 random_ready:2 random_ready:3
LOCKSTEP_START_ORDER := $(filter burst_sweep_full:%,$(LOCKSTEP_RUNS)) $(filter-out burst_sweep_full:%,$(LOCKSTEP_RUNS))

# The candidate's modules and package carry this prefix, which lockstep.sv names as well
LOCKSTEP_PREFIX := candidate_

# The design's own list, read here, since a release's make call may point RTL_FILES at its copy
LOCKSTEP_DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/holbaek_sch.json'))['files']))")
lockstep_reference_files = $(patsubst rtl/%,$(LOCKSTEP_REFERENCE)/%,$(LOCKSTEP_DESIGN_FILES))
lockstep_candidate_files = $(shell find $(LOCKSTEP_CANDIDATE) \( -name '*.sv' -o -name '*.v' \) 2>/dev/null | sort)

.PHONY: lockstep lockstep-build lockstep-inputs lockstep-planted lockstep-four-state

lockstep-inputs:
	@test -n "$(LOCKSTEP_CANDIDATE)" || { echo "LOCKSTEP_CANDIDATE is not set (the folder of the candidate RTL)"; exit 1; }
	@test -d "$(LOCKSTEP_CANDIDATE)" || { echo "LOCKSTEP_CANDIDATE $(LOCKSTEP_CANDIDATE) is not a folder"; exit 1; }
	@test -n "$(LOCKSTEP_DESIGN_FILES)" || { echo "no design sources in designs/holbaek_sch.json"; exit 1; }
	@for file in $(lockstep_reference_files); do \
	  test -f $$file || { echo "$$file does not exist (make eco-rtl makes the patched copy)"; exit 1; }; \
	done
	@test -n "$(BENCH_COMPILER)" || { echo "BENCH_COMPILER is not defined (tools/tools.mk)"; exit 1; }

# The stamp holds both versions' checksums and the build command
$(LOCKSTEP_DIR)/build.stamp: lockstep-inputs $(LOCKSTEP_FILES) $(KIT_MODELS) $(BENCH_FILES) FORCE
	$(call content_stamp,$@,$(lockstep_reference_files) $(lockstep_candidate_files) $(LOCKSTEP_FILES) $(KIT_MODELS) $(BENCH_FILES),$(BENCH_COMPILER) $(BENCH_FLAGS) $(LOCKSTEP_REFERENCE) $(LOCKSTEP_CANDIDATE))

# Renamed candidate
$(LOCKSTEP_DIR)/candidate/files.f: $(LOCKSTEP_DIR)/build.stamp
	@rm -rf $(LOCKSTEP_DIR)/candidate
	python3 scripts/lockstep/rename.py --prefix $(LOCKSTEP_PREFIX) --source $(LOCKSTEP_CANDIDATE) \
	    --out $(LOCKSTEP_DIR)/candidate --reference $(LOCKSTEP_REFERENCE) \
	    --same-ports holbaek_sch holbaek_carrier -- $(patsubst rtl/%,%,$(LOCKSTEP_DESIGN_FILES))

# One build of the testbench with both versions
$(LOCKSTEP_DIR)/obj/Vholbaek_tb: $(LOCKSTEP_DIR)/candidate/files.f
	@rm -rf $(LOCKSTEP_DIR)/obj
	$(BENCH_COMPILER) $(BENCH_FLAGS) --top-module holbaek_tb --Mdir $(LOCKSTEP_DIR)/obj \
	  $(lockstep_reference_files) -f $(LOCKSTEP_DIR)/candidate/files.f $(KIT_MODELS) \
	  scripts/lockstep/lockstep.sv $(BENCH_FILES) > $(LOCKSTEP_DIR)/build.log 2>&1 \
	  || { tail -40 $(LOCKSTEP_DIR)/build.log; exit 1; }

lockstep-build: $(LOCKSTEP_BINARY)

# One run: $(1) NAME:SEED, $(2) log, $(3) simulation command. A run passes when the
# simulator exits 0, the testbench printed BENCH PASS and no BENCH FAIL, and the
# comparison printed LOCKSTEP PASS and no difference. Where an $error stops the compiled
# simulation, the verdict line is never printed, so such a run fails as well.
lockstep_run = \
	run=$(1); name=$${run%%:*}; seed=$${run\#*:}; \
	$(3) $$($(call bench_args,$$name)) +seed=$$seed +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(2) && ! grep -q "BENCH FAIL" $(2) \
	   && [ "$$(grep -cE "^LOCKSTEP PASS cycles=[1-9][0-9]*$$" $(2))" = 1 ] \
	   && ! grep -qE "^LOCKSTEP (FAIL|first)" $(2); then \
	  verdict=pass; \
	else \
	  verdict=FAIL; \
	fi

# The run's verdict line, or the exit status where the simulation stopped before it
lockstep_summary = { grep -E '^LOCKSTEP (PASS|FAIL)' $(1) || echo "no verdict line, exit status $$status"; } | tail -n 1

# Runs go side by side, TOOL_THREADS at a time, and are listed in order
lockstep: $(LOCKSTEP_BINARY)
	@echo "reference $(LOCKSTEP_REFERENCE), candidate $(LOCKSTEP_CANDIDATE)"
	@rm -rf $(LOCKSTEP_DIR)/runs
	@mkdir -p $(LOCKSTEP_DIR)/runs
	@t0=$$(date +%s.%N); \
	for run in $(LOCKSTEP_START_ORDER); do echo $$run; done | \
	  xargs -P $(TOOL_THREADS) -I RUN sh -c ' \
	    log=$(LOCKSTEP_DIR)/runs/$$(echo RUN | tr : _).log; start=$$(date +%s.%N); \
	    $(call lockstep_run,RUN,$$log,$(LOCKSTEP_BINARY)); \
	    seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { printf \"%.1f\", b - a }"); \
	    echo "$$verdict $$seconds $$status" > $${log%.log}.result'; \
	wall=$$(awk -v a=$$t0 -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
	pass=0; fail=0; total=0; \
	for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_DIR)/runs/$$(echo $$run | tr : _).log; \
	  set -- $$(cat $${log%.log}.result 2>/dev/null || echo FAIL 0 none); \
	  status=$$3; \
	  if [ $$1 = pass ]; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  total=$$(awk -v a=$$total -v b=$$2 'BEGIN { printf "%.1f", a + b }'); \
	  printf "%-20s %-4s %7s s  %s\n" $$run $$1 $$2 "$$($(call lockstep_summary,$$log))"; \
	  if [ $$1 != pass ]; then grep -E "^LOCKSTEP first|^BENCH FAIL" $$log | sed 's/^/    /'; fi; \
	done; \
	echo "all runs $$total s, $$wall s wall at $(TOOL_THREADS) runs at a time, logs in $(LOCKSTEP_DIR)/runs"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0 && test $$pass -eq $(words $(LOCKSTEP_RUNS))

# Planted differences
# The check is seen to fail three ways on one run. frame_bit must show at the top's
# outputs. partition_credit must show at a partition's outputs before the top's show
# it, if they ever do. bench_fail plants frame_bit in the reference as well, so the two
# versions agree, and only the testbench's own failure can fail the run.
LOCKSTEP_PLANTED_DIR = $(LOCKSTEP_DIR)/planted
LOCKSTEP_PLANTED_RUN ?= workload:1

lockstep-planted: lockstep-inputs
	@caught=0; \
	for planted in frame_bit partition_credit bench_fail; do \
	  folder=$(LOCKSTEP_PLANTED_DIR)/$$planted; \
	  if [ $$planted = bench_fail ]; then \
	    python3 scripts/lockstep/plant.py --change frame_bit $(LOCKSTEP_REFERENCE) $$folder/rtl || exit 1; \
	    reference=$$folder/rtl; \
	  else \
	    python3 scripts/lockstep/plant.py --change $$planted $(LOCKSTEP_CANDIDATE) $$folder/rtl || exit 1; \
	    reference=$(LOCKSTEP_REFERENCE); \
	  fi; \
	  $(LOCKSTEP_MAKE) lockstep-build LOCKSTEP_REFERENCE=$$reference LOCKSTEP_CANDIDATE=$$folder/rtl \
	      LOCKSTEP_DIR=$$folder > $$folder/make.log 2>&1 || { tail -20 $$folder/make.log; exit 1; }; \
	  log=$$folder/$$(echo $(LOCKSTEP_PLANTED_RUN) | tr : _).log; \
	  $(call lockstep_run,$(LOCKSTEP_PLANTED_RUN),$$log,$$folder/obj/Vholbaek_tb); \
	  top=$$(sed -n 's/^LOCKSTEP first difference in holbaek_tb\.dut at cycle \([0-9]*\) .*/\1/p' $$log); \
	  partition=$$(sed -n 's/^LOCKSTEP first difference in holbaek_tb\.dut\.u_carrier[0-3] at cycle \([0-9]*\) .*/\1/p' $$log | head -n 1); \
	  case $$planted in \
	    frame_bit) grep -qE "^LOCKSTEP first difference in holbaek_tb\.dut at .*: m_frame[0-3]_tdata " $$log; expected=$$?;; \
	    partition_credit) test -n "$$partition" && { test -z "$$top" || test $$top -gt $$partition; }; expected=$$?;; \
	    bench_fail) grep -q "^BENCH FAIL" $$log && test -z "$$top$$partition"; expected=$$?;; \
	  esac; \
	  if [ $$verdict = FAIL ] && [ $$expected -eq 0 ]; then result=caught; caught=$$((caught + 1)); else result=MISSED; fi; \
	  printf "%-18s %-6s top from cycle %s, partition from cycle %s  %s\n" $$planted $$result \
	      "$${top:-none}" "$${partition:-none}" "$$($(call lockstep_summary,$$log))"; \
	done; \
	echo "$$caught of 3 planted differences caught on $(LOCKSTEP_PLANTED_RUN), logs in $(LOCKSTEP_PLANTED_DIR)"; \
	test $$caught -eq 3

# The same runs in the four-state simulator, one at a time, where an X or Z on either side
# is compared as a value. The compiled build holds two states only.
$(LOCKSTEP_DIR)/four_state.f: $(LOCKSTEP_DIR)/candidate/files.f
	@printf "+define+FUNCTIONAL\n" > $@
	@printf "%s\n" $(lockstep_reference_files) >> $@
	@cat $< >> $@
	@printf "%s\n" $(KIT_MODELS) scripts/lockstep/lockstep.sv $(BENCH_FILES) >> $@

lockstep-four-state: $(LOCKSTEP_DIR)/four_state.f
	@test -n "$(call four_state_sim,x,y,z)" || { echo "four_state_sim is not defined (tools/tools.mk)"; exit 1; }
	@echo "reference $(LOCKSTEP_REFERENCE), candidate $(LOCKSTEP_CANDIDATE), four states"
	@rm -rf $(LOCKSTEP_DIR)/four_state
	@mkdir -p $(LOCKSTEP_DIR)/four_state
	@pass=0; fail=0; total=0; \
	for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_DIR)/four_state/$$(echo $$run | tr : _).log; start=$$(date +%s.%N); \
	  $(call lockstep_run,$$run,$$log,$(call four_state_sim,$(LOCKSTEP_DIR)/four_state.f,holbaek_tb,$$seed)); \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.1f", a + b }'); \
	  if [ $$verdict = pass ]; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	  printf "%-20s %-4s %7s s  %s\n" $$run $$verdict $$seconds "$$($(call lockstep_summary,$$log))"; \
	  if [ $$verdict != pass ]; then grep -E "^LOCKSTEP first|^BENCH FAIL" $$log | sed 's/^/    /'; fi; \
	done; \
	echo "all runs $$total s, logs in $(LOCKSTEP_DIR)/four_state"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0 && test $$pass -eq $(words $(LOCKSTEP_RUNS))

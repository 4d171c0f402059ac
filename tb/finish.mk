# Unit testbench of the finish-time loop (sch_finish)

FINISH_DIR := $(BUILD)/finish_bench
FINISH_RTL ?= $(BUILD)/eco/rtl/top/sch_finish.sv
FINISH_FROZEN_RTL := rtl/top/sch_finish.sv
FINISH_BENCH_FILES := tb/finish/finish_tb.sv
FINISH_SEED ?= 1
FINISH_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
FINISH_GRADE_RTL = $(RELEASE_2_1_153)/rtl/top/sch_finish.sv

# Selector rules of the unit under test. The releases after 1.x grant early
# closes (close_granted) and prefer carriers with room for a long packet; the
# 1.x RTL holds a carrier from its close_request. Release 2.1 (eae215b) held a
# carrier for every overhead charge and deferred a grant only where every
# other active carrier would be held (FINISH_SELECTOR=grant_2_1). The RTL after
# it holds a carrier only for its granted early close, until that frame's
# charge lands, and keeps a carrier that can take the next first word by four
# rules that read setting_pending. Since a84dbc3 a carrier waits by rules 2
# and 4 only while the select stage can choose it (eligible, and held by the
# mask of the data word at the select stage or of the last one there), and
# since 6ea96f8 until L[c] cycles have counted, L[c] being its active data
# field in words plus 20. A cycle counts only when its word at the select
# stage is one the waiting carrier could take. That is the only grant RTL
# built now (normal/, grade_153/ and the grade's build copy), run with
# FINISH_SELECTOR=grant. The rules of f921483 and a84dbc3's count of every
# cycle are built nowhere, and the bench no longer models them.
FINISH_GRANT_RTL = normal/rtl/top/sch_finish.sv grade_153/rtl/top/sch_finish.sv $(FINISH_GRADE_RTL)
FINISH_SELECTOR ?= $(if $(filter $(FINISH_GRANT_RTL),$(FINISH_RTL)),grant,request)
finish_defines = $(if $(filter grant grant_2_1,$(1)),+define+FINISH_GRANT_RULES) $(if $(filter grant_2_1,$(1)),+define+FINISH_GRANT_2_1)

# A unit with the grant rules gates its rarely loading registers. The kit's
# clock gate cell leaves its output unknown where its timing checks are not
# simulated, so the unit takes a plain latch and AND in place of the wrapper.
FINISH_CLOCK_GATE := tb/finish/clock_gate.sv

FINISH_GRANT_CASES := grant_in_step grant_deferral room_choice
FINISH_KEEP_CASES := grant_rules frame_hold wait_selectable wait_limit
FINISH_CASES = deficit_rebuild deficit_below_zero two_charges second_switch rebuild_drop \
                deficit_during_rebuild $(if $(filter grant grant_2_1,$(FINISH_SELECTOR)),$(FINISH_GRANT_CASES)) \
                $(if $(filter grant,$(FINISH_SELECTOR)),$(FINISH_KEEP_CASES)) \
                random_reach $(addprefix random:,$(FINISH_RANDOM_SEEDS)) \
                $(addprefix random_unguarded:,$(FINISH_RANDOM_SEEDS))

.PHONY: finish-bench finish-bench-frozen finish-bench-grade finish-bench-2.1 finish-bench-planted finish-bench-mutants

# The package beside the unit, so that a patched copy of the RTL brings its own
finish_package = $(dir $(1))../common/holbaek_pkg.sv

# Every case on FINISH_RTL. A case passes when the simulator exits 0 and the
# last line of its log is BENCH PASS. A random case is named random:SEED.
finish-bench:
	@test -n "$(call four_state_sim,x,y,z)" || { echo "four_state_sim is not defined (tools/tools.mk)"; exit 1; }
	@test -f $(FINISH_RTL) || { echo "$(FINISH_RTL) does not exist (make eco-rtl makes the patched copy)"; exit 1; }
	@test -f $(call finish_package,$(FINISH_RTL)) || { echo "no package beside $(FINISH_RTL)"; exit 1; }
	@case "$(FINISH_SELECTOR)" in \
	  grant) grep -q close_granted $(FINISH_RTL) || { echo "$(FINISH_RTL) has no close_granted port for FINISH_SELECTOR=grant"; exit 1; }; \
	         grep -q setting_pending $(FINISH_RTL) || { echo "$(FINISH_RTL) has no setting_pending port: run release 2.1's RTL with FINISH_SELECTOR=grant_2_1"; exit 1; } ;; \
	  grant_2_1) grep -q close_granted $(FINISH_RTL) || { echo "$(FINISH_RTL) has no close_granted port for FINISH_SELECTOR=grant_2_1"; exit 1; }; \
	         ! grep -q setting_pending $(FINISH_RTL) || { echo "$(FINISH_RTL) reads setting_pending: run it with FINISH_SELECTOR=grant"; exit 1; } ;; \
	  request) ! grep -q close_granted $(FINISH_RTL) || { echo "$(FINISH_RTL) grants early closes: run it with FINISH_SELECTOR=grant"; exit 1; } ;; \
	  *) echo "FINISH_SELECTOR must be grant, grant_2_1 or request, not $(FINISH_SELECTOR)"; exit 1 ;; \
	esac
	@mkdir -p $(FINISH_DIR)
	@printf '%s\n' $(call finish_defines,$(FINISH_SELECTOR)) $(call finish_package,$(FINISH_RTL)) \
	    $(if $(filter grant grant_2_1,$(FINISH_SELECTOR)),$(FINISH_CLOCK_GATE)) \
	    $(FINISH_RTL) $(FINISH_BENCH_FILES) > $(FINISH_DIR)/unit.f
	@echo "unit under test: $(FINISH_RTL), selector rules: $(FINISH_SELECTOR)"
	@pass=0; fail=0; total=0; \
	for run in $(FINISH_CASES); do \
	  test=$${run%%:*}; seed=$${run#*:}; \
	  if [ "$$seed" = "$$run" ]; then seed=$(FINISH_SEED); fi; \
	  log=$(FINISH_DIR)/$$(echo $$run | tr : _).log; \
	  t0=$$(date +%s.%N); \
	  $(call four_state_sim,$(FINISH_DIR)/unit.f,finish_tb,$$seed) +test=$$test +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v a=$$t0 -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    pass=$$((pass + 1)); verdict=pass; \
	  else \
	    fail=$$((fail + 1)); verdict=FAIL; \
	  fi; \
	  printf "%-24s %-4s %6s s\n" $$run $$verdict $$seconds; \
	  if [ $$verdict = FAIL ]; then grep -m 3 -E "cycle [0-9]+ .*(read|bench fault|watchdog|did not)" $$log | sed 's/^ERROR: [^ ]* /    /'; fi; \
	done; \
	echo "all cases $$total s, logs in $(FINISH_DIR)"; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# The bench seen to fail on a bad input: the counterexample on the frozen RTL
# must end in BENCH FAIL with an F mismatch
finish-bench-frozen:
	@test -n "$(call four_state_sim,x,y,z)" || { echo "four_state_sim is not defined (tools/tools.mk)"; exit 1; }
	@mkdir -p $(FINISH_DIR)
	@printf '%s\n' $(call finish_package,$(FINISH_FROZEN_RTL)) $(FINISH_FROZEN_RTL) $(FINISH_BENCH_FILES) > $(FINISH_DIR)/frozen.f
	@log=$(FINISH_DIR)/deficit_rebuild_frozen.log; \
	$(call four_state_sim,$(FINISH_DIR)/frozen.f,finish_tb,$(FINISH_SEED)) +test=deficit_rebuild +seed=$(FINISH_SEED) > $$log 2>&1; \
	status=$$?; \
	grep -E "cycle [0-9]+ carrier [0-9]+ F read [0-9]+ expected" $$log | sed 's/^ERROR: [^ ]* //'; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] \
	   && grep -qE "cycle [0-9]+ carrier [0-9]+ F read [0-9]+ expected" $$log; then \
	  echo "deficit_rebuild fails on $(FINISH_FROZEN_RTL) as it must"; \
	else \
	  echo "deficit_rebuild did not fail on $(FINISH_FROZEN_RTL) with an F mismatch (exit $$status, log $$log)"; \
	  exit 1; \
	fi

# The grade's copy of the RTL, as make release-2.1-153-rtl writes it
finish-bench-grade: release-2.1-153-rtl
	$(MAKE) --no-print-directory finish-bench FINISH_RTL=$(FINISH_GRADE_RTL)

# Release 2.1's unit (commit eae215b, the RTL both grades and the derivative
# were signed off with) on its own rules, taken from git into the build folder
FINISH_2_1_COMMIT := eae215b
FINISH_2_1_DIR := $(BUILD)/finish_2_1
finish-bench-2.1:
	@mkdir -p $(FINISH_2_1_DIR)/rtl/top $(FINISH_2_1_DIR)/rtl/common
	@git show $(FINISH_2_1_COMMIT):grade_153/rtl/top/sch_finish.sv > $(FINISH_2_1_DIR)/rtl/top/sch_finish.sv
	@git show $(FINISH_2_1_COMMIT):normal/rtl/common/holbaek_pkg.sv > $(FINISH_2_1_DIR)/rtl/common/holbaek_pkg.sv
	$(MAKE) --no-print-directory finish-bench FINISH_RTL=$(FINISH_2_1_DIR)/rtl/top/sch_finish.sv FINISH_SELECTOR=grant_2_1

# The bench seen to fail on a bad input: each known fault planted in the
# bench's own model of the rules after 2.1 (+plant=NAME) must end in BENCH
# FAIL, its first error a check's (not a bench fault, the watchdog or a
# coverage shortfall), on the derivative's RTL, in the case named after it. A
# plant that passes means that no check tells the fault from the rules.
FINISH_PLANT_RTL ?= normal/rtl/top/sch_finish.sv
FINISH_PLANTS ?= full_hold:frame_hold old_rules:grant_in_step \
                 lowest_waiter:grant_rules no_pending:grant_rules no_roomy:grant_rules \
                 no_room_first:grant_in_step rule_order:grant_rules empty_grants:grant_in_step \
                 no_two_closed:grant_rules no_mask:wait_selectable no_eligible:wait_selectable \
                 no_limit:wait_limit count_every_cycle:wait_limit
finish-bench-planted:
	@test -n "$(call four_state_sim,x,y,z)" || { echo "four_state_sim is not defined (tools/tools.mk)"; exit 1; }
	@mkdir -p $(FINISH_DIR)
	@printf '%s\n' $(call finish_defines,grant) $(call finish_package,$(FINISH_PLANT_RTL)) $(FINISH_CLOCK_GATE) \
	    $(FINISH_PLANT_RTL) $(FINISH_BENCH_FILES) > $(FINISH_DIR)/planted.f
	@echo "unit under test: $(FINISH_PLANT_RTL), selector rules: grant, one planted fault a run"
	@caught=0; missed=0; \
	for run in $(FINISH_PLANTS); do \
	  plant=$${run%%:*}; test=$${run#*:}; \
	  log=$(FINISH_DIR)/planted_$$plant.log; \
	  $(call four_state_sim,$(FINISH_DIR)/planted.f,finish_tb,$(FINISH_SEED)) +test=$$test +seed=$(FINISH_SEED) +plant=$$plant > $$log 2>&1; \
	  status=$$?; \
	  first=$$(grep -m 1 "^ERROR: " $$log | sed 's/^ERROR: [^ ]* //'); \
	  if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ -n "$$first" ] \
	     && ! printf '%s\n' "$$first" | grep -qE "bench fault|watchdog|did not reach"; then \
	    caught=$$((caught + 1)); printf "%-14s %-15s caught: %s\n" $$plant $$test "$$first"; \
	  else \
	    missed=$$((missed + 1)); printf "%-14s %-15s NOT CAUGHT (exit $$status, log $$log)\n" $$plant $$test; \
	  fi; \
	done; \
	echo "$$caught planted faults caught, $$missed missed"; \
	test $$missed -eq 0

# The bench seen to fail on bad RTL: each mutant of the grant rules and holds
# of the RTL after 2.1 (tb/finish/mutants.py, copies in the build folder) must
# fail at least one of FINISH_MUTANT_CASES, with a check's error first. The
# cases of a mutant run side by side. The same cases must first pass on the
# unmutated RTL, since a case that fails there would count every mutant as
# caught.
FINISH_MUTANT_RTL ?= normal/rtl/top/sch_finish.sv
FINISH_MUTANT_CASES ?= grant_in_step grant_deferral grant_rules frame_hold wait_selectable wait_limit random:1
FINISH_MUTANT_DIR := $(BUILD)/finish_mutants
finish-bench-mutants:
	@test -n "$(call four_state_sim,x,y,z)" || { echo "four_state_sim is not defined (tools/tools.mk)"; exit 1; }
	@mkdir -p $(FINISH_MUTANT_DIR)
	@$(PYTHON) tb/finish/mutants.py $(FINISH_MUTANT_RTL) $(FINISH_MUTANT_DIR) > $(FINISH_MUTANT_DIR)/list.txt
	@$(MAKE) --no-print-directory finish-bench FINISH_RTL=$(FINISH_MUTANT_RTL) FINISH_SELECTOR=grant \
	    FINISH_CASES="$(FINISH_MUTANT_CASES)" FINISH_DIR=$(FINISH_MUTANT_DIR)/unmutated \
	    || { echo "the mutants' cases fail on the unmutated $(FINISH_MUTANT_RTL)"; exit 1; }
	@echo "mutants of $(FINISH_MUTANT_RTL), cases $(FINISH_MUTANT_CASES)"
	@caught=0; missed=0; \
	while read -r name what; do \
	  dir=$(FINISH_MUTANT_DIR)/$$name; \
	  printf '%s\n' $(call finish_defines,grant) $$dir/rtl/common/holbaek_pkg.sv $(FINISH_CLOCK_GATE) \
	      $$dir/rtl/top/sch_finish.sv $(FINISH_BENCH_FILES) > $$dir/unit.f; \
	  for run in $(FINISH_MUTANT_CASES); do \
	    test=$${run%%:*}; seed=$${run#*:}; \
	    if [ "$$seed" = "$$run" ]; then seed=$(FINISH_SEED); fi; \
	    $(call four_state_sim,$$dir/unit.f,finish_tb,$$seed) +test=$$test +seed=$$seed \
	        > $$dir/$$(echo $$run | tr : _).log 2>&1 & \
	  done; \
	  wait; \
	  by=; \
	  for run in $(FINISH_MUTANT_CASES); do \
	    log=$$dir/$$(echo $$run | tr : _).log; \
	    first=$$(grep -m 1 "^ERROR: " $$log | sed 's/^ERROR: [^ ]* //'); \
	    if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && [ -n "$$first" ] \
	       && ! printf '%s\n' "$$first" | grep -qE "bench fault|watchdog|did not reach"; then \
	      by="$$by $$run"; \
	      [ -n "$$message" ] || message="$$first"; \
	    fi; \
	  done; \
	  if [ -n "$$by" ]; then \
	    caught=$$((caught + 1)); printf "%-26s caught by%s\n    %s\n" $$name "$$by" "$$message"; \
	  else \
	    missed=$$((missed + 1)); printf "%-26s NOT CAUGHT (%s), logs in %s\n" $$name "$$what" $$dir; \
	  fi; \
	  message=; \
	done < $(FINISH_MUTANT_DIR)/list.txt; \
	echo "$$caught mutants caught, $$missed missed"; \
	test $$missed -eq 0

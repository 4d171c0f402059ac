# Holbaek-SCH build: RTL to hand-off views for the carrier partition and the top

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3

export BUILD THREADS

.PHONY: all test ci ci-throughput ci-model ci-bench-normal ci-bench-normal-2.0 ci-mutants-normal ci-layout-normal ci-bench ci-bench-eco ci-bench-1.3 ci-bench-1.4 ci-bench-2.1 ci-mutants ci-flow ci-early ci-layout model synth place signoff signoff-1.2 clean

all: place

include tools/tools.mk
include scripts/sim_checks.mk
include flow/carrier.mk
include flow/top.mk
include flow/eco.mk
include flow/handoff.mk
include tb/bench.mk
include scripts/lockstep/lockstep.mk
include tb/finish.mk
include murphi/model.mk
include scripts/checks.mk
include flow/pins.mk
include flow/spares.mk
include flow/release_1_3.mk
include flow/release_1_4.mk
include flow/release_2_1.mk
include flow/normal.mk
include normal/tb/bench.mk
include tests/units/units.mk
include scripts/power.mk

# Python checks, the model's vectors, and the finish-time unit testbench on
# the ECO's patched RTL, on the 1.0 RTL, where its counterexample must fail,
# and on the derivative's and the grade's RTL, where faults planted in its
# model of the grant rules and mutants of the RTL's rules must fail
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) --no-print-directory eco-rtl
	$(MAKE) --no-print-directory finish-bench finish-bench-frozen
	$(MAKE) --no-print-directory finish-bench FINISH_RTL=normal/rtl/top/sch_finish.sv
	$(MAKE) --no-print-directory finish-bench-grade
	$(MAKE) --no-print-directory finish-bench-planted finish-bench-mutants

# Sign-off's lock, design, bench and coverage checks, and its mutants, on the top level
ci-bench:
	signoff run signoff/holbaek_sch.toml --only lock,design,bench,coverage --out $(BUILD)/ci/signoff_bench

ci-mutants:
	signoff run signoff/holbaek_sch.toml --only mutants --out $(BUILD)/ci/signoff_mutants

# Sign-off's lock, design and bench checks on the ECO's patched RTL
ci-bench-eco:
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/holbaek_sch_eco.toml --only lock,design,bench --out $(BUILD)/ci/signoff_bench_eco

# Sign-off's lock, design and bench checks on release 1.3's patched RTL
ci-bench-1.3:
	$(MAKE) --no-print-directory release-1.3-rtl
	signoff run signoff/holbaek_sch_1_3.toml --only lock,design,bench --out $(BUILD)/ci/signoff_bench_1_3

# Sign-off's lock, design and bench checks on release 1.4's base, with the
# bench as it stands, and on the 1.4 top's changed RTL with its patched bench
ci-bench-1.4:
	$(MAKE) --no-print-directory release-1.4-rtl release-1.4-change-rtl release-1.4-change-bench
	signoff run signoff/holbaek_sch_1_4_base.toml --only lock,design,bench --out $(BUILD)/ci/signoff_bench_1_4_base
	signoff run signoff/holbaek_sch_1_4.toml --only lock,design,bench --out $(BUILD)/ci/signoff_bench_1_4

# Sign-off's lock, design and bench checks on release 2.1's RTL of the
# 153.6 MHz grade, with release 1.0's bench and the grade's patches
ci-bench-2.1:
	$(MAKE) --no-print-directory release-2.1-153-rtl release-2.1-153-bench
	signoff run signoff/holbaek_sch_153.toml -D build=$(RELEASE_2_1_153) --only lock,design,bench \
	    --out $(BUILD)/ci/signoff_bench_2_1_153

# The partition of release 2.1's 153.6 MHz grade, through global placement,
# with its report checks and equivalence
ci-flow:
	BUILD=$(BUILD) RELEASE_PREFIX=release-2.1-153- RELEASE_BUILD=$(RELEASE_2_1_153) sh scripts/ci_flow_carrier.sh

# Constraints of both levels of that grade before routing
ci-early:
	signoff run signoff/holbaek_carrier_153.toml -D build=$(RELEASE_2_1_153) --early $(RELEASE_2_1_153)/carrier/detail_place.def --out $(BUILD)/ci/early_carrier
	signoff run signoff/holbaek_sch_153.toml -D build=$(RELEASE_2_1_153) --early $(RELEASE_2_1_153)/top/synth.v --out $(BUILD)/ci/early_top

# Partition placed and checked, then both levels' constraints, one step at a
# time
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory release-2.1-153-carrier-place release-2.1-153-top-synth
	$(MAKE) --no-print-directory release-2.1-153-check-floorplan-carrier
	$(MAKE) --no-print-directory ci-early

# The normal-frame derivative's checks: sign-off's lock, design, bench and
# coverage checks on the top, release 2.0's bench on the derivative's RTL,
# the partition's mutants, and the partition's flow through global placement
# with its report checks, equivalence, floorplan and scan targets and the
# early sign-off of both levels
ci-bench-normal:
	signoff run signoff/holbaek_sch_normal.toml --only lock,design,bench,coverage --out $(BUILD)/ci/signoff_bench_normal

ci-bench-normal-2.0:
	$(MAKE) --no-print-directory normal-bench-2.0

ci-mutants-normal:
	signoff run signoff/holbaek_carrier_normal.toml --only mutants --out $(BUILD)/ci/signoff_mutants_normal

ci-layout-normal:
	$(MAKE) --no-print-directory ci-normal

# The throughput runs and the early close grant's runs on the derivative and
# on release 2.1's 153.6 MHz grade, which sign-off's twelve runs leave out
ci-throughput:
	$(MAKE) --no-print-directory normal-bench-throughput
	$(MAKE) --no-print-directory bench-2.1-153-throughput

# The groups share no build files, so they run side by side once the
# patched copies of the RTL and the benches are made. Releases 1.x and 2.1
# keep their groups (ci-bench, ci-bench-2.1, ci-layout and the rest), which
# their release runs call; CI runs the derivative's and the throughput runs.
ci:
	$(MAKE) --no-print-directory eco-rtl release-2.0-bench release-2.1-153-rtl release-2.1-153-bench
	$(MAKE) --no-print-directory -j8 ci-model ci-bench-normal ci-bench-normal-2.0 ci-mutants-normal ci-layout-normal ci-throughput

test: ci

# Release 2.1, both clock grades from a clean checkout: both levels of each
# grade to GDS, each with its sign-off, and the project's checks
# (flow/release_2_1.mk). Releases 1.3 and 1.4 stay buildable and signed off
# by make signoff-1.3 and make signoff-1.4.
signoff: signoff-2.1

# Release 1.2: every level of release 1.0 from a clean checkout to GDS, then
# sign-off and the project's own checks, then the functional ECO on the routed
# top with its own sign-off and checks. A level's sign-off verdict does not
# stop the next level or the checks; the target fails at the end if any of
# them failed.
SIGNOFF_OUT_CARRIER := $(BUILD)/signoff_carrier
SIGNOFF_OUT_TOP := $(BUILD)/signoff_top

signoff-1.2:
	$(MAKE) --no-print-directory carrier-final carrier-gds carrier-views carrier-picture
	@failed=; \
	signoff run signoff/holbaek_carrier.toml -D build=$(BUILD) --out $(SIGNOFF_OUT_CARRIER) || failed="$$failed holbaek_carrier"; \
	$(MAKE) --no-print-directory top-final top-gds || exit 1; \
	signoff run signoff/holbaek_sch.toml -D build=$(BUILD) --out $(SIGNOFF_OUT_TOP) || failed="$$failed holbaek_sch"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory checks-sim || failed="$$failed checks-sim"; \
	$(MAKE) --no-print-directory checks-clock || failed="$$failed checks-clock"; \
	$(MAKE) --no-print-directory latency || failed="$$failed latency"; \
	$(MAKE) --no-print-directory eco-final eco-gds || exit 1; \
	signoff run signoff/holbaek_sch_eco.toml -D build=$(BUILD) --out $(SIGNOFF_OUT_ECO) || failed="$$failed holbaek_sch_eco"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.2 failed:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD)/*

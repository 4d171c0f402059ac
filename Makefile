# Holbaek-SCH build: RTL to hand-off views for the carrier partition and the top

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3

export BUILD THREADS

.PHONY: all test ci ci-model ci-bench ci-flow ci-early ci-floorplan model synth place signoff clean

all: place

include tools/tools.mk
include flow/carrier.mk
include flow/top.mk
include tb/bench.mk
include murphi/model.mk
include scripts/checks.mk

# Python checks and the model's vectors
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests
	$(PYTHON) model/gen_cases.py --check

# Sign-off's lock, design, bench and mutant checks on the top level
ci-bench:
	signoff run signoff/holbaek_sch.toml --only lock,design,bench,mutants --out $(BUILD)/ci/signoff_bench

# Partition through global placement, report checks and equivalence
ci-flow:
	BUILD=$(BUILD) sh scripts/ci_flow_carrier.sh

# Constraints of both levels before routing
ci-early: ci-flow carrier-place top-synth
	signoff run signoff/holbaek_carrier.toml --early $(BUILD)/carrier/detail_place.def --out $(BUILD)/ci/early_carrier
	signoff run signoff/holbaek_sch.toml --early $(BUILD)/top/synth.v --out $(BUILD)/ci/early_top

# Floorplan and scan targets on the placed partition
ci-floorplan: ci-flow check-floorplan-carrier

ci: ci-model ci-bench ci-flow ci-early ci-floorplan

test: ci

clean:
	rm -rf $(BUILD)/*

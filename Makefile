SHELL := /bin/bash
PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/ncs.toml
BUILD := build

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/picture.mk
include tools/equiv.mk
include scripts/checks.mk

.PHONY: ci model-test unit-tests bench-check place-checks test-layout early

# CI
# Bench and mutants, the flow through placement with its checks, equivalence
# of the placed netlist, and the early sign-off of the placed layout.
ci: model-test bench-check place-checks check-layout test-layout equiv early

# FUNCTION
model-test:
	$(PYTHON) tests/model/test_lte.py

unit-tests:
	@set -e; for test in tests/unit/*/run.py; do echo "== $$test"; $(PYTHON) $$test; done

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench-check:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/bench

# PLACED LAYOUT
place-checks: $(FLOW_BUILD)/placed.def
	NCS_ODB=$(ORFS_RESULTS)/3_place.odb $(OPENROAD_EXE) -exit flow/place_checks.tcl > $(FLOW_BUILD)/place_checks.log 2>&1 || (tail -5 $(FLOW_BUILD)/place_checks.log; exit 1)
	@tail -1 $(FLOW_BUILD)/place_checks.log

# The placement check must fail on a database with one supply pin cut.
test-layout: $(FLOW_BUILD)/placed.def
	$(PYTHON) tests/layout/run.py
	NCS_ODB=$(ORFS_RESULTS)/3_place.odb NCS_BAD_ODB=$(FLOW_BUILD)/supply_cut.odb $(OPENROAD_EXE) -exit tests/layout/supply_cut.tcl > $(FLOW_BUILD)/supply_cut.log 2>&1
	! NCS_ODB=$(FLOW_BUILD)/supply_cut.odb $(OPENROAD_EXE) -exit flow/place_checks.tcl > $(FLOW_BUILD)/supply_cut_check.log 2>&1
	@grep -q "is not connected" $(FLOW_BUILD)/supply_cut_check.log && echo "place checks fail on a cut supply: PASS"

early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def --out $(BUILD)/signoff/early

# SIGN-OFF
# The whole sign-off on the routed layout, then the project's own checks of
# the targets that it does not measure, then the README's figures against
# both. Every step runs, and the target fails if any of them failed.
SIGNOFF_OUT := $(BUILD)/signoff/ncs
.PHONY: signoff
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-clock check-vt check-gating check-four-state check-scan check-power \
	  CHECK_NETLIST=$(FLOW_BUILD)/final.v FOUR_STATE_NETLIST=$(FLOW_BUILD)/final.v > $(BUILD)/signoff/checks.log 2>&1 || status=1; \
	grep "^FIGURE\|: PASS\|: FAIL" $(BUILD)/signoff/checks.log; \
	$(PYTHON) scripts/compare_figures.py README.md --report $(SIGNOFF_OUT)/report.json --logs $(BUILD)/signoff/checks.log || status=1; \
	exit $$status

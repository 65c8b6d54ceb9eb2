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
include scripts/workloads.mk

.PHONY: ci ci-bench ci-flow ci-layout ci-early model-test unit-tests bench-check place-checks test-layout early

# CI
# Bench and mutants, the flow through placement with its checks, equivalence
# of the placed netlist, and the early sign-off of the placed layout. The bench
# checks run beside the flow, and after placement beside the layout checks and
# the early sign-off. The lanes' threads add up to 15 at most: 7 for the bench
# checks and 8 for the flow, then 4 each for the layout checks and the early
# sign-off. Each lane's output is printed whole when the lane ends.
CI_BENCH_JOBS ?= 7
CI_LAYOUT_THREADS ?= 4
CI_EARLY_JOBS ?= 4

ci:
	$(MAKE) --no-print-directory -k -j 3 --output-sync=recurse ci-bench ci-layout ci-early

# Inside a lane the stages run one at a time. The flow must, because the flow
# scripts' own make would otherwise share the job slots and start the steps of
# a stage out of order.
ci-bench:
	$(MAKE) --no-print-directory -j1 model-test bench-check BENCH_JOBS=$(CI_BENCH_JOBS)

ci-flow:
	$(MAKE) --no-print-directory -j1 place

ci-layout: ci-flow
	$(MAKE) --no-print-directory -j1 place-checks check-layout test-layout equiv EQUIV_THREADS=$(CI_LAYOUT_THREADS)

ci-early: ci-flow
	$(MAKE) --no-print-directory early EARLY_JOBS=$(CI_EARLY_JOBS)

# FUNCTION
model-test:
	$(PYTHON) tests/model/test_lte.py

unit-tests:
	@set -e; for test in tests/unit/*/run.py; do echo "== $$test"; $(PYTHON) $$test; done

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_JOBS ?= 4
bench-check:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench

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

EARLY_JOBS ?= $(shell nproc)
early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def -j $(EARLY_JOBS) --out $(BUILD)/signoff/early

# SIGN-OFF
# The whole sign-off on the routed layout runs beside the project's own checks
# of the targets that it does not measure, then the README's figures are
# compared with both. Every step runs, and the target fails if any of them
# failed. The last line sums up the three.
SIGNOFF_OUT := $(BUILD)/signoff/ncs
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=
CHECK_JOBS ?= 3
OWN_CHECKS := check-clock check-vt check-gating check-four-state check-scan check-power

.PHONY: signoff signoff-run signoff-checks
signoff: final
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-run signoff-checks || status=1; \
	grep "^FIGURE\|: PASS\|: FAIL" $(BUILD)/signoff/checks.log; \
	$(PYTHON) scripts/compare_figures.py README.md --report $(SIGNOFF_OUT)/report.json --logs $(BUILD)/signoff/checks.log \
	  > $(BUILD)/signoff/compare.log 2>&1 || status=1; \
	cat $(BUILD)/signoff/compare.log; \
	echo "make signoff: $$(grep '^SIGNOFF' $(BUILD)/signoff/run.log | tail -1); own checks $$(grep -c ': PASS' $(BUILD)/signoff/checks.log) passed and $$(grep -c ': FAIL' $(BUILD)/signoff/checks.log) failed; $$(tail -1 $(BUILD)/signoff/compare.log)"; \
	exit $$status

signoff-run:
	mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff/run.log; \
	exit $${PIPESTATUS[0]}

signoff-checks:
	mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) --output-sync=target $(OWN_CHECKS) \
	  CHECK_NETLIST=$(FLOW_BUILD)/final.v FOUR_STATE_NETLIST=$(FLOW_BUILD)/final.v > $(BUILD)/signoff/checks.log 2>&1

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

.PHONY: ci ci-bench ci-flow ci-layout ci-early model-test unit-tests bench-check bench-check-1g2 place-checks test-layout early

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
	$(MAKE) --no-print-directory -j1 model-test bench-check bench-check-1g2 BENCH_JOBS=$(CI_BENCH_JOBS)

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

# The 1.2 GHz grade runs the same bench with its own clock. Coverage and
# mutants do not depend on the clock, so they run once, above.
bench-check-1g2:
	signoff run signoff/ncs_1g2.toml --only lock,design,bench -j $(BENCH_JOBS) --out $(BUILD)/signoff/bench_1g2

# PLACED LAYOUT
place-checks: $(FLOW_BUILD)/placed.def
	NCS_ODB=$(ORFS_RESULTS)/3_place.odb $(OPENROAD_EXE) -exit flow/place_checks.tcl > $(FLOW_BUILD)/place_checks.log 2>&1 || (tail -5 $(FLOW_BUILD)/place_checks.log; exit 1)
	@tail -1 $(FLOW_BUILD)/place_checks.log

# The placement check must fail on a database with one supply pin cut.
test-layout: $(FLOW_BUILD)/placed.def
	$(PYTHON) tests/layout/run.py
	$(PYTHON) tests/chains/run.py
	NCS_ODB=$(ORFS_RESULTS)/3_place.odb NCS_BAD_ODB=$(FLOW_BUILD)/supply_cut.odb $(OPENROAD_EXE) -exit tests/layout/supply_cut.tcl > $(FLOW_BUILD)/supply_cut.log 2>&1
	! NCS_ODB=$(FLOW_BUILD)/supply_cut.odb $(OPENROAD_EXE) -exit flow/place_checks.tcl > $(FLOW_BUILD)/supply_cut_check.log 2>&1
	@grep -q "is not connected" $(FLOW_BUILD)/supply_cut_check.log && echo "place checks fail on a cut supply: PASS"

EARLY_JOBS ?= $(shell nproc)
# Both grades' constraints are held to their limits on the placed layout. The
# early run judges no slack, which only the whole sign-off does.
early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def -j $(EARLY_JOBS) --out $(BUILD)/signoff/early
	signoff run signoff/ncs_1g2.toml --early $(FLOW_BUILD)/placed.def -j $(EARLY_JOBS) --out $(BUILD)/signoff/early_1g2

# SIGN-OFF
# One layout serves both speed grades: ncs at 1.064 GHz and ncs_1g2 at
# 1.2 GHz, each with its own functional constraints and bench clock. The whole
# sign-off of each grade runs beside the project's own checks of the targets
# that it does not measure, then the README's figures are compared with both,
# the 1.064 GHz column and the 1.2 GHz one. The checks that do not depend on
# the clock (threshold voltages, gating, four-state start, scan) run once, and
# the clock tree and power checks run at each grade. Every step runs, and the
# target fails if any of them failed. The last lines sum up each grade.
GRADES := ncs ncs_1g2
GRADE_COLUMN_ncs := 2
GRADE_COLUMN_ncs_1g2 := 3
GRADE_SDC_ncs_1g2 := $(CURDIR)/constraints/ncs_func_1g2.sdc
GRADE_PERIOD_ncs_1g2 := $(shell $(PYTHON) -c 'import json; print(json.load(open("design_1g2.json"))["clocks"][0]["period_ns"])')
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
CHECK_JOBS ?= 3
OWN_CHECKS := check-clock check-vt check-gating check-four-state check-scan check-power
GRADE_CHECKS := check-clock check-power

.PHONY: signoff $(addprefix signoff-run-,$(GRADES)) signoff-checks signoff-checks-ncs signoff-checks-ncs_1g2
signoff: final
	status=0; \
	$(MAKE) --no-print-directory -k -j 4 $(addprefix signoff-run-,$(GRADES)) signoff-checks || status=1; \
	for grade in $(GRADES); do \
	  echo "== $$grade"; \
	  grep "^FIGURE\|: PASS\|: FAIL" $(BUILD)/signoff/checks_$$grade.log; \
	done; \
	$(PYTHON) scripts/compare_figures.py README.md --report $(BUILD)/signoff/ncs/report.json --column $(GRADE_COLUMN_ncs) \
	  --logs $(BUILD)/signoff/checks_ncs.log > $(BUILD)/signoff/compare_ncs.log 2>&1 || status=1; \
	$(PYTHON) scripts/compare_figures.py README.md --report $(BUILD)/signoff/ncs_1g2/report.json --column $(GRADE_COLUMN_ncs_1g2) \
	  --logs $(BUILD)/signoff/checks_ncs.log $(BUILD)/signoff/checks_ncs_1g2.log > $(BUILD)/signoff/compare_ncs_1g2.log 2>&1 || status=1; \
	for grade in $(GRADES); do \
	  cat $(BUILD)/signoff/compare_$$grade.log; \
	done; \
	for grade in $(GRADES); do \
	  log=$(BUILD)/signoff/checks_$$grade.log; \
	  echo "make signoff: $$(grep '^SIGNOFF' $(BUILD)/signoff/run_$$grade.log | tail -1); own checks $$(grep -c ': PASS' $$log) passed and $$(grep -c ': FAIL' $$log) failed; $$(tail -1 $(BUILD)/signoff/compare_$$grade.log)"; \
	done; \
	exit $$status

$(addprefix signoff-run-,$(GRADES)): signoff-run-%:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$* 2>&1 | tee $(BUILD)/signoff/run_$*.log; \
	exit $${PIPESTATUS[0]}

signoff-checks:
	$(MAKE) --no-print-directory -k -j 2 signoff-checks-ncs signoff-checks-ncs_1g2

signoff-checks-ncs:
	mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) --output-sync=target $(OWN_CHECKS) \
	  CHECK_NETLIST=$(FLOW_BUILD)/final.v FOUR_STATE_NETLIST=$(FLOW_BUILD)/final.v \
	  POWER_BUILD=$(CURDIR)/$(BUILD)/power_ncs CHECK_BUILD=$(CURDIR)/$(BUILD)/checks_ncs \
	  > $(BUILD)/signoff/checks_ncs.log 2>&1

signoff-checks-ncs_1g2:
	mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) --output-sync=target $(GRADE_CHECKS) \
	  CHECK_SDC=$(GRADE_SDC_ncs_1g2) POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_ncs_1g2) \
	  POWER_BUILD=$(CURDIR)/$(BUILD)/power_ncs_1g2 CHECK_BUILD=$(CURDIR)/$(BUILD)/checks_ncs_1g2 \
	  > $(BUILD)/signoff/checks_ncs_1g2.log 2>&1

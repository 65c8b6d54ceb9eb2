# OWN CHECKS
NCS_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= $(NCS_ROOT)/build/flow
CHECK_BUILD ?= $(NCS_ROOT)/build/checks
CHECK_TIMER ?= $(or $(OPENROAD_EXE),openroad)
PYTHON ?= python3

# INPUTS
CHECK_NETLIST ?= $(FLOW_BUILD)/synth.v
FINAL_NETLIST ?= $(FLOW_BUILD)/final.v
FINAL_DEF ?= $(FLOW_BUILD)/final.def
FINAL_SPEF ?= $(FLOW_BUILD)/final.spef
SCAN_LOG ?= $(FLOW_BUILD)/logs/asap7/ncs/base/3_3_place_gp.log
FOUR_STATE_NETLIST ?=
CHECK_SDC ?= $(NCS_ROOT)/constraints/ncs_func.sdc
CHECK_CLOCK ?= clk
CHECK_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(NCS_ROOT)/design.json"))["macros"]))')

POWER_NETLIST ?= $(FINAL_NETLIST)
-include $(NCS_ROOT)/tools/sim.mk

.PHONY: check-gating check-vt check-clock check-power check-four-state check-scan test-checks

# NETLIST
check-gating:
	$(PYTHON) $(NCS_ROOT)/scripts/gated_flops.py $(CHECK_NETLIST)

check-vt:
	$(PYTHON) $(NCS_ROOT)/scripts/vt_share.py $(CHECK_NETLIST)

# CLOCK TREE AND POWER
check-clock:
	mkdir -p $(CHECK_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DESIGN=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(CHECK_SDC) CHECK_CLOCK=$(CHECK_CLOCK) \
	CHECK_MACROS="$(CHECK_MACROS)" CHECK_REPORT=$(CHECK_BUILD)/clock_sinks.txt \
	$(CHECK_TIMER) -exit $(NCS_ROOT)/scripts/clock_insertion.tcl

check-power: power-activity
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(NCS_ROOT)/scripts/power_share.py \
	  --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) --sdc $(CHECK_SDC) --macros $(CHECK_MACROS) \
	  --scope ncs_tb/dut --timer $(CHECK_TIMER) --out $(POWER_BUILD) --busy-register u_fft.fft_busy --busy-name fft \
	  --activity $(foreach workload,$(POWER_WORKLOADS),$(POWER_BUILD)/$(workload).saif)

# SIMULATION
check-four-state:
	$(PYTHON) $(NCS_ROOT)/scripts/four_state.py $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST))

check-scan:
	$(PYTHON) $(NCS_ROOT)/scripts/scan_shift.py $(FINAL_NETLIST) --lengths $(SCAN_LOG)

# TESTS OF THE CHECKS
test-checks:
	CHECK_TIMER=$(CHECK_TIMER) $(PYTHON) $(NCS_ROOT)/tests/checks/run.py

# GATE-LEVEL ACTIVITY FOR POWER
# The testbench runs each workload on the final netlist, and the simulator
# writes the design's switching activity over the workload's power window.
POWER_NETLIST ?= $(NCS_ROOT)/build/flow/final.v
POWER_BUILD ?= $(NCS_ROOT)/build/power
POWER_WORKLOADS := full_load measure idle
POWER_PLUSARGS ?=

.PHONY: power-activity
power-activity: $(foreach workload,$(POWER_WORKLOADS),$(POWER_BUILD)/$(workload).saif)

$(POWER_BUILD)/files.f: $(POWER_NETLIST)
	mkdir -p $(POWER_BUILD)
	python3 $(NCS_ROOT)/scripts/four_state.py --netlist $< --build $(POWER_BUILD) --list $@

# The measure workload is the bench run measure_load.
POWER_RUN_measure := measure_load

$(POWER_BUILD)/%.saif: $(POWER_BUILD)/files.f $(NCS_ROOT)/tb/ncs_tb.sv
	cd $(NCS_ROOT) && SIM_PLUSARGS="$(POWER_PLUSARGS)" tools/activity.sh $* $< $@ $(or $(POWER_RUN_$*),$*)

# WORKLOAD REPORTS
# The sign-off's power and IR checks, then the split by unit, for each workload
# on its own. A full_load run simulates the final netlist for minutes, so the
# sign-off runs go one at a time.
WORKLOADS ?= full_load measure idle
WORKLOAD_LAYOUT ?= build/flow
WORKLOAD_BUILD ?= $(BUILD)/signoff
WORKLOAD_TABLE ?= $(WORKLOAD_BUILD)/power_workloads.md
WORKLOAD_SDC ?= constraints/ncs_func.sdc
WORKLOAD_TIMER ?= $(or $(CHECK_TIMER),$(OPENROAD_EXE),openroad)
WORKLOAD_JOBS ?= 4

# Bench run of each workload, whose FIGURE window carries the workload's name
WORKLOAD_RUN_full_load := full_load
WORKLOAD_RUN_measure := measure_load
WORKLOAD_RUN_idle := idle

.PHONY: workload-reports
workload-reports:
	status=0; \
	$(foreach workload,$(WORKLOADS),$(if $(WORKLOAD_RUN_$(workload)),,$(error unknown workload $(workload))) \
	signoff run $(SIGNOFF_CONFIG) --only power,ir -j $(WORKLOAD_JOBS) -D layout=$(WORKLOAD_LAYOUT) \
	  -D power_run=$(WORKLOAD_RUN_$(workload)) -D power_window=$(workload) --out $(WORKLOAD_BUILD)/power_$(workload) \
	  || status=1; \
	$(PYTHON) scripts/power_units.py units --netlist $(WORKLOAD_LAYOUT)/final.v --spef $(WORKLOAD_LAYOUT)/final.spef \
	  --sdc $(WORKLOAD_SDC) --activity $(WORKLOAD_BUILD)/power_$(workload)/activity/activity.tcl --workload $(workload) \
	  --timer $(WORKLOAD_TIMER) --out $(WORKLOAD_BUILD)/power_units_$(workload) || status=1;) \
	$(PYTHON) scripts/power_units.py table --layout $(WORKLOAD_LAYOUT) --out $(WORKLOAD_TABLE) \
	  $(foreach workload,$(WORKLOADS),--run $(workload) $(WORKLOAD_BUILD)/power_$(workload) $(WORKLOAD_BUILD)/power_units_$(workload)) \
	  || status=1; \
	exit $$status

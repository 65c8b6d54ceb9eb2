# HAND-OFF VIEWS
# Written from the routed layout that make final leaves in FLOW_BUILD, then
# each read back by the tool that uses it.

NCS_ROOT ?= $(CURDIR)
FLOW_BUILD ?= $(NCS_ROOT)/build/flow
VIEWS_BUILD ?= $(NCS_ROOT)/build/views
VIEWS_LOGS := $(VIEWS_BUILD)/logs
VIEWS_INPUTS := $(VIEWS_BUILD)/inputs
VIEWS_SCRIPTS := $(NCS_ROOT)/flow/views
VIEWS_WARNINGS := $(VIEWS_SCRIPTS)/expected_warnings.txt
VIEWS_NAME = $(DESIGN_TOP)
VIEWS_PATH = $(VIEWS_BUILD)/$(VIEWS_NAME)
PYTHON ?= python3
PYTHON_EXE ?= python3

# The parasitics, timing models and constraints come from the extractor and
# timer that the sign-off runs, so that they hold what it timed.
VIEWS_TIMER ?= $(STA_EXE)
VIEWS_THREADS ?= 4

VIEWS_FILES = $(addprefix $(VIEWS_PATH),.gds .lef .v .max.spef .min.spef _func.sdc _func_1g2.sdc _shift.sdc _ss.lib _tt.lib _ff.lib _scan_chains.txt)
VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_TOP=$(VIEWS_NAME) VIEWS_MACROS="$(DESIGN_MACROS)" VIEWS_CORNER=SS

# run_logged LOG COMMAND: runs the command into the log, and shows its end on a failure
define run_logged
	@mkdir -p $(VIEWS_LOGS)
	$(2) > $(1) 2>&1 || (tail -20 $(1); exit 1)
endef

.PHONY: views views-force

views: $(VIEWS_LOGS)/read_back.ok
	@cd $(VIEWS_BUILD) && ls -l $(notdir $(VIEWS_FILES))
	@grep -h "^views:" $(addprefix $(VIEWS_LOGS)/,check_abstract.log check_func.log check_shift.log check_gds.log model_ss.log)
	@grep -h "chains of\|^scan_en" $(VIEWS_LOGS)/scan_chains.log

# INPUTS
# make views never runs the flow. It takes the final files as they are, and
# a view is written again only when a file that it comes from has changed.
$(VIEWS_INPUTS)/%.md5: views-force
	@test -f $(FLOW_BUILD)/$* || { echo "views: $(FLOW_BUILD)/$* is missing, make final writes it"; exit 1; }
	@mkdir -p $(@D)
	@md5sum < $(FLOW_BUILD)/$* > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# GDS AND NETLIST
$(VIEWS_PATH).gds: $(VIEWS_INPUTS)/final.gds.md5
	cp $(FLOW_BUILD)/final.gds $@

$(VIEWS_PATH).v: $(VIEWS_INPUTS)/final.v.md5
	cp $(FLOW_BUILD)/final.v $@

# ABSTRACT
$(VIEWS_PATH).lef: $(VIEWS_INPUTS)/final.def.md5 $(addprefix $(VIEWS_SCRIPTS)/,abstract.tcl layout.tcl lefs.tcl)
	$(call run_logged,$(VIEWS_LOGS)/abstract.log,$(VIEWS_ENV) VIEWS_DEF=$(FLOW_BUILD)/final.def VIEWS_LEF=$@.part \
	  $(OPENROAD_EXE) -threads 1 -exit $(VIEWS_SCRIPTS)/abstract.tcl)
	mv $@.part $@

# PARASITICS
$(VIEWS_PATH).max.spef: $(VIEWS_INPUTS)/final.def.md5 $(addprefix $(VIEWS_SCRIPTS)/,parasitics.tcl libraries.tcl layout.tcl lefs.tcl)
	$(call run_logged,$(VIEWS_LOGS)/parasitics.log,$(VIEWS_ENV) VIEWS_DEF=$(FLOW_BUILD)/final.def VIEWS_SPEF=$@.part \
	  $(VIEWS_TIMER) -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/parasitics.tcl)
	mv $@.part $@

# The kit has one set of RC rules, which the sign-off uses for its slow and
# its fast corner alike. The min file is that one extraction again, with a
# first line that says so.
$(VIEWS_PATH).min.spef: $(VIEWS_PATH).max.spef
	{ echo "// Same extraction as $(VIEWS_NAME).max.spef. The kit has one set of RC rules, which serves the slow and the fast corner alike, so this is no min RC corner."; cat $<; } > $@.part
	mv $@.part $@

# CONSTRAINTS OF EACH MODE
$(VIEWS_PATH)_%.sdc: $(NCS_ROOT)/constraints/ncs_%.sdc $(NCS_ROOT)/constraints/ncs_common.sdc $(VIEWS_PATH).v $(VIEWS_PATH).max.spef \
  $(addprefix $(VIEWS_SCRIPTS)/,constraints.tcl libraries.tcl design.tcl lefs.tcl)
	$(call run_logged,$(VIEWS_LOGS)/constraints_$*.log,$(VIEWS_ENV) VIEWS_NETLIST=$(VIEWS_PATH).v VIEWS_SPEF=$(VIEWS_PATH).max.spef \
	  VIEWS_MODE_SDC=$< VIEWS_SDC=$@.part $(VIEWS_TIMER) -threads 1 -exit $(VIEWS_SCRIPTS)/constraints.tcl)
	mv $@.part $@

# TIMING MODELS
# One session a corner, since with several corners loaded the fast model gets
# the slow delays. The constraints lose their driving cells, which the model
# would count into every arc.
$(VIEWS_LOGS)/model_func.sdc: $(VIEWS_PATH)_func.sdc
	grep -v "^set_driving_cell" $< > $@

$(VIEWS_PATH)_%.lib: $(VIEWS_LOGS)/model_func.sdc $(VIEWS_PATH).v $(VIEWS_PATH).max.spef $(VIEWS_PATH).min.spef \
  $(addprefix $(VIEWS_SCRIPTS)/,timing_model.tcl libraries.tcl design.tcl lefs.tcl)
	$(call run_logged,$(VIEWS_LOGS)/model_$*.log,$(VIEWS_ENV) VIEWS_CORNER=$(shell echo $* | tr a-z A-Z) \
	  VIEWS_NETLIST=$(VIEWS_PATH).v VIEWS_SPEF=$(VIEWS_PATH).$(if $(filter ff,$*),min,max).spef \
	  VIEWS_MODEL_SDC=$< VIEWS_LIB=$@.part $(VIEWS_TIMER) -threads 1 -exit $(VIEWS_SCRIPTS)/timing_model.tcl)
	mv $@.part $@

# SCAN CHAINS
$(VIEWS_PATH)_scan_chains.txt: $(VIEWS_PATH).v $(NCS_ROOT)/scripts/scan_chains.py
	$(call run_logged,$(VIEWS_LOGS)/scan_chains.log,$(PYTHON) $(NCS_ROOT)/scripts/scan_chains.py $< --out $@.part)
	mv $@.part $@

# READ BACK
$(VIEWS_LOGS)/check_abstract.ok: $(VIEWS_PATH).lef $(VIEWS_PATH).v $(addprefix $(VIEWS_SCRIPTS)/,check_abstract.tcl libraries.tcl lefs.tcl)
	$(call run_logged,$(VIEWS_LOGS)/check_abstract.log,$(VIEWS_ENV) VIEWS_LEF=$(VIEWS_PATH).lef VIEWS_NETLIST=$(VIEWS_PATH).v \
	  VIEWS_DEF=$(FLOW_BUILD)/final.def $(OPENROAD_EXE) -threads 1 -exit $(VIEWS_SCRIPTS)/check_abstract.tcl)
	touch $@

$(VIEWS_LOGS)/check_%.ok: $(VIEWS_PATH)_%.sdc $(VIEWS_PATH).v $(VIEWS_PATH).max.spef $(VIEWS_PATH).min.spef $(VIEWS_PATH)_ss.lib $(VIEWS_PATH)_tt.lib $(VIEWS_PATH)_ff.lib \
  $(addprefix $(VIEWS_SCRIPTS)/,check_timing.tcl libraries.tcl lefs.tcl)
	$(call run_logged,$(VIEWS_LOGS)/check_$*.log,$(VIEWS_ENV) VIEWS_NETLIST=$(VIEWS_PATH).v VIEWS_SDC=$< \
	  VIEWS_MAX_SPEF=$(VIEWS_PATH).max.spef VIEWS_MIN_SPEF=$(VIEWS_PATH).min.spef \
	  VIEWS_MODELS="$(if $(filter func,$*),$(addprefix $(VIEWS_PATH),_ss.lib _tt.lib _ff.lib))" \
	  $(VIEWS_TIMER) -threads 1 -exit $(VIEWS_SCRIPTS)/check_timing.tcl)
	touch $@

$(VIEWS_LOGS)/check_gds.ok: $(VIEWS_PATH).gds $(VIEWS_PATH).v $(NCS_ROOT)/scripts/check_views.py
	$(call run_logged,$(VIEWS_LOGS)/check_gds.log,$(PYTHON_EXE) $(NCS_ROOT)/scripts/check_views.py gds $< \
	  --def $(FLOW_BUILD)/final.def --netlist $(VIEWS_PATH).v --top $(VIEWS_NAME))
	touch $@

# Every session's log, writing and reading, is held to the expected warnings.
$(VIEWS_LOGS)/read_back.ok: $(VIEWS_FILES) $(addprefix $(VIEWS_LOGS)/check_,abstract.ok func.ok func_1g2.ok shift.ok gds.ok) $(VIEWS_WARNINGS)
	$(PYTHON) $(NCS_ROOT)/scripts/check_views.py logs $(wildcard $(VIEWS_LOGS)/*.log) \
	  --expected $(VIEWS_WARNINGS)
	touch $@

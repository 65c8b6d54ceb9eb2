# EQUIVALENCE OF THE PLACED NETLIST AND THE RTL
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(NCS_ROOT)/build)/equiv
EQUIV_ODB ?= $(ORFS_RESULTS)/3_place.odb
EQUIV_WALL_S ?= 600
EQUIV_THREADS ?= 6
EQUIV_LIBS = $(filter-out %_FAKE.lib,$(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
EQUIV_SEQ_LIBS = $(foreach vt,RVT LVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
EQUIV_MACRO_LIBS = $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The interface holds rst_n low for at least four clk cycles.
EQUIV_RESET_CYCLES ?= 4

# The placed netlist is proved against the synthesized one register by
# register first, which takes seconds and names the register of a layout
# fault. The synthesized netlist is then proved against the RTL.
.PHONY: equiv
equiv: $(FLOW_BUILD)/placed.def
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cd $(NCS_ROOT) && $(SYNTH_EXE) ref --top $(DESIGN_TOP) \
	  $(foreach lib,$(EQUIV_SEQ_LIBS) $(EQUIV_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $(DESIGN_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	NCS_ODB=$(EQUIV_ODB) NCS_NETLIST=$(EQUIV_DIR)/placed.v $(OPENROAD_EXE) -exit $(NCS_ROOT)/flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 $(NCS_ROOT)/tools/equiv_job.py --design $(NCS_ROOT)/design.json \
	  --synth $(FLOW_BUILD)/synth/synth.v --placed $(EQUIV_DIR)/placed.v \
	  --out $(EQUIV_DIR) --hints $(realpath $(FLOW_BUILD))/synth/stages \
	  --reset-cycles $(EQUIV_RESET_CYCLES) --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS) \
	  --libs $(EQUIV_LIBS) $(EQUIV_MACRO_LIBS)
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config place.yaml > place_run.log 2>&1; status=$$?; tail -1 place_run.log; exit $$status
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config synth.yaml > synth_run.log 2>&1; status=$$?; tail -1 synth_run.log; exit $$status

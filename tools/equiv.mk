# EQUIVALENCE OF THE PLACED NETLIST AND THE RTL
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(NCS_ROOT)/build)/equiv
EQUIV_ODB ?= $(ORFS_RESULTS)/3_place.odb
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 8
EQUIV_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)
EQUIV_MACRO_LIBS = $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equiv
equiv: $(FLOW_BUILD)/placed.def
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cd $(NCS_ROOT) && $(SYNTH_EXE) ref --top $(DESIGN_TOP) \
	  $(foreach lib,$(filter %SEQ_RVT% %SEQ_LVT%,$(EQUIV_LIBS)) $(EQUIV_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(DESIGN_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	NCS_ODB=$(EQUIV_ODB) NCS_NETLIST=$(EQUIV_DIR)/placed.v $(OPENROAD_EXE) -exit $(NCS_ROOT)/flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	python3 $(NCS_ROOT)/tools/equiv_job.py --netlist $(EQUIV_DIR)/placed.v --out $(EQUIV_DIR) \
	  --top $(DESIGN_TOP) --hints $(FLOW_BUILD)/synth/stages --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS) \
	  --libs $(filter-out %FAKE%,$(EQUIV_LIBS)) $(EQUIV_MACRO_LIBS)
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

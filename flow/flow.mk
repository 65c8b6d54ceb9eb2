# LAYOUT FLOW

NCS_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= $(NCS_ROOT)/build/flow
LANES ?=

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(NCS_ROOT)/design.json"))["top"])')
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(NCS_ROOT)/design.json"))["files"]))')
DESIGN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(NCS_ROOT)/design.json"))["macros"]))')

FUNC_SDC := $(NCS_ROOT)/constraints/ncs_func_1g2.sdc
SHIFT_SDC := $(NCS_ROOT)/constraints/ncs_shift.sdc

# The platform's list is extended on the command line, since its own file
# would overwrite a setting in the design's configuration.
NCS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*

# The hold repair on routed wires and the leakage recovery read the routed
# layout as the sign-off extracts it, by the open extractor.
export NCS_EXTRACT_EXE ?= openroad

ORFS_RESULTS := $(FLOW_BUILD)/results/asap7/ncs/base
ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(NCS_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	NCS_ROOT=$(NCS_ROOT) \
	DONT_USE_CELLS="$(NCS_DONT_USE)" \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final

# SYNTHESIS
synth: $(FLOW_BUILD)/synth.v

$(FLOW_BUILD)/synth.v: $(addprefix $(NCS_ROOT)/,$(DESIGN_RTL)) $(FUNC_SDC) $(NCS_ROOT)/constraints/ncs_common.sdc $(SYNTH_SCRIPT)
	$(call synth_netlist,$(FLOW_BUILD)/synth,$(FUNC_SDC))
	mkdir -p $(ORFS_RESULTS)
	cp $(FLOW_BUILD)/synth/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	echo "source $(FUNC_SDC)" > $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth > $(FLOW_BUILD)/synth_odb.log 2>&1 || (tail -40 $(FLOW_BUILD)/synth_odb.log; exit 1)
	cp $(FLOW_BUILD)/synth/synth.v $@

# FLOORPLAN
floorplan: $(FLOW_BUILD)/floorplan.def

FLOORPLAN_SCRIPTS := $(addprefix $(NCS_ROOT)/flow/,scan_enable.tcl outline.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl)

$(FLOW_BUILD)/floorplan.def: $(FLOW_BUILD)/synth.v $(FLOORPLAN_SCRIPTS) $(NCS_ROOT)/flow/config.mk
	$(ORFS_MAKE) do-floorplan > $(FLOW_BUILD)/floorplan.log 2>&1 || (tail -40 $(FLOW_BUILD)/floorplan.log; exit 1)
	NCS_ODB=$(ORFS_RESULTS)/2_floorplan.odb NCS_DEF=$@ $(OPENROAD_EXE) -exit $(NCS_ROOT)/flow/write_def.tcl > /dev/null

# PLACEMENT
place: $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/placed.def: $(FLOW_BUILD)/floorplan.def $(addprefix $(NCS_ROOT)/flow/,global_place.tcl lane_straps.tcl pdn.tcl) $(NCS_ROOT)/flow/scan_stitch.tcl $(NCS_ROOT)/flow/place_repair.tcl $(NCS_ROOT)/flow/spares.tcl
	$(ORFS_MAKE) do-place > $(FLOW_BUILD)/place.log 2>&1 || (tail -40 $(FLOW_BUILD)/place.log; exit 1)
	NCS_ODB=$(ORFS_RESULTS)/3_place.odb NCS_DEF=$@ $(OPENROAD_EXE) -exit $(NCS_ROOT)/flow/write_def.tcl > /dev/null

# CLOCK TREE
cts: $(ORFS_RESULTS)/4_cts.odb

$(ORFS_RESULTS)/4_cts.odb: $(FLOW_BUILD)/placed.def $(addprefix $(NCS_ROOT)/flow/,cts_setup.tcl cts_repair.tcl clock_delay.tcl)
	$(ORFS_MAKE) do-cts > $(FLOW_BUILD)/cts.log 2>&1 || (tail -40 $(FLOW_BUILD)/cts.log; exit 1)

# ROUTING
# Global routing with repair, detailed routing with antenna repair, hold repair
# on the extracted wires, filler cells.
route: $(ORFS_RESULTS)/5_route.odb

$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/4_cts.odb $(addprefix $(NCS_ROOT)/flow/,route_repair.tcl extract.tcl open_extraction.tcl)
	$(ORFS_MAKE) do-route > $(FLOW_BUILD)/route.log 2>&1 || (tail -40 $(FLOW_BUILD)/route.log; exit 1)

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
# The parasitics are those that the leakage recovery read, extracted as the
# sign-off extracts them. Its swaps keep every cell's footprint, so the wires
# are the final ones.
# The GDS is merged by KLayout from the final DEF. The SRAMs have no layout
# in the platform, so they stay empty cells that the sign-off reads as black boxes.
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.def: $(ORFS_RESULTS)/5_route.odb $(addprefix $(NCS_ROOT)/flow/,final_setup.tcl final_layers.tcl leakage_recovery.tcl extract.tcl open_extraction.tcl)
	$(ORFS_MAKE) do-finish > $(FLOW_BUILD)/final.log 2>&1 || (tail -40 $(FLOW_BUILD)/final.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.v $(FLOW_BUILD)/final.v
	cp $(ORFS_RESULTS)/6_recovery.spef $(FLOW_BUILD)/final.spef
	cp $(ORFS_RESULTS)/6_final.def $@

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def
	$(ORFS_MAKE) do-gds > $(FLOW_BUILD)/gds.log 2>&1 || (tail -40 $(FLOW_BUILD)/gds.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.gds $@

# ROUTED PICTURE
.PHONY: route-picture
route-picture: $(FLOW_BUILD)/routed.png

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.def
	NCS_DEF=$< NCS_PICTURE=$@ NCS_RESOLUTION=0.6 PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	openroad -exit $(NCS_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1

# LANE COUNT
# Cell counts of the netlist at every lane count that the plan allows.
LANE_COUNTS ?= 24 32 40 48

.PHONY: lanes
lanes: $(foreach lanes,$(LANE_COUNTS),$(FLOW_BUILD)/lanes/$(lanes)/synth.v)
	@for lanes in $(LANE_COUNTS); do \
	  printf "LANES %s: " $$lanes; grep -o "FLOW-040.*registers" $(FLOW_BUILD)/lanes/$$lanes/synth.log; \
	done

$(FLOW_BUILD)/lanes/%/synth.v: $(addprefix $(NCS_ROOT)/,$(DESIGN_RTL)) $(FUNC_SDC) $(SYNTH_SCRIPT)
	$(call synth_netlist,$(FLOW_BUILD)/lanes/$*,$(FUNC_SDC),$*)

# PLACED TIMING
.PHONY: place-timing
place-timing: $(FLOW_BUILD)/placed_timing.txt

$(FLOW_BUILD)/placed_timing.txt: $(FLOW_BUILD)/placed.def
	NCS_DEF=$< NCS_SDC=$(FUNC_SDC) NCS_REPORT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	$(STA_EXE) -exit $(NCS_ROOT)/flow/timing.tcl > $(FLOW_BUILD)/placed_timing.log 2>&1

# LAYOUT CHECK
.PHONY: check-layout
check-layout: $(FLOW_BUILD)/placed.def
	python3 $(NCS_ROOT)/scripts/check_layout.py $< --synth $(FLOW_BUILD)/synth.v

# LAYOUT PICTURE
# Pictures come from openroad, since the layout tool draws none.
.PHONY: place-picture
place-picture: $(FLOW_BUILD)/placed.png

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def
	NCS_DEF=$< NCS_PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	openroad -exit $(NCS_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/placed_picture.log 2>&1

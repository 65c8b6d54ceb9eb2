# DESIGN
export DESIGN_NAME = ncs_top
export DESIGN_NICKNAME = ncs
export PLATFORM = asap7
export NCS_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

export SDC_FILE = $(NCS_ROOT)/constraints/ncs_func.sdc
# The flow unsets SDC_FILE after synthesis, so later stages that read the
# constraints again (port budgets after the tree) find them here.
export NCS_FUNC_SDC = $(NCS_ROOT)/constraints/ncs_func.sdc
export NCS_SHIFT_SDC = $(NCS_ROOT)/constraints/ncs_shift.sdc

# LIBRARIES
# RVT comes first, so flops, taps, ties and fill are RVT. Timing repair may use
# LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

NCS_MACROS = fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(NCS_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(NCS_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fakeram.*

# RUN
export NUM_CORES = 8
export OR_SEED = 1

# SYNTHESIS
export POST_SYNTH_TCL = $(NCS_ROOT)/flow/scan_enable.tcl

# FLOORPLAN
export NCS_UTILIZATION = 54
export NCS_ASPECT = 1.5
export NCS_CORE_MARGIN = 1.08
# Core width and height in um, once the outline is frozen at RTL freeze
export NCS_FROZEN_CORE ?=
export PRE_FLOORPLAN_TCL = $(NCS_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(NCS_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(NCS_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(NCS_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(NCS_ROOT)/flow/taps.tcl
export PDN_TCL = $(NCS_ROOT)/flow/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(NCS_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(NCS_ROOT)/flow/place_repair.tcl
export NCS_CORE_CHAINS = 15

# DESIGN
export DESIGN_NAME = ncs_top
export DESIGN_NICKNAME = ncs
export PLATFORM = asap7
export NCS_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# The layout closes at the 1.2 GHz grade (833 ps), which covers the 1.064 GHz
# grade of ncs_func.sdc on the same files. The flow unsets SDC_FILE after
# synthesis, so later stages that read the constraints again (port budgets
# after the tree) find them in NCS_FUNC_SDC.
export NCS_FUNC_SDC ?= $(NCS_ROOT)/constraints/ncs_func_1g2.sdc
export SDC_FILE = $(NCS_FUNC_SDC)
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
# Core width and height in um, frozen at RTL freeze (54% of the synthesized netlist)
export NCS_FROZEN_CORE ?= 165.888 248.940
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
export POST_GLOBAL_PLACE_TCL = $(NCS_ROOT)/flow/global_place.tcl
export PRE_RESIZE_TCL = $(NCS_ROOT)/flow/spares.tcl
export POST_DETAIL_PLACE_TCL = $(NCS_ROOT)/flow/place_repair.tcl
export NCS_CORE_CHAINS = 15

# TIMING CORNERS AND MARGINS
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs
# have a typical view only, which stands in at both. Setup repair aims at
# zero slack: a margin of 20 ps cost 31% more cell leakage at SS, which idle
# power cannot spare (r05).
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# After detailed routing hold is repaired again on the routed wires, extracted
# as the sign-off extracts them (flow/extract.tcl), so its margin stands at
# sign-off. The layout tool's own extraction had read the capture SRAMs' data
# inputs up to 3.4 ps better (r26).
export NCS_ROUTED_HOLD_MARGIN = 8

# CLOCK TREE
# LVT buffers only. The clock nets get their routing rule after the tree is
# built. NCS_CTS_TOOL_ARGS holds the options of the layout tool's own, such
# as the skew bound, and is set with the tools.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L $(NCS_CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(NCS_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL = $(NCS_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export POST_DETAIL_ROUTE_TCL = $(NCS_ROOT)/flow/route_repair.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(NCS_ROOT)/flow/final_setup.tcl

# The leakage recovery keeps the setup slack at 833 ps above this floor, in ps.
# The layout tool's timer reads the rpt_ready paths, the worst of the layout,
# 0.8 to 2.3 ps better than the sign-off on the same parasitics and port
# budgets, so a floor of 10 ps gave +8.9 ps at sign-off (r31) and this one
# +10.2 ps (r31b); on r32a the gap was 2.3 ps. It moves from layout to layout, so every new layout
# needs the sign-off's slack check at 1.2 GHz.
export NCS_RECOVERY_FLOOR = 11

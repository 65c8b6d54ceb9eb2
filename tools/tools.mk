# TOOLS
NCS_ROOT ?= $(CURDIR)
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# The layout flow runs OpenROAD-flow-scripts with the place-and-route tool in
# place of openroad. Pictures and the GDS merge stay with the open tools.
export OPENROAD_EXE := $(shell command -v $(PNR_EXE))
export YOSYS_EXE ?= $(shell command -v yosys)

# Placed timing is read in openroad, whose timer is the one of sign-off. The
# layout tool's own timer, under the case analysis of the functional mode,
# times some paths from constant registers up to 40 ps later than OpenSTA.
STA_EXE ?= openroad

# LAYOUT TOOL OPTIONS
# The tree builder trades skew for slack unless a bound is given. 50 ps leaves
# room for routing under the 80 ps limit.
export NCS_CTS_TOOL_ARGS = -max_skew 50

# Hold repair on the routed wires pads only the ends that miss its margin.
# Without this option the tool keeps slack in hand at ends that meet it too,
# which took 1,356 hold buffers on r16 for 2 ends under the margin.
export NCS_HOLD_TOOL_ARGS = -hold_missed_only

# SYNTHESIS
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT := $(NCS_ROOT)/tools/synth.tcl

# synth_netlist OUT_DIR SDC [LANES]: writes OUT_DIR/synth.v and its reports
define synth_netlist
	mkdir -p $(1)
	cd $(NCS_ROOT) && \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_OUT_DIR=$(abspath $(1)) \
	SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_RTL="$(DESIGN_RTL)" \
	SYNTH_RTL_DIR=$(NCS_ROOT)/rtl \
	SYNTH_MACROS="$(DESIGN_MACROS)" \
	SYNTH_SDC=$(2) \
	SYNTH_LANES=$(if $(3),$(3),$(LANES)) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
endef

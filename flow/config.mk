export WSS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export WSS_FLOW = $(WSS_ROOT)/flow
export WSS_SETUP_DIR = $(WORK_HOME)/setup

export DESIGN_NAME = abacus_wss
export DESIGN_NICKNAME = abacus_wss
export PLATFORM = asap7

# technology restrictions, written by flow/setup.tcl from the installed kit
ifneq ($(WSS_SETUP_RUN),1)
include $(WSS_SETUP_DIR)/technology.mk
endif

# vt flavours: the first gives the flops, ties, taps and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export WSS_SLVT_MAX_PERCENT = 28

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# constraints: the flow times one SDC with scan_en and test_mode free, so that shift paths get hold repair
export SDC_FILE = $(WSS_ROOT)/constraints/func.sdc
export WSS_SDC_FILE = $(SDC_FILE)
export WSS_TEST_PINS_FREE = 1

# synthesis
export VERILOG_FILES = $(WSS_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
export POST_SYNTH_TCL = $(WSS_FLOW)/synth_report.tcl

# floorplan: outline fixed at RTL freeze, from the frozen synthesized area (8,741.7 um2 of cells and
# 6,179.7 um2 of macros) at 52% starting utilization, die 1.40 times as wide as high
export DIE_AREA = 0 0 206.029 147.166
export CORE_AREA = 2.808 2.16 203.202 144.99
export WSS_START_UTILIZATION = 52
export WSS_NORTH_BAND = 40
export WSS_MACRO_HALO = 2
export MACRO_PLACE_HALO = $(WSS_MACRO_HALO) $(WSS_MACRO_HALO)
export MACRO_ROWS_HALO_X = $(WSS_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(WSS_MACRO_HALO)
export POST_FLOORPLAN_TCL = $(WSS_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WSS_FLOW)/macros.tcl
export PDN_TCL = $(WSS_FLOW)/pdn.tcl
export POST_PDN_TCL = $(WSS_FLOW)/power_sources.tcl
export WSS_PAD_PITCH = 50
export WSS_PAD_SIZE = 16

# placement: the target density sits near the cells' share of the free core (39% after synthesis, about 50% once the
# tree and repair have added theirs), so that the placer spreads the logic over the whole core; at 0.62 it packed
# bins of 10 x 10 um to 87% and left the east strip empty (route-b).
export PLACE_DENSITY = 0.50
# repair_design over-fixes slew and capacitance by these percentages: extraction read up to 6% above the global-route
# estimate on the longest nets (signoff-1: 0.3395 ns against the 0.320 ns limit).
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
# Nets of 45 to 78 loads spread over 30 to 45 um, each on one placement buffer, read 120 to 180 ps of slew on the
# placement estimate and 320 to 358 ps once extracted (closure-1, FF), with the same capacitance: the routed tree
# is far longer from driver to the last load than the Steiner estimate. A fanout limit of 32 in the flow's
# constraints splits them into buffer trees.
export WSS_MAX_FANOUT = 32
# setup margins of each stage's repair, from the drop to the next stage measured in flow-d8 and route-b
# (doc/plan.rst, Stage margins): placement 60 ps, with 60 ps more on clock-gate enables; clock tree 60; global route 10
export WSS_SETUP_MARGIN_PLACE = 60
export WSS_SETUP_MARGIN_ICG = 60
export WSS_SETUP_MARGIN_CTS = 60
export WSS_SETUP_MARGIN_GRT = 10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export WSS_SCAN_CHAINS = 16
export WSS_SCAN_CFG_CHAINS = 1
export POST_GLOBAL_PLACE_TCL = $(WSS_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(WSS_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(WSS_FLOW)/place_report.tcl
export SKIP_REPORT_METRICS = 1

# clock tree: timing is repaired in POST_CTS_TCL, after the SDC is read again against the built tree. Register
# leaves of at most 20 sinks within 20 um keep the leaf load near 30 fF: the stock 50 um clusters gave 60 fF leaves
# and 68.6 ps of clock slew at TT against the 60 ps limit (signoff-1). The tree builder treats the 169 clock gates as
# macros; clusters of 4 gates within 30 um, in place of 84 um, and balanced levels took the registers' insertion delay
# from 428 to 380 ps and their spread from 80 to 74 ps on route-b's placement.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 30 -balance_levels -buf_list "$(CTS_BUF_LIST)"
# a leaf buffer moves to the middle of its loads where that shortens its reach to the farthest load by more than this
# figure (um), by flow/cts_leaves.tcl
export WSS_CTS_LEAF_MIN_GAIN = 2
# gated branches are brought to the free tree's mean arrival within this figure (ps), by flow/cts_balance.tcl
export WSS_GATE_BALANCE_TOLERANCE = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(WSS_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(WSS_FLOW)/cts_post.tcl
# hold margins by class of end (register D pins and ports, scan links, SRAM inputs), each above the largest drop
# from global route to extraction at FF (doc/plan.rst, Hold repair)
export HOLD_SLACK_MARGIN = 15
export WSS_HOLD_MARGIN_SCAN = 10
export WSS_HOLD_MARGIN_SRAM = 22

# global route
export PRE_GLOBAL_ROUTE_TCL = $(WSS_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(WSS_FLOW)/route_report.tcl

# stage inputs that the flow's own dependencies leave out; mk/flow.mk rewrites each stamp when its content hash changes
WSS_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)
WSS_STAMPS = $(WORK_HOME)/stamps
$(WSS_RESULTS)/1_1_yosys_canonicalize.rtlil: $(WSS_STAMPS)/synth.sha
$(WSS_RESULTS)/1_synth.odb: $(WSS_STAMPS)/synth.sha
$(WSS_RESULTS)/2_1_floorplan.odb: $(WSS_STAMPS)/floorplan.sha
$(WSS_RESULTS)/3_3_place_gp.odb: $(WSS_STAMPS)/place.sha
$(WSS_RESULTS)/4_1_cts.odb: $(WSS_STAMPS)/cts.sha
$(WSS_RESULTS)/5_1_grt.odb: $(WSS_STAMPS)/route.sha
$(WSS_RESULTS)/6_1_fill.odb: $(WSS_STAMPS)/final.sha

# settings that scripts/check_floorplan.tcl holds to the targets
.PHONY: wss-settings
wss-settings:
	@mkdir -p $(WORK_HOME)
	@printf 'set settings(%s) {%s}\n' \
	  MIN_ROUTING_LAYER "$(MIN_ROUTING_LAYER)" \
	  MAX_ROUTING_LAYER "$(MAX_ROUTING_LAYER)" \
	  WSS_START_UTILIZATION "$(WSS_START_UTILIZATION)" \
	  WSS_MACRO_HALO "$(WSS_MACRO_HALO)" \
	  WSS_SCAN_CHAINS "$(WSS_SCAN_CHAINS)" \
	  WSS_SCAN_CFG_CHAINS "$(WSS_SCAN_CFG_CHAINS)" \
	  RESULTS_DIR "$(RESULTS_DIR)" \
	  > $(WORK_HOME)/settings.tcl

# finish
export POST_FINAL_REPORT_TCL = $(WSS_FLOW)/final_report.tcl

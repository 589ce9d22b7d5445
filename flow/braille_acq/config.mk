# braille_acq: the top level with four placed acq_corr partitions

# Design
BRAILLE_ACQ_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BRAILLE_ACQ_ROOT := $(abspath $(BRAILLE_ACQ_FLOW)/../..)
export DESIGN_NAME = braille_acq
export DESIGN_NICKNAME = braille_acq
export PLATFORM = asap7
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(shell python3 -c 'import json, sys; print(" ".join("$(BRAILLE_ACQ_ROOT)/" + name for name in json.load(open(sys.argv[1]))["files"] if not name.startswith("rtl/corr/")))' $(BRAILLE_ACQ_ROOT)/design.json)
endif
export SDC_FILE = $(BRAILLE_ACQ_FLOW)/flow.sdc
export BRAILLE_ACQ_CONSTRAINTS = $(BRAILLE_ACQ_ROOT)/constraints/braille_acq

# Partition views: our preliminary ones until the partition's placement exists
export ACQ_CORR_VIEWS ?= $(BRAILLE_ACQ_ROOT)/build/flow/braille_acq/acq_corr_views
export ACQ_CORR_LEF ?= $(BRAILLE_ACQ_ROOT)/build/flow/braille_acq/acq_corr_lef/acq_corr.lef
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(ACQ_CORR_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(ACQ_CORR_VIEWS)/acq_corr_slow.lib

# Timing at the slow and the fast corner; the SRAMs have only a typical view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ACQ_CORR_VIEWS)/acq_corr_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(ACQ_CORR_VIEWS)/acq_corr_fast.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export SYNTH_HDL_FRONTEND = slang
# Without the kit's adder map, the adders keep the fast carry network that ABC maps
export ADDER_MAP_FILE :=
export SYNTH_CANONICALIZE_TCL = $(BRAILLE_ACQ_FLOW)/keep_engines.tcl

# Floorplan
# A 2:1 outline as wide as the row of partitions needs
BRAILLE_ACQ_OUTLINE := $(shell python3 $(BRAILLE_ACQ_FLOW)/outline.py $(ACQ_CORR_LEF))
export DIE_AREA = $(wordlist 1,4,$(BRAILLE_ACQ_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(BRAILLE_ACQ_OUTLINE))
export FOOTPRINT_TCL = $(BRAILLE_ACQ_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BRAILLE_ACQ_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The top's own taps are of the partition's primary Vt. The wells check of the top's
# layout takes only the tap masters that the top places, and with RVT taps it found the
# partitions' 1,512 n-wells untied (t15), though each reaches an LVT tap.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export PDN_TCL = $(BRAILLE_ACQ_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BRAILLE_ACQ_FLOW)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(BRAILLE_ACQ_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(BRAILLE_ACQ_FLOW)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(BRAILLE_ACQ_FLOW)/supplies.tcl

# CTS
# The tree is built of the partition's own clock buffers, so that its branch
# to a partition pin and the partition's tree inside follow the corners alike
export LAYER_PARASITICS_FILE = $(BRAILLE_ACQ_ROOT)/flow/common/clock_rc.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(BRAILLE_ACQ_FLOW)/tree_trunk.tcl
export TREE_SRAMS_OFF_TCL = $(BRAILLE_ACQ_FLOW)/tree_srams_off.tcl
export POST_CTS_TCL = $(BRAILLE_ACQ_FLOW)/tree_post.tcl
export TREE_REPAIR_TCL = $(BRAILLE_ACQ_ROOT)/flow/common/tree_repair.tcl
export TREE_BALANCE_TCL = $(BRAILLE_ACQ_ROOT)/flow/common/tree_balance.tcl
# Trunk and H of the largest clock buffer, taps at the partition pins like the tree's
export TREE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TREE_TAP_BUFFER = BUFx12_ASAP7_75t_L
# Center of the 20 um spine under the partitions
export TREE_SPINE_DEPTH = 10
export TREE_BALANCE_ROOTS = clk_tap_* clk_column_? clk_spine_? clk_sram_* clk_north
export TREE_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export TREE_BALANCE_TOLERANCE = 10
export TREE_BALANCE_STEP = 20
export TREE_BALANCE_ROUNDS = 8
export TREE_SDC_FILES = $(BRAILLE_ACQ_FLOW)/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# Paths into a partition are timed by its view here and flat at sign-off,
# where they read 4 to 6 ps worse, and estimated wires add their own error
export HOLD_SLACK_MARGIN = 20

# Route
export PRE_GLOBAL_ROUTE_TCL = $(BRAILLE_ACQ_FLOW)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(BRAILLE_ACQ_ROOT)/flow/common/route_balance.tcl
# The clock keeps to M5 to M7, the layers that its estimate and the trunk assume
export MIN_CLK_ROUTING_LAYER = M5
export PRE_FINAL_REPORT_TCL = $(BRAILLE_ACQ_FLOW)/upper_layers.tcl
export POST_FINAL_REPORT_TCL = $(BRAILLE_ACQ_ROOT)/flow/common/final_corners.tcl
# ECO
export TREE_CLOCK_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export ECO_CLOCK_SLEW = 50
# A sink further than this (um) from its leaf driver moves to a nearer leaf or gets its own
export ECO_CLOCK_REACH = 30
export ECO_ROUTE_ITERATIONS = 8
# Balancing the branches again left the top's spread where it was (t17's ECO: 82.2 ps,
# set inside one branch) and moved every branch later, so the ECO leaves it out
export ECO_BALANCE = 0
# Setup margin (ps) for the route of the nets that the ECO changes
export ECO_SETUP_MARGIN = 15
# A net still over the slew limit after repair_design gets this buffer beside its driver
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_R
# Spare
# Release 1.2 (eco/top_spare_eco.tcl): clusters in squares of this pitch (um) that hold
# at least this many of the top's standard cells (doc/plan.rst, Spare cells)
export TOP_SPARE_PITCH = 12
export TOP_SPARE_LOGIC = 40
# Slew aim on sign-off's extraction (ps), 5% under the 320 ps limit
export TOP_SPARE_SLEW_AIM = 304
# Margins (ps) of the second repair round, aiming at release 1.0's +19.5 and +18.5 ps
# at sign-off
export TOP_SPARE_SETUP_MARGIN = 23
export TOP_SPARE_HOLD_MARGIN = 21
# A pin that the stage's detailed route found without access point in s02 (DRT-1231);
# its net is routed again from the first route session on
export TOP_SPARE_NO_ACCESS = g_result_slice\[3\].u_slice.skid_data\[46\]$$_DFFE_PP_/SE

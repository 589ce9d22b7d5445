# acq_corr correlator partition on ASAP7

# Design
export DESIGN_NAME = acq_corr
export DESIGN_NICKNAME = acq_corr
export PLATFORM = asap7
export VERILOG_FILES = rtl/acq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/corr/*.sv))
export SDC_FILE = constraints/acq_corr/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ASAP7_USE_VT = LVT RVT

# Timing is read by make timing-acq_corr, so the stock metrics reports are skipped.
export SKIP_REPORT_METRICS = 1

# The stock flow times one corner; we repair against the slow and the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export POST_SYNTH_TCL = flow/acq_corr/timing.tcl
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE :=

# Floorplan
export PRE_FLOORPLAN_TCL = flow/acq_corr/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export CORE_UTILIZATION_TARGET = 54
export MACRO_PLACEMENT_TCL = flow/acq_corr/macro_place.tcl
export SRAM_CHANNEL = 19.44
export SRAM_HALO = 2.16 1.08
export MACRO_PLACE_HALO = $(SRAM_HALO)
export MACRO_ROWS_HALO_X = $(word 1,$(SRAM_HALO))
export MACRO_ROWS_HALO_Y = $(word 2,$(SRAM_HALO))
export PDN_TCL = flow/acq_corr/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAIN_LIMIT = 1000
export PRE_IO_PLACEMENT_TCL = flow/acq_corr/pins.tcl
export POST_DETAIL_PLACE_TCL = flow/common/supplies.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
# Extracted wires read slower than the estimates, so repair leaves room on slew and load.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# CTS
export LAYER_PARASITICS_FILE = flow/common/clock_rc.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = flow/common/tree_macros_off.tcl
export POST_CTS_TCL = flow/acq_corr/tree_post.tcl
export TREE_REPAIR_TCL = flow/common/tree_repair.tcl
export TREE_BALANCE_TCL = flow/common/tree_balance.tcl
# The clock gates are the only branch roots
export TREE_BALANCE_ROOTS =
export TREE_BALANCE_BUFFER = BUFx2_ASAP7_75t_L
export TREE_BALANCE_TOLERANCE = 8
export TREE_BALANCE_STEP = 18
export TREE_BALANCE_ROUNDS = 6
export TREE_CLOCK_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export TREE_CLOCK_SLEW = 45
# Extracted wires read up to 35 ps slower on a path than the estimates that the repairs
# see (r09: -16.7 ps after a global route with room), so setup repair keeps some back.
export SETUP_SLACK_MARGIN = 15
export TREE_SDC_FILES = constraints/acq_corr/func.sdc flow/acq_corr/timing.tcl flow/acq_corr/tree_timing.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold inside the partition reads 4 to 6 ps worse in the top's flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# Route
export POST_GLOBAL_ROUTE_TCL = flow/common/route_balance.tcl
export POST_FINAL_REPORT_TCL = flow/common/final_corners.tcl
# The registers' clock arrival for the top's tree, written beside the views
export CLOCK_RANGE_FILE = acq_corr_clock.txt
# ECO
# The routed ECO holds the clock pins under 50 ps at the slow corner: in r10 the typical
# corner read them as slow as the slow one (70.0 ps against 60 on three pins)
export ECO_CLOCK_SLEW = 50
# A sink further than this (um) from its leaf driver moves to a nearer leaf or gets its own
export ECO_CLOCK_REACH = 30
export ECO_ROUTE_ITERATIONS = 20
# Spare
# Release 1.2's spare clusters (eco/spare_eco.tcl): a grid of this many columns over the
# core, square pitches, points in an SRAM's row halo left out (doc/plan.rst, Spare cells)
export SPARE_COLUMNS = 9

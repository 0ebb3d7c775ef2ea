# Hardened partition eq_partition

ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR ?= $(ROOT)/build

export DESIGN_NAME = eq_partition
export DESIGN_NICKNAME = eq_partition
export PLATFORM = asap7
export WORK_HOME = $(BUILD_DIR)/flow

# Synthesis is run beforehand; the flow takes its netlist
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/eq_partition/synth.v
export SDC_FILE ?= $(ROOT)/constraints/eq_partition.sdc

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
# The outline holds the macros (13,095 um2) and the placed cells with taps,
# scan flops and repair buffers (21,650 um2 at the first placement) at 62%
# utilization. It is 11 um wider than high, so that the top stays 2:1.
export PARTITION_WIDTH ?= 242.244
export PARTITION_HEIGHT ?= 231.120
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export FOOTPRINT_TCL = $(ROOT)/flow/eq_partition/pins.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/eq_partition/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ROOT)/flow/eq_partition/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Scan
export POST_FLOORPLAN_TCL = $(ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/common/scan_stitch.tcl
export SCAN_MAP = $(BUILD_DIR)/eq_partition/chain_map.json
export SCAN_END_LATCH = 0

# Placement
# The floorplan's and the placement's last repairs set no barred cells of
# their own.
export PRE_FLOORPLAN_TCL = $(ROOT)/flow/common/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ROOT)/flow/common/dont_use.tcl
export PRE_RESIZE_TCL = $(ROOT)/flow/common/scan_release.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Clock tree and repair
# Repair after the tree runs in the hook, once the macro clocks hang on
# their taps and the constraints have been read against the tree.
export PRE_CTS_TCL = $(ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of the strongest SLVT buffers. The top's port budgets
# count from the mean arrival without any credit for the shared part of the
# tree, so the 5% derates act on the whole insertion delay, and a faster
# tree leaves the port registers a window for both setup and hold.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
# Timing ECO after routing
# The routed repair aims 10 ps past the setup bound, and pads hold only
# where it misses by 3 ps, because hold padding at the port registers takes
# from a setup window that the derates on the whole tree leave narrow.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 3
# Input port buffers on paths short of the setup margin go to SLVT
export ECO_INPUT_BUFFER_VT = SL

export SKIP_REPORT_METRICS = 0

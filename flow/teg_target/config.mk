export DESIGN_NAME = teg_target
export DESIGN_NICKNAME = teg_target
export PLATFORM = ihp-sg13g2

TEG_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TARGET_DIR = $(TEG_ROOT)/flow/teg_target
TARGET_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(TEG_ROOT)/designs/teg_target.json"))["files"]))')

export VERILOG_FILES = $(addprefix $(TEG_ROOT)/,$(TARGET_RTL))
# The constraints describe the built partition. Until the tree is built the flow adds the
# clock model, and once it is built the constraints are read again alone.
export TARGET_SDC = $(TEG_ROOT)/constraints/teg_target.func.sdc
export TARGET_CLOCK_MODEL = $(TARGET_DIR)/clock_model.sdc
export SDC_FILE = $(TARGET_DIR)/prelayout.sdc

# LIBRARIES
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# SYNTHESIS
# ABC maps against the slow corner, where the timing is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8500
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# The Farrow and mixer multipliers are most of the partition. Booth encoding maps them with
# about a sixth fewer cells and a tenth less area than the default array.
export SYNTH_ARGS = -booth

# FLOORPLAN
export DIE_AREA = 0 0 1900 740
export CORE_AREA = 0 1.45 1900 738.55
export MAKE_TRACKS = $(TARGET_DIR)/tracks.tcl
export IO_CONSTRAINTS = $(TARGET_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TARGET_DIR)/banks.tcl
export TAPCELL_TCL = $(TARGET_DIR)/rows.tcl
export PDN_TCL = $(TARGET_DIR)/pdn.tcl
export POST_PDN_TCL = $(TARGET_DIR)/supply_pins.tcl
export POST_FLOORPLAN_TCL = $(TARGET_DIR)/scan_replace.tcl
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(TARGET_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TARGET_DIR)/place_repair.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. Timing is repaired in the hook once the
# constraints have been read again on the tree.
export PRE_CTS_TCL = $(TARGET_DIR)/clock_banks_off.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree builder takes the largest buffer it may use for the root, the trunk and every
# cluster. The gated groups are too small for sink clustering, so their leaves drive 4 to 6
# flops each, and buf_8 there drew 7.5 mW of clock power where buf_4 draws 5.1 mW (placed
# partition, workload activity). The list therefore stops at buf_4.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TARGET_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.05

# Setup reads about 0.6 ns worse at global route than on the tree, so repair on the tree
# and at global route works to 0.3 ns of slack.
export SETUP_SLACK_MARGIN = 0.3

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TARGET_DIR)/input_diodes.tcl
export FASTROUTE_TCL = $(TARGET_DIR)/fastroute.tcl

# ROUTING
# Decap cells break M1.b on this kit, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

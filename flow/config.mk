export DESIGN_NAME = srr_rx
export PLATFORM    = ihp-sg13g2
export NUM_CORES   = 8

SRR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRR_FLOW := $(SRR_ROOT)/flow

# MACRO VIEWS
SRAM     = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Both corners are loaded in every stage after synthesis, so repair sees setup at slow and hold at fast.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# CONSTRAINTS
# The flow's mode leaves scan_en and test_mode free, so that shift and reset-bypass paths are repaired too.
export SDC_FILE = $(SRR_FLOW)/srr_rx.sdc
export SRR_SDC  = $(SDC_FILE)
export SRR_MODE = flow

# SYNTHESIS
SRR_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SRR_ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(SRR_ROOT)/,$(SRR_RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(SRR_FLOW)/synth_keep.tcl
export SYNTH_KEEP_REGISTERS ?= tmpl_q acc_add_q acc_first_q

# On this kit the area script maps for delay and gives faster logic than the speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299

# FLOORPLAN
# The core holds the standard cells and the six SRAMs at 52% utilization, 1.6:1 with the long edge south.
# The cell area is the routed standard-cell area of the frozen RTL (run route-margin). Width is kept on the
# site grid, height on whole rows, with a margin of two rows and sixteen sites to the die edge.
export SRR_CELL_AREA_UM2 ?= 567247
export SRR_UTILIZATION   ?= 0.52
export SRR_ASPECT        ?= 1.6
SRR_OUTLINE := $(shell awk -v cells=$(SRR_CELL_AREA_UM2) -v util=$(SRR_UTILIZATION) -v aspect=$(SRR_ASPECT) \
  'BEGIN { core = (cells + 6 * 416.64 * 118.78) / util; width = int(sqrt(core * aspect) / 0.48 + 0.5) * 0.48; \
  height = int(width / aspect / 3.78 + 0.5) * 3.78; mx = 7.68; my = 7.56; \
  printf "%.2f %.2f %.2f %.2f %.2f %.2f", mx, my, mx + width, my + height, 2 * mx + width, 2 * my + height }')
export CORE_AREA = $(wordlist 1,4,$(SRR_OUTLINE))
export DIE_AREA  = 0 0 $(wordlist 5,6,$(SRR_OUTLINE))

export MAKE_TRACKS         = $(SRR_FLOW)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(SRR_FLOW)/macros.tcl
export TAPCELL_TCL         = $(SRR_FLOW)/floorplan.tcl
export IO_CONSTRAINTS      = $(SRR_FLOW)/pins.tcl
export PDN_TCL             = $(SRR_FLOW)/pdn.tcl
export SRR_PIN_ORDER       = $(SRR_FLOW)/srr_rx.pins
export SRR_HALO_UM         = 6
export SRR_CHANNEL_UM      = 40.32
export SRR_STRIP_UM        = 50

# ABC's buffers go at the floorplan, and placement repair puts back the ones that timing needs.
export REMOVE_ABC_BUFFERS = 1

# SCAN
export POST_FLOORPLAN_TCL = $(SRR_FLOW)/scan.tcl
export SRR_SCAN_CHAINS    = 8
# Chain order for the scan shift simulation, written when the chains are stitched ahead of the tree
export SRR_SCAN_RECORD    = $(WORK_HOME)/scan_chains.txt

# PLACEMENT
export PLACE_DENSITY = 0.62
# Routability-driven placement tripled the placement time without lowering the estimated overflow.
export GPL_ROUTABILITY_DRIVEN = 0
# Each SRAM's pin registers are held below its pins through global placement.
export PRE_GLOBAL_PLACE_TCL  = $(SRR_FLOW)/place_guide.tcl
export POST_GLOBAL_PLACE_TCL = $(SRR_FLOW)/place_release.tcl
export POST_DETAIL_PLACE_TCL = $(SRR_FLOW)/place.tcl

# CLOCK TREE
# Scan chains, the trunk and the tree builder's list of nets are set up ahead of the tree, the SRAM clocks
# and the balance of the branches after it. Liberty caps fanout at 8 on this kit, the clock tree included.
export PRE_CTS_TCL            = $(SRR_FLOW)/cts.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# Tree buffers sized to their loads of at most 8 clock pins, not the tree builder's own choice of buf_16
export SRR_CLOCK_ROOT_BUFFER  = sg13g2_buf_8
export SRR_CLOCK_BUFFER       = sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SRR_FLOW)/post_cts.tcl

# REPAIR MARGINS
# From the tree on, repair sees propagated clocks, so the tree's skew and its 0.075 ns of clock-path OCV
# are in the slack. The first routed run closed 0.40 ns above the slack at the tree and 0.48 ns above the
# one at global route, so both estimates are pessimistic here. The setup margin keeps 0.1 ns against
# sign-off's maximum RC through the tree. The last repair, at global route, keeps 0.5 ns and the hold
# margin there is 0.06 ns (route.tcl).
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN  = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(SRR_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SRR_FLOW)/route.tcl
# Decap cells go in ahead of detailed routing, fill cells after it: decap cells placed after routing break
# the kit's Metal1 spacing rule (M1.b).
export PRE_DETAIL_ROUTE_TCL = $(SRR_FLOW)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# REPORTS
export SKIP_REPORT_METRICS = 1

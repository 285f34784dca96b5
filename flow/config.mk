# Pedestrian detection engine flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = pde
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Keep the thread count fixed, since placement results depend on it.
export NUM_CORES = 14

# Kit views
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# The flow's copies of the SRAM Liberty give the DOUT load limit in farads,
# which the timer reads as picofarads, so read the kit's own files.
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export PLACE_SITE = CoreSite
export REMOVE_ABC_BUFFERS = 1
export TARGET_UTILIZATION = 56
# Growth of the cell area from the floorplan's estimate (synthesized cells,
# scan twins and ties: 0.462 + 0.088 + 0.007 = 0.558 mm2) to the final
# database after the tree, repair, hold and antenna cells (0.731 mm2, signoff-5)
export CELL_GROWTH = 31.1
export ASPECT_RATIO = 1.3
# Core width of the outline frozen with the RTL (release 1.1 and 1.2: die
# 2,143.68 x 1,648.98 um). The floorplan keeps it for later RTL changes.
export CORE_WIDTH = 2093.76
export DIE_MARGIN = 25
export CHANNEL_WIDTH = 130
export EAST_CHANNEL_WIDTH = 80
export MACRO_HALO = 10
export CHANNEL_DENSITY = 40
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal4

# Scan
export SCAN_CHAINS = 8
export SCAN_BALANCE = 10

# Power grid
export RAIL_WIDTH = 0.44
export METAL5_STRAP_WIDTH = 2.2
export METAL5_STRAP_PITCH = 75.6
export TOP_STRAP_WIDTH = 2.2
export TOP_STRAP_PITCH = 50.4

# Placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60
export TIE_FANOUT = 8
export GPL_TIMING_DRIVEN = 1
export BUFFER_GAIN = 4

# Spare cells for metal-only fixes (specification, Floorplan, Spare cells)
# Master and count pairs for one cluster, from the cells that the
# synthesized netlist uses most and what a small fix needs.
export SPARE_CELLS = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
    sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_dfrbpq_1 2
export SPARE_BAND_COLUMNS = 7
export SPARE_BAND_ROWS = 3
# Release 1.1's routed wire per 20 um column below the comb's top: ch1's
# middle 5 to 8 mm, ch2 to ch4 19 to 28 mm across their whole width.
export SPARE_CHANNELS = 1
export SPARE_CHANNEL_ROWS = 3

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
# At 150 um the tree over the gates strung up to eleven buf_8 from the
# trunk; buf_8 holds the clock slew limit over 300 um.
export CTS_BUF_DISTANCE = 300
# Strong buffers cost power in every branch that runs at idle. buf_8
# meets the clock slew limit at the tree's spacing, and the tree builder's
# leaves are downsized afterwards where the slew allows.
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
export CTS_TREE_BUFFER = sg13g2_buf_8
export CLOCK_LEAF_BUFFERS = sg13g2_buf_2 sg13g2_buf_4
export TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_PAD_BUFFER = sg13g2_buf_4
export CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
# Clock wire resistance (kohm/um) and capacitance (pF/um) for the tree's
# estimates; empty keeps the platform's Metal2-like 2.49e-3 and 1.45e-4.
# The length-weighted mean over the layers of release 1.1's routed clock
# nets (Metal2 122 mm, Metal3 114 mm, Metal4 25 mm, Metal5 10 mm) is
# 1.874e-3 and 1.714e-4. Built from the same placed database, the tree with
# it came out later and wider at global route (runs grt-rc-layers and
# grt-rc-platform: latest register 3.887 against 3.700 ns, skew 0.505
# against 0.456 ns, 636 against 607 balancing cells), so it is not used.
export CLOCK_WIRE_RC =
export CLOCK_BALANCE_TOLERANCE = 0.04
export SRAM_CLOCK_LEAD = 1.0
export SRAM_BRANCH_BUFFER = sg13g2_buf_8
export SRAM_BRANCH_SPACING = 600
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.05

# Clock report
# Registers on these ports' paths are held near the clock's mean arrival.
export STREAM_PORTS = pix_* det_*
export CLOCK_SLEW_LIMIT = 0.150
export CLOCK_MAX_FANOUT = 8
export CLOCK_SPLIT_BUFFER = sg13g2_buf_4
export CLOCK_GROUP_SIZE = 4
export CLOCK_GROUP_SPAN = 60
export CLOCK_LEAF_SPAN = 300
# Clock gates below the coarse gates are cloned for every region of their
# loads this wide (x + y), and registers beside gates get a branch buffer
# for every region this wide.
export CLOCK_CLONE_SPAN = 400
export CLOCK_REGISTER_SPAN = 400
export CLOCK_ENABLE_BUFFER = sg13g2_buf_4

# Global routing
# The channels carry every SRAM signal on Metal2 to Metal4, and the usual
# 0.65 on Metal2 sent cross-channel nets around the comb (108 nets, clock
# leaves 1 ns late). Lower adjustments halved that.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1
export GRT_CONGESTION_ITERATIONS = 50
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export GRT_ANTENNA_ITERATIONS = 5

# Detailed routing
export DRT_END_ITERATION = 64
export DRT_ANTENNA_ITERATIONS = 3

# Extraction
# The kit's extraction rules are nominal. Each corner scales the
# capacitance by the spread of the kit's other rule sets.
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export RCX_CAPACITANCE_SCALE = slow 1.12 typ 1.0 fast 0.88

# Timing ECO
# The repair sees the nets that it adds without wires until they are routed
# again. With margins of 0.02 and 0.05 ns a path it had closed at +0.04 ns
# signed off at -0.19 ns, and hold at +0.032 ns.
export ECO_SETUP_MARGIN = 0.10
export ECO_HOLD_MARGIN = 0.08
export ECO_SLEW_BUFFER = sg13g2_buf_8
# The electrical ECO buffers every net over this transition, 10% under the
# SDC's 1.20 ns, because its own reroute moves its neighbours' slew. A scan
# enable net at 1.163 ns before it ended at 1.307 ns after it.
export SLEW_ECO_LIMIT = 1.08
export ECO_MACRO_SLEW = 0.50
export ECO_CROSSING = 150
# Clock skew at the slow corner on the extracted routes: a branch whose
# registers all arrive more than ECO_SKEW_TARGET before the clock's latest
# register is delayed, by no more than keeps its latest register
# ECO_SKEW_CEILING ahead of that register. The target leaves 0.06 ns of the
# specification's 0.40 ns skew budget (Clocking) to the stages after the ECO.
export ECO_SKEW_TARGET = 0.34
export ECO_SKEW_CEILING = 0.02

# Fill and GDS
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export GDS_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Hand-off views
export VIEW_PHYSICAL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

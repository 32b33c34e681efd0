# ORFS configuration of the top level frlt_top (ASAP7)
#
# flow/top/top.mk sets PROJECT_ROOT, TOP_BUILD, TOP_RTL, TOP_SDC_ENTRY and the
# partition's views, and passes DONT_USE_CELLS on the command line, because
# the platform overwrites it.

export DESIGN_NAME     = frlt_top
export DESIGN_NICKNAME = frlt_top
export PLATFORM        = asap7

TOP_FLOW = $(PROJECT_ROOT)/flow/top
export TOP_FLOW
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common
export TOP_BUILD
export TOP_SDC_ENTRY
export LANE_LIB_SLOW
export LANE_LIB_FAST

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(TOP_SDC_ENTRY)

# Macros
# The four lane partitions come in as their abstract, the SRAMs as the kit's
# LEF with its typical-only Liberty in both corners.
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(LANE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(LANE_LIB_SLOW) $(SRAM_LIB)

# Libraries
# As in the partition: LVT first, so flops and clock buffers are LVT; setup
# is judged at SS and hold at FF in every stage after synthesis.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST) $(SRAM_LIB)

# Synthesis
# Same script and settings as the partition, which also swaps every flop for
# its scan twin. The hierarchy is kept so that cells can be counted and timing
# read by unit.
export SYNTH_SCRIPT            = $(COMMON_FLOW)/synth.tcl
export SYNTH_CANONICALIZE_TCL  = $(COMMON_FLOW)/synth_canonicalize.tcl
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 888.9
export VERILOG_TOP_PARAMS      = $(TOP_PARAMS)

# Floorplan
# floorplan.py writes DIE_AREA and CORE_AREA, and the macro and keep-out
# positions that the hooks read.
-include $(TOP_BUILD)/floorplan.mk
export TOP_PLAN           = $(TOP_BUILD)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_hook.tcl
export FOOTPRINT_TCL      = $(TOP_FLOW)/pins.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 0.54
export SCAN_ENABLE_PORT   = scan_en

# Routing layers
# Top signals stop at M7. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
# The top's own cells fill a fifth of the area that the partitions and SRAMs
# leave, but at a target density of 0.62 the register file and the matchers
# packed into a few bins, which the tree, hold and repair buffers then filled
# to 90 to 100%, and detailed routing started from 20,058 violations there.
# A target of 0.40 spread them, but only over the western two thirds of the
# north band, and detailed routing then detoured the register file's nets by
# up to seven times their length. At 0.28 they reach over lanes 2 and 3. A
# site of padding on each side in detailed placement keeps pin access free
# for the buffers added later.
export PLACE_DENSITY         = 0.28
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# Clock gates whose registers spread wider than this are split by region
# after global placement (icg_clone.tcl), so that no gated tree spans more.
export ICG_CLONE_SPAN        = 30
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_hook.tcl
export POST_RESIZE_TCL       = $(TOP_FLOW)/resize_hook.tcl
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 15
export TNS_END_PERCENT       = 100
# Design repair keeps 20% below the slew and capacitance limits, since
# global routing left 19 drivers up to 22 ps over the 320 ps limit at SS.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# Scan
# Chains 16 to 18 take the core_clk flops in three bands, chain 19 the hclk
# flops, so no chain changes clock. Chains 0 to 15 are the partitions' own.
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
export SCAN_CHAIN_FIRST  = 16
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk hclk
export SCAN_TEST_PORTS   = test_clk test_mode
export SCAN_SYNC_STAGE1  = sync_stage1
export SCAN_CHAIN_FILE   = $(TOP_BUILD)/scan_chains.tsv
# Synthesis ties SE and SI low, because an open scan pin reads as a free
# input in the equivalence check, and every register then differs from the
# stitched netlist.
export SYNTH_TIE_SCAN_PINS = 1

include $(TOP_FLOW)/backend.mk

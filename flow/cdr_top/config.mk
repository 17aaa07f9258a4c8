# cdr_top: control top with the sixteen tiles in one row

include $(PROJECT_DIR)/flow/common/asap7.mk

export DESIGN_NAME = cdr_top
export DESIGN_NICKNAME = cdr_top

# Tile views, written from the routed tile
export TILE_VIEWS ?= $(PROJECT_DIR)/build/cdr_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/cdr_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/cdr_tile_SS.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/cdr_tile.gds
export SLOW_VIEWS = $(TILE_VIEWS)/cdr_tile_SS.lib
export FAST_VIEWS = $(TILE_VIEWS)/cdr_tile_FF.lib

# Synthesis
# The tile is a black box bound to the abstract's Liberty, and its RTL stays out:
# yosys-slang gives a blackboxed module its generate variables as parameters,
# which the Liberty cell lacks, and hierarchy then stops.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export VERILOG_TOP_PARAMS = TRANSITION_CLASSES $(TRANSITION_CLASSES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cdr_top_func.sdc

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/cdr_top/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/cdr_top/macros.tcl
export MACROS_PLACED = 1
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/cdr_top/pins.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/cdr_top/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/cdr_top/pdn.tcl
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
# The strip and the column are 8% full, so this only sets how tightly each group
# of cells packs. The loop filter's registers are held at the south-west corner
# through global placement, so that its logic gathers there, and are then
# released to repair and legalization.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/cdr_top/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/cdr_top/post_place.tcl

# Scan
export SCAN_CHAINS = 8
export SCAN_PIN_SIDE = west

# Repair after the tree
# The phase code's path to its pins is the top's tightest, and repair keeps 20
# ps of setup in hand there, so that routing does not take it below zero.
# Hold keeps 20 ps. With 10 ps, three scan links across tiles 7 and 8 ended
# 5.4 ps short at FF (run signoff-top-1); with 20 the routed top kept +7.2 ps
# (trial route-top-5), and then +1.5 ps with the BUFx12f tree, whose tile pins
# spread 28 ps after extraction against 6.4 ps on placement parasitics
# (route-top-6; clock.tcl now spaces the trunk wider for that). With 30 ps,
# repair stopped at its limit of inserted buffers (RSZ-0060 after 2,831 hold
# buffers, run cts-top-8). Design repair keeps a 30% slew margin: without it
# 14 long nets came out over the 0.32 ns limit at SS, worst 0.455 ns
# (signoff-top-1); with it one did, at 0.327 ns (signoff-top-3), and tree.tcl
# now adds repeaters to wire over 150 um as well.
ifeq ($(AFTER_PLACE),1)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 30
# The routed top is repaired once more on extracted parasitics (flow/common/eco.tcl).
# With 20 ps in the flow, the scan links between the capture flops of
# neighbouring tiles kept only +0.6 ps at FF in sign-off (signoff-top-4): the
# capture groups hang under different taps, and after extraction the capturing
# group's clock came 52.7 ps after the launching one's at FF.
export ECO_HOLD_MARGIN = 10
endif

# Clock tree and global route
# The builder may take larger buffers for the long branches between the tiles,
# and the clock nets route on M6 and M7.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/cdr_top/fastroute.tcl

# Final report
# The platform gives M8 and M9 no resistance, which stops the IR-drop analysis of
# the final report (PSM-0021), so they get the extraction rules' values first.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/cdr_top/layer_rc.tcl

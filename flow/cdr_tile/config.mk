# cdr_tile: one hardened tile of four symbols, placed sixteen times in the top

include $(PROJECT_DIR)/flow/common/asap7.mk

export DESIGN_NAME = cdr_tile
export DESIGN_NICKNAME = cdr_tile

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export VERILOG_TOP_PARAMS = TRANSITION_CLASSES $(TRANSITION_CLASSES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cdr_tile_func.sdc

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/cdr_tile/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/cdr_tile/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/cdr_tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
# The cells fill 53% of the rows, and the placer may pack them up to 68% locally.
export PLACE_DENSITY = 0.68

# Scan
export SCAN_CHAINS = 8
export SCAN_PIN_SIDE = north

# Clock tree
# SLVT buffers keep the tile's insertion at SS inside the plan's 200 ps: with
# LVT buffers its latest register was clocked at 221 ps after the tree, with
# SLVT at 192 ps (placement parasitics). They are about 150 cells of the 32%
# that SLVT may hold.
ifeq ($(AFTER_PLACE),1)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# The routed tile is repaired once more on extracted parasitics
# (flow/common/eco.tcl). Flat timing reads hold inside the tile 1 to 2 ps worse
# than the tile alone (+3.8 ps flat in checks-route-top-7 against +5.1 ps in
# signoff-tile-3), so the ECO repairs to 12 ps.
export ECO_HOLD_MARGIN = 12
endif

# ASAP7 settings shared by the tile and the top

export PLATFORM = asap7

# Corner
# Synthesis, repair and every report before the clock tree use SS (0.63 V, 100 C).
export CORNER = WC

# Synthesis
# LVT comes first, so flops, ties and clock buffers are LVT. RVT is loaded because
# the clock-gate wrapper instantiates ICGx2_ASAP7_75t_R, and the don't-use list
# keeps it out of everything else. SLVT is counted against its 32% limit.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1204.7

# Floorplan
export MIN_ROUTING_LAYER = M2
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_PROCS = $(PROJECT_DIR)/flow/common/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/post_floorplan.tcl
export SCAN_REPLACE_TCL = $(PROJECT_DIR)/flow/common/scan_replace.tcl

# Placement
# Chains are stitched once the placer has spread the flops, and repair and the
# detailed placer then buffer and legalize them with the rest.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/post_global_place.tcl
# Spare-cell clusters, created after the stitch (sourced by the hook above and
# by the top's own); named here so that the placement key reads its content
export SPARES_TCL = $(PROJECT_DIR)/flow/common/spares.tcl
export SCAN_STITCH_TCL ?= $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl

# Project settings that the stage keys cover
export KEY_VARS = SCAN_CHAINS SCAN_PIN_SIDE PIN_PROCS MACROS_PLACED SCAN_REPLACE_TCL SPARES_TCL SCAN_STITCH_TCL

# Clock tree, routing and finishing
# Synthesis and placement are closed at SS alone. From the tree on, repair sees
# SS and FF together. The Makefile sets AFTER_PLACE for those stages only, so
# that the corners and margins here leave the keys of the earlier stages alone.
ifeq ($(AFTER_PLACE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_VIEWS)
export CONSTRAINTS_SDC = $(SDC_FILE)
export KEY_VARS += CORNERS SLOW_LIB_FILES FAST_LIB_FILES CONSTRAINTS_SDC

# Flat timing reads hold 4 to 6 ps worse inside a block than the block alone, so
# each level keeps 10 ps of hold in hand.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The tree is built from LVT buffers with clock wire estimated on M5 (about 19
# ohm/um) rather than the platform's 51 ohm/um. The stock repair after the tree
# would time ports from the clock pin, so repair runs in POST_CTS_TCL instead,
# once the constraints have been read again on the built tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Global and detailed routing
# ASAP7 has no antenna rules, so check_antennas runs but nothing is repaired.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_REPORT_METRICS = 1

# ECO on the routed database (flow/common/eco.tcl). Each block sets the hold
# margin that the ECO repairs to on extracted parasitics.
export ECO_HOLD_MARGIN ?= 0
export KEY_VARS += ECO_HOLD_MARGIN
endif

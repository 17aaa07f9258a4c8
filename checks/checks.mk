# Project checks beside signoff: scan flush, flat timing, clock arrival, outline
#
# Each takes the newest database of each level, routed before placed, and the
# routed SPEF once both levels have one. Any of them can be given on the
# command line, for example CHECK_TOP_DB=build/cdr_top/results/4_cts.odb.

CHECK_TILE_DB ?= $(firstword $(wildcard $(DIR_cdr_tile)/results/6_final.odb) $(DIR_cdr_tile)/results/3_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(DIR_cdr_top)/results/6_final.odb) $(DIR_cdr_top)/results/3_place.odb)
CHECK_TILE_SPEF ?= $(wildcard $(DIR_cdr_tile)/results/6_final.spef)
CHECK_TOP_SPEF ?= $(wildcard $(DIR_cdr_top)/results/6_final.spef)
check_spef = $(if $(and $(CHECK_TILE_SPEF),$(CHECK_TOP_SPEF)),$(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF))

.PHONY: checks check-scan-shift check-scan-shift-cut check-flat-timing check-clock-tree check-floorplan-summary \
	check-floorplan-routed check-floorplan-tile-routed check-floorplan-routed-bad check-floorplan-summary-bad

checks: check-scan-shift check-flat-timing check-clock-tree check-floorplan-summary check-floorplan-routed \
	check-floorplan-tile-routed

check-scan-shift:
	FLOW_HOME=$(FLOW_HOME) ./checks/scan_shift.sh $(CHECK_TILE_DB) $(CHECK_TOP_DB)

# Must fail: tile chain 3 with one link cut
check-scan-shift-cut:
	FLOW_HOME=$(FLOW_HOME) ./checks/scan_shift.sh --cut-link $(CHECK_TILE_DB)

check-flat-timing:
	FLOW_HOME=$(FLOW_HOME) ./checks/flat.sh timing $(CHECK_TILE_DB) $(CHECK_TOP_DB) $(check_spef)

check-clock-tree:
	FLOW_HOME=$(FLOW_HOME) ./checks/flat.sh clock $(CHECK_TILE_DB) $(CHECK_TOP_DB) $(check_spef)

check-floorplan-summary:
	TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(CHECK_TOP_DB) \
	  openroad -no_splash -exit -threads 1 checks/floorplan_summary.tcl

# Must fail: caps below the counts
check-floorplan-summary-bad:
	TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(CHECK_TOP_DB) CELL_CAPS="20000 30000" \
	  openroad -no_splash -exit -threads 1 checks/floorplan_summary.tcl > $(BUILD)/checks/floorplan_summary_bad.log 2>&1; \
	  status=$$?; grep 'cells over their cap' $(BUILD)/checks/floorplan_summary_bad.log; \
	  grep -q '^CHECK floorplan_summary FAIL' $(BUILD)/checks/floorplan_summary_bad.log && test $$status -ne 0

# The top's floorplan rules on its newest database, which after routing holds
# the delay cells and repair buffers that the clock-tree stage adds
check-floorplan-routed:
	$(MAKE) check-floorplan-top FLOORPLAN_DB=$(abspath $(CHECK_TOP_DB))

# The tile's utilization band on its newest database, with the tree and repair
check-floorplan-tile-routed:
	$(MAKE) check-floorplan-tile FLOORPLAN_DB=$(abspath $(CHECK_TILE_DB))

# Must fail: the same database with a loop-filter register moved into the
# north margin
check-floorplan-routed-bad:
	mkdir -p $(BUILD)/checks
	TOP_DB=$(CHECK_TOP_DB) BAD_DB=$(BUILD)/checks/floorplan_bad.odb \
	  openroad -no_splash -exit -threads 1 checks/floorplan_bad_db.tcl
	$(MAKE) check-floorplan-top FLOORPLAN_DB=$(BUILD)/checks/floorplan_bad.odb > $(BUILD)/checks/floorplan_bad.log 2>&1; \
	  status=$$?; grep '^FAIL no cell beside the tiles' $(BUILD)/checks/floorplan_bad.log; \
	  grep -q '^FAIL no cell beside the tiles' $(BUILD)/checks/floorplan_bad.log && test $$status -ne 0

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

# Flat runs keep their netlists and logs here, and write the tables of the
# tile's views against flat timing to VIEW_TABLES
FLAT_OUT ?= $(BUILD)/checks/flat
VIEW_TABLES ?= runs
CHECK_TILE_VIEWS ?= $(DIR_cdr_tile)/views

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
	FLAT_OUT=$(FLAT_OUT) FLAT_RUN=$(RUN) FLOW_HOME=$(FLOW_HOME) ./checks/flat.sh --views $(CHECK_TILE_VIEWS) \
	  --table $(VIEW_TABLES)/views_func.rst timing $(CHECK_TILE_DB) $(CHECK_TOP_DB) $(check_spef)

check-clock-tree:
	FLAT_OUT=$(FLAT_OUT) FLOW_HOME=$(FLOW_HOME) ./checks/flat.sh clock $(CHECK_TILE_DB) $(CHECK_TOP_DB) $(check_spef)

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

# Spare census
# The census holds each cluster's masters to the don't-use list of the flow.
check-floorplan-summary check-floorplan-summary-bad check-spare-census-dont-use check-spare-census-gap: \
	export DONT_USE_CELLS := $(DONT_USE_CELLS)

.PHONY: check-spare-census-dont-use check-spare-census-gap

# Must fail: a tile cluster holding a don't-use NAND2xp5
check-spare-census-dont-use:
	mkdir -p $(BUILD)/checks
	IN_DB=$(CHECK_TILE_DB) BAD_DB=$(BUILD)/checks/spares_dont_use.odb SPARE_FAULT=dont_use \
	  openroad -no_splash -exit -threads 1 checks/spares_bad_db.tcl
	TILE_DB=$(BUILD)/checks/spares_dont_use.odb TOP_DB=$(CHECK_TOP_DB) \
	  openroad -no_splash -exit -threads 1 checks/floorplan_summary.tcl > $(BUILD)/checks/spares_dont_use.log 2>&1; \
	  status=$$?; grep 'spare fault' $(BUILD)/checks/spares_dont_use.log; \
	  grep -q "spare fault: NAND2xp5_ASAP7_75t_L matches the don't-use pattern" $(BUILD)/checks/spares_dont_use.log && \
	  grep -q '^CHECK floorplan_summary FAIL' $(BUILD)/checks/spares_dont_use.log && test $$status -ne 0

# Must fail: the top's grid without the strip cluster at the middle of the die
check-spare-census-gap:
	mkdir -p $(BUILD)/checks
	IN_DB=$(CHECK_TOP_DB) BAD_DB=$(BUILD)/checks/spares_gap.odb SPARE_FAULT=gap \
	  openroad -no_splash -exit -threads 1 checks/spares_bad_db.tcl
	TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(BUILD)/checks/spares_gap.odb \
	  openroad -no_splash -exit -threads 1 checks/floorplan_summary.tcl > $(BUILD)/checks/spares_gap.log 2>&1; \
	  status=$$?; grep 'spare fault\|spare reach' $(BUILD)/checks/spares_gap.log; \
	  grep -q 'spare fault: .* um from the nearest cluster' $(BUILD)/checks/spares_gap.log && \
	  grep -q '^CHECK floorplan_summary FAIL' $(BUILD)/checks/spares_gap.log && test $$status -ne 0

# Tile views against flat timing
# check-flat-timing compares the functional views at SS, TT and FF, and
# check-flat-shift times shift flat at SS and FF against the shift views.
.PHONY: check-flat-shift check-flat-views-bad
checks: check-flat-shift

check-flat-shift:
	FLAT_OUT=$(FLAT_OUT) FLAT_RUN=$(RUN) FLOW_HOME=$(FLOW_HOME) ./checks/flat.sh --views $(CHECK_TILE_VIEWS) \
	  --table $(VIEW_TABLES)/views_shift.rst shift $(CHECK_TILE_DB) $(CHECK_TOP_DB) $(check_spef)

# Must fail: the SS view with every arc into carry_out made 20 ps faster
check-flat-views-bad:
	rm -rf $(BUILD)/checks/views_bad
	mkdir -p $(BUILD)/checks/views_bad
	python3 checks/shift_arc.py --view $(CHECK_TILE_VIEWS)/cdr_tile_SS.lib --out $(BUILD)/checks/views_bad/cdr_tile_SS.lib
	FLAT_CORNERS=SS FLAT_OUT=$(BUILD)/checks/views_bad FLOW_HOME=$(FLOW_HOME) ./checks/flat.sh --views $(BUILD)/checks/views_bad \
	  --table $(BUILD)/checks/views_bad/views_func.rst timing $(CHECK_TILE_DB) $(CHECK_TOP_DB) $(check_spef) \
	  > $(BUILD)/checks/views_bad/flat.log 2>&1; \
	  status=$$?; grep '^view_table: FAIL carry_out' $(BUILD)/checks/views_bad/flat.log; \
	  grep -q '^view_table: FAIL carry_out setup at SS' $(BUILD)/checks/views_bad/flat.log && test $$status -ne 0

# Ninebark-CDR implementation flow on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The built class count is the RTL's own, and trial synthesis passes others
TRANSITION_CLASSES ?= $(shell sed -n 's/.*localparam int TRANSITION_CLASSES = \([0-9]*\);.*/\1/p' rtl/lib/cdr_params.sv)

BUILD ?= $(CURDIR)/build
BLOCKS ?= cdr_tile cdr_top

# The platform assigns DONT_USE_CELLS with '=', so only ORFS's command line can
# replace it. DFFHQx4 has no scan twin, ICGx1 is below the tile's clock budget,
# and RVT is loaded only for the clock gate that the RTL instantiates.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICGx1_ASAP7* *_ASAP7_75t_R

.PHONY: all tile top trial-synthesis ci-place-tile FORCE
.DELETE_ON_ERROR:

all: tile top

tile: place-tile abstract-tile report-tile
	$(MAKE) check-floorplan-tile
	$(MAKE) final-tile views-tile
top: place-top report-top
	$(MAKE) check-floorplan-top
	$(MAKE) final-top views-top

# ORFS with the project's own steps, for block $(1)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/common/steps.mk \
	DESIGN_CONFIG=$(CONFIG_$(1)) FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(DIR_$(1)) BLOCK_DIR=$(DIR_$(1)) \
	RESULTS_DIR=$(DIR_$(1))/results LOG_DIR=$(DIR_$(1))/logs \
	REPORTS_DIR=$(DIR_$(1))/reports OBJECTS_DIR=$(DIR_$(1))/objects \
	NUM_CORES=$(NUM_CORES) TRANSITION_CLASSES=$(TRANSITION_CLASSES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' TILE_VIEWS=$(TILE_VIEWS) $(ORFS_ARGS) $(ORFS_ARGS_$(1))

# The same with the settings of the clock tree and later stages
orfs_late = $(call orfs,$(1)) AFTER_PLACE=1

# Stages of one block
#
# A stage runs when its key file is newer than its stamp. The key file holds a
# digest of the stage's settings and the content of its inputs, and is rewritten
# only when that digest changes. So a touched file, or an earlier stage that ran
# again with the same result, starts nothing.
#
# $(1) block, $(2) name used in targets
define block_rules
CONFIG_$(1) ?= $(CURDIR)/flow/$(1)/config.mk
DIR_$(1) ?= $(BUILD)/$(1)
STAMPS_$(1) = $$(DIR_$(1))/stamps
RESULTS_$(1) = $$(DIR_$(1))/results

.PHONY: synth-$(2) floorplan-$(2) place-$(2) report-$(2) abstract-$(2) check-floorplan-$(2) ci-checks-$(2) clean-$(2)
.PHONY: cts-$(2) grt-$(2) route-$(2) eco-$(2) final-$(2) views-$(2)
synth-$(2): $$(STAMPS_$(1))/synth.done
floorplan-$(2): $$(STAMPS_$(1))/floorplan.done
place-$(2): $$(STAMPS_$(1))/place.done
report-$(2): $$(STAMPS_$(1))/report.done
abstract-$(2): $$(STAMPS_$(1))/abstract.done
cts-$(2): $$(STAMPS_$(1))/cts.done
grt-$(2): $$(STAMPS_$(1))/grt.done
route-$(2): $$(STAMPS_$(1))/route.done
eco-$(2): $$(STAMPS_$(1))/eco.done
final-$(2): $$(STAMPS_$(1))/final.done
views-$(2): $$(STAMPS_$(1))/views.done

$$(STAMPS_$(1))/synth.key: FORCE
	@test -f $$(RESULTS_$(1))/1_2_yosys.v || rm -f $$(STAMPS_$(1))/synth.done
	@$$(call orfs,$(1)) key-synth KEY=$$@

$$(STAMPS_$(1))/synth.done: $$(STAMPS_$(1))/synth.key
	rm -f $$(RESULTS_$(1))/1_* $$(RESULTS_$(1))/clock_period.txt
	$$(call orfs,$(1)) do-yosys-canonicalize
	$$(call orfs,$(1)) $$(RESULTS_$(1))/clock_period.txt do-yosys
	touch $$@

$$(STAMPS_$(1))/floorplan.key: $$(STAMPS_$(1))/synth.done FORCE
	@test -f $$(RESULTS_$(1))/2_floorplan.odb || rm -f $$(STAMPS_$(1))/floorplan.done
	@$$(call orfs,$(1)) key-floorplan KEY=$$@ \
	  KEY_INPUTS="$$(RESULTS_$(1))/1_2_yosys.v $$(RESULTS_$(1))/1_2_yosys.sdc $(CURDIR)/flow/common/constraints.tcl"

$$(STAMPS_$(1))/floorplan.done: $$(STAMPS_$(1))/floorplan.key
	rm -f $$(RESULTS_$(1))/1_synth.* $$(RESULTS_$(1))/2_*
	$$(call orfs,$(1)) do-1_synth do-2_1_floorplan do-constraints do-macros \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $$@

$$(STAMPS_$(1))/place.key: $$(STAMPS_$(1))/floorplan.done FORCE
	@test -f $$(RESULTS_$(1))/3_place.odb || rm -f $$(STAMPS_$(1))/place.done
	@$$(call orfs,$(1)) key-place KEY=$$@ \
	  KEY_INPUTS="$$(RESULTS_$(1))/2_floorplan.odb $$(RESULTS_$(1))/2_floorplan.sdc"

$$(STAMPS_$(1))/place.done: $$(STAMPS_$(1))/place.key
	rm -f $$(RESULTS_$(1))/3_*
	$$(call orfs,$(1)) do-place
	touch $$@

$$(STAMPS_$(1))/report.key: $$(STAMPS_$(1))/place.done FORCE
	@test -f $$(DIR_$(1))/reports/3_place_timing.rpt || rm -f $$(STAMPS_$(1))/report.done
	@$$(call orfs,$(1)) key-report KEY=$$@ \
	  KEY_INPUTS="$$(RESULTS_$(1))/3_place.odb $$(RESULTS_$(1))/3_place.sdc $(CURDIR)/flow/common/report_place.tcl $$(wildcard $(CURDIR)/flow/$(1)/report.tcl)"

$$(STAMPS_$(1))/report.done: $$(STAMPS_$(1))/report.key
	$$(call orfs,$(1)) do-report
	touch $$@

$$(STAMPS_$(1))/abstract.key: $$(STAMPS_$(1))/place.done FORCE
	@test -f $$(DIR_$(1))/abstract/$(1)_SS.lib || rm -f $$(STAMPS_$(1))/abstract.done
	@$$(call orfs,$(1)) key-abstract KEY=$$@ \
	  KEY_INPUTS="$$(RESULTS_$(1))/3_place.odb $(CURDIR)/flow/common/abstract.tcl $(CURDIR)/flow/common/view_tables.py $(CURDIR)/flow/common/steps.mk"

$$(STAMPS_$(1))/abstract.done: $$(STAMPS_$(1))/abstract.key
	$$(call orfs,$(1)) do-abstract ABSTRACT_SOURCE=3_place ABSTRACT_DIR=$$(DIR_$(1))/abstract
	touch $$@

# Clock tree, with setup and hold repaired on it at SS and FF
$$(STAMPS_$(1))/cts.key: $$(STAMPS_$(1))/place.done FORCE
	@test -f $$(RESULTS_$(1))/4_cts.odb || rm -f $$(STAMPS_$(1))/cts.done
	@$$(call orfs_late,$(1)) key-cts KEY=$$@ \
	  KEY_INPUTS="$$(RESULTS_$(1))/3_place.odb $$(RESULTS_$(1))/3_place.sdc $$(wildcard $(CURDIR)/flow/$(1)/clock.tcl $(CURDIR)/flow/$(1)/tree.tcl)"

$$(STAMPS_$(1))/cts.done: $$(STAMPS_$(1))/cts.key
	rm -f $$(RESULTS_$(1))/4_* $$(RESULTS_$(1))/5_* $$(RESULTS_$(1))/6_*
	$$(call orfs_late,$(1)) do-cts
	touch $$@

# Global route, with repair on its parasitics
$$(STAMPS_$(1))/grt.key: $$(STAMPS_$(1))/cts.done FORCE
	@test -f $$(RESULTS_$(1))/5_1_grt.odb || rm -f $$(STAMPS_$(1))/grt.done
	@$$(call orfs_late,$(1)) key-grt KEY=$$@ \
	  KEY_INPUTS="$$(RESULTS_$(1))/4_cts.odb $$(RESULTS_$(1))/4_cts.sdc $$(wildcard $(CURDIR)/flow/$(1)/fastroute.tcl)"

$$(STAMPS_$(1))/grt.done: $$(STAMPS_$(1))/grt.key
	rm -f $$(RESULTS_$(1))/5_* $$(RESULTS_$(1))/6_*
	$$(call orfs_late,$(1)) do-grt
	touch $$@

# Detailed route, kept as 5_2_droute.odb
$$(STAMPS_$(1))/route.key: $$(STAMPS_$(1))/grt.done FORCE
	@test -f $$(RESULTS_$(1))/5_2_droute.odb || rm -f $$(STAMPS_$(1))/route.done
	@$$(call orfs_late,$(1)) key-route KEY=$$@ \
	  KEY_INPUTS="$$(RESULTS_$(1))/5_1_grt.odb $$(RESULTS_$(1))/5_1_grt.sdc"

$$(STAMPS_$(1))/route.done: $$(STAMPS_$(1))/route.key
	rm -f $$(RESULTS_$(1))/5_2_* $$(RESULTS_$(1))/5_3_* $$(RESULTS_$(1))/5_route.* $$(RESULTS_$(1))/6_*
	$$(call orfs_late,$(1)) do-5_2_route
	mv $$(RESULTS_$(1))/5_2_route.odb $$(RESULTS_$(1))/5_2_droute.odb
	touch $$@

# ECO on the routed database (flow/common/eco.tcl), then filler cells
$$(STAMPS_$(1))/eco.key: $$(STAMPS_$(1))/route.done FORCE
	@test -f $$(RESULTS_$(1))/5_route.odb || rm -f $$(STAMPS_$(1))/eco.done
	@$$(call orfs_late,$(1)) key-eco KEY=$$@ \
	  KEY_INPUTS="$$(RESULTS_$(1))/5_2_droute.odb $$(RESULTS_$(1))/5_1_grt.sdc $(CURDIR)/flow/common/eco.tcl $(CURDIR)/flow/common/eco_side.tcl $(CURDIR)/checks/router_markers.py"

$$(STAMPS_$(1))/eco.done: $$(STAMPS_$(1))/eco.key
	rm -f $$(RESULTS_$(1))/5_2_route.odb $$(RESULTS_$(1))/5_2_eco* $$(RESULTS_$(1))/5_3_* $$(RESULTS_$(1))/5_route.* $$(RESULTS_$(1))/6_*
	$$(call orfs_late,$(1)) do-eco do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# Extraction, final database, GDS and the reports on extracted parasitics
$$(STAMPS_$(1))/final.key: $$(STAMPS_$(1))/eco.done FORCE
	@test -f $$(RESULTS_$(1))/6_final.gds || rm -f $$(STAMPS_$(1))/final.done
	@$$(call orfs_late,$(1)) key-final KEY=$$@ \
	  KEY_INPUTS="$$(RESULTS_$(1))/5_route.odb $$(RESULTS_$(1))/5_route.sdc $(CURDIR)/flow/common/report_final.tcl $(CURDIR)/flow/common/summary.tcl $$(wildcard $(CURDIR)/flow/$(1)/report.tcl)"

$$(STAMPS_$(1))/final.done: $$(STAMPS_$(1))/final.key
	rm -f $$(RESULTS_$(1))/6_*
	$$(call orfs_late,$(1)) do-finish
	$$(call orfs_late,$(1)) do-gds
	$$(call orfs_late,$(1)) do-report_final
	touch $$@

# Hand-off views of the routed block, one corner a session
$$(STAMPS_$(1))/views.key: $$(STAMPS_$(1))/final.done FORCE
	@test -f $$(DIR_$(1))/views/$(1)_SS.lib || rm -f $$(STAMPS_$(1))/views.done
	@$$(call orfs,$(1)) key-abstract KEY=$$@ \
	  KEY_INPUTS="$$(addprefix $$(RESULTS_$(1))/6_final.,odb spef gds sdc v) $(CURDIR)/flow/common/abstract.tcl $(CURDIR)/flow/common/view_tables.py $(CURDIR)/flow/common/steps.mk $$(wildcard $(CURDIR)/constraints/$(1)_*.sdc) $$(VIEW_INPUTS_$(1))"

$$(STAMPS_$(1))/views.done: $$(STAMPS_$(1))/views.key
	$$(call orfs,$(1)) do-abstract ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$$(DIR_$(1))/views
	touch $$@

# The checks read the placed database as it stands, so that a setting passed
# here is judged and not run
check-floorplan-$(2):
	$$(call orfs,$(1)) do-check_floorplan

ci-checks-$(2):
	$$(call orfs,$(1)) do-ci_checks

clean-$(2):
	rm -rf $$(DIR_$(1))
endef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block),$(patsubst cdr_%,%,$(block)))))

# The top is built on the routed tile's views. CI, which places the tile only,
# passes the placed tile's abstract instead.
TILE_VIEWS ?= $(DIR_cdr_tile)/views
$(STAMPS_cdr_top)/synth.key: $(if $(filter %/abstract,$(TILE_VIEWS)),$(STAMPS_cdr_tile)/abstract.done,$(STAMPS_cdr_tile)/views.done)

# The top's views are timed through the tile's views of each mode and corner
VIEW_INPUTS_cdr_top = $(wildcard $(TILE_VIEWS)/cdr_tile_*.lib)

# Trial synthesis of the tile, one folder per class count
TRIAL_CLASSES = 4 8 12

trial-synthesis:
	$(MAKE) -j3 $(foreach n,$(TRIAL_CLASSES),trial-synthesis-$(n))
	@$(foreach n,$(TRIAL_CLASSES),flow/common/cell_count.sh $(n) $(BUILD)/cdr_tile/trial/tc$(n)/reports/synth_stat.txt;)

trial-synthesis-%:
	$(MAKE) synth-tile NUM_CORES=1 TRANSITION_CLASSES=$* DIR_cdr_tile=$(BUILD)/cdr_tile/trial/tc$*

# CI
# The model's tests and cases, the four-state check, the function checks of
# signoff, the tile from a clean folder through placement with the checks that
# must stop a landing, and the early constraint checks of both levels.
.PHONY: ci cases fourstate
ci:
	./checks/ci.sh

cases:
	python3 model/gen_cases.py tests/cases --classes $(TRANSITION_CLASSES)

fourstate:
	./checks/fourstate.sh

# Both levels to GDS, sign-off of each, the project's own checks, the hand-off
# views, the per-corner timing reports and then the release bars of sign-off
# on both levels. Run it from a clean checkout with an empty build folder to
# sign the design off.
.PHONY: signoff
signoff:
	BUILD=$(BUILD) SIGNOFF_JOBS=$(NUM_CORES) ./flow/signoff.sh

FORCE:

# Project checks beside signoff, hand-off views and timing reports
include checks/checks.mk
include flow/handoff.mk
include checks/reports.mk
include flow/metal_eco.mk

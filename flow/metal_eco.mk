# Metal-only ECO on the routed levels (make metal-eco-tile ECO=NAME, metal-eco-top)
#
# The results go to build/eco/NAME/LEVEL, and the frozen design's build is only
# read. When the same ECO changes the tile, the top merges the tile's ECO GDS.

ECO ?=
METAL_ECO_DIR ?= $(CURDIR)/eco/$(ECO)
METAL_ECO_BUILD ?= $(BUILD)/eco/$(ECO)
METAL_ECO_PROJECT = $(METAL_ECO_BUILD)/project

# New wiring stays on M2 to M5, so that the tile's M6 and the top's clock trunk
# on M6 and M7 keep every shape.
METAL_ECO_MAX_LAYER ?= M5

METAL_ECO_SCRIPTS = $(addprefix $(CURDIR)/flow/common/,metal_eco_patch.tcl metal_eco_route.tcl metal_eco_splice.tcl)
METAL_ECO_PATCH = $(wildcard $(METAL_ECO_DIR)/rtl.patch)
METAL_ECO_TILE_GDS = $(if $(wildcard $(METAL_ECO_DIR)/cdr_tile.txt),$(METAL_ECO_BUILD)/cdr_tile/results/6_final.gds)

# ORFS for block $(1) of project $(2), with its files in folder $(3)
metal_eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(2)/flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(2) \
	WORK_HOME=$(3) RESULTS_DIR=$(3)/results LOG_DIR=$(3)/logs \
	REPORTS_DIR=$(3)/reports OBJECTS_DIR=$(3)/objects \
	NUM_CORES=$(NUM_CORES) TRANSITION_CLASSES=$(TRANSITION_CLASSES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' TILE_VIEWS=$(TILE_VIEWS) $(ORFS_ARGS) $(ORFS_ARGS_$(1))

# One step of the layout ECO of block $(1), in a session of its own
metal_eco_step = $(call metal_eco_orfs,$(1),$(CURDIR),$(METAL_ECO_BUILD)/$(1)) AFTER_PLACE=1 \
	METAL_ECO_MAX_LAYER=$(METAL_ECO_MAX_LAYER) run RUN_SCRIPT=$(CURDIR)/flow/common/metal_eco_$(2).tcl RUN_LOG_NAME_STEM=$(3)

.PHONY: metal-eco-check
metal-eco-check:
	@test -n "$(ECO)" || { echo "metal ECO: name it, as in make metal-eco-tile ECO=revision_1"; exit 1; }
	@test -d $(METAL_ECO_DIR) || { echo "metal ECO: $(METAL_ECO_DIR) does not exist"; exit 1; }

# The ECO's copy of the project: each entry links to the checkout, except rtl/,
# which is copied and patched. A patch that does not apply stops the build.
$(METAL_ECO_BUILD)/project.done: $(METAL_ECO_PATCH) $(wildcard $(CURDIR)/rtl/*/*.sv) | metal-eco-check
	rm -rf $(METAL_ECO_PROJECT) $@
	mkdir -p $(METAL_ECO_PROJECT)
	for entry in $(CURDIR)/*; do \
	  case $$(basename $$entry) in rtl|build) ;; *) ln -s $$entry $(METAL_ECO_PROJECT)/ ;; esac; \
	done
	cp -r $(CURDIR)/rtl $(METAL_ECO_PROJECT)/rtl
	$(if $(METAL_ECO_PATCH),patch -p1 --batch --forward -d $(METAL_ECO_PROJECT) < $(METAL_ECO_PATCH))
	touch $@

# $(1) block, $(2) name used in targets
define metal_eco_rules
METAL_ECO_$(1) = $$(METAL_ECO_BUILD)/$(1)

.PHONY: metal-eco-$(2) metal-eco-layout-$(2) metal-eco-synth-$(2)
metal-eco-$(2): metal-eco-layout-$(2) metal-eco-synth-$(2)
metal-eco-layout-$(2): $$(METAL_ECO_$(1))/results/6_final.gds
metal-eco-synth-$(2): $$(METAL_ECO_$(1))/synth/results/1_2_yosys.v

# Change list, scratch routing, splice, then the flow's GDS merge
$$(METAL_ECO_$(1))/results/6_final.gds: $$(METAL_ECO_DIR)/$(1).txt $$(DIR_$(1))/results/6_final.odb $$(METAL_ECO_SCRIPTS) \
	  $$(if $$(filter cdr_top,$(1)),$$(METAL_ECO_TILE_GDS)) | metal-eco-check
	rm -rf $$(METAL_ECO_$(1))/results $$(METAL_ECO_$(1))/logs $$(METAL_ECO_$(1))/reports $$(METAL_ECO_$(1))/objects
	mkdir -p $$(METAL_ECO_$(1))/results
	cp $$(DIR_$(1))/results/6_final.odb $$(METAL_ECO_$(1))/results/base.odb
	cp $$(DIR_$(1))/results/6_final.def $$(METAL_ECO_$(1))/results/base.def
	cp $$(DIR_$(1))/results/6_final.sdc $$(METAL_ECO_$(1))/results/base.sdc
	cp $$(METAL_ECO_DIR)/$(1).txt $$(METAL_ECO_$(1))/results/changes.txt
	$$(call metal_eco_step,$(1),patch,7_1_patch)
	$$(call metal_eco_step,$(1),route,7_2_route)
	$$(call metal_eco_step,$(1),splice,7_3_splice)
	cp $$(METAL_ECO_$(1))/results/base.sdc $$(METAL_ECO_$(1))/results/6_final.sdc
	$$(call metal_eco_orfs,$(1),$(CURDIR),$$(METAL_ECO_$(1))) AFTER_PLACE=1 \
	  $$(if $$(and $$(filter cdr_top,$(1)),$$(METAL_ECO_TILE_GDS)),ADDITIONAL_GDS=$$(METAL_ECO_TILE_GDS)) do-gds

# Synthesis of the patched RTL, as the flow runs it
$$(METAL_ECO_$(1))/synth/results/1_2_yosys.v: $$(METAL_ECO_BUILD)/project.done
	rm -rf $$(METAL_ECO_$(1))/synth
	$$(call metal_eco_orfs,$(1),$$(METAL_ECO_PROJECT),$$(METAL_ECO_$(1))/synth) do-yosys-canonicalize
	$$(call metal_eco_orfs,$(1),$$(METAL_ECO_PROJECT),$$(METAL_ECO_$(1))/synth) \
	  $$(METAL_ECO_$(1))/synth/results/clock_period.txt do-yosys
endef

$(foreach block,$(BLOCKS),$(eval $(call metal_eco_rules,$(block),$(patsubst cdr_%,%,$(block)))))

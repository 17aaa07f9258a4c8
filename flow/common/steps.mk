# Project steps, run inside ORFS with one block's settings

KEY_TOOLS := $(shell yosys -V) $(shell $(OPENROAD_EXE) -version)
export KEY_TOOLS

.PHONY: key-synth key-floorplan key-place key-report key-abstract key-cts key-grt key-route key-eco key-final
key-synth:
	@$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/stage_key.py synth $(KEY)
key-floorplan:
	@$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/stage_key.py floorplan $(KEY) $(KEY_INPUTS)
key-place:
	@$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/stage_key.py place $(KEY) $(KEY_INPUTS)
key-report key-abstract:
	@$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/stage_key.py none $(KEY) $(KEY_INPUTS)
key-cts:
	@$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/stage_key.py cts $(KEY) $(KEY_INPUTS)
key-grt:
	@$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/stage_key.py grt $(KEY) $(KEY_INPUTS)
key-route:
	@$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/stage_key.py route $(KEY) $(KEY_INPUTS)
key-eco:
	@$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/stage_key.py grt,route,final $(KEY) $(KEY_INPUTS)
key-final:
	@$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/stage_key.py final $(KEY) $(KEY_INPUTS)

.PHONY: do-macros do-constraints do-report do-abstract do-report_final do-check_floorplan do-ci_checks do-eco
# The stock macro placer, unless the floorplan has placed every macro itself
do-macros:
ifeq ($(MACROS_PLACED),1)
	cp $(RESULTS_DIR)/2_1_floorplan.odb $(RESULTS_DIR)/2_2_floorplan_macro.odb
else
	$(UNSET_AND_MAKE) do-2_2_floorplan_macro
endif

do-constraints:
	$(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/constraints.tcl 2>&1 | tee $(LOG_DIR)/2_1_constraints.log

do-report:
	$(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/report_place.tcl 2>&1 | tee $(LOG_DIR)/3_7_report.log

# Views of the block from ABSTRACT_SOURCE (3_place or 6_final) into ABSTRACT_DIR.
# The routed block's views also carry its netlist, parasitics, GDS and constraints.
do-abstract:
	rm -rf $(ABSTRACT_DIR)
	mkdir -p $(ABSTRACT_DIR)
	for corner in SS TT FF; do \
	  ABSTRACT_CORNER=$$corner $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/abstract.tcl \
	    2>&1 | tee $(LOG_DIR)/$(ABSTRACT_SOURCE)_abstract_$$corner.log || exit 1; \
	done
ifeq ($(ABSTRACT_SOURCE),6_final)
	cp $(RESULTS_DIR)/6_final.v $(ABSTRACT_DIR)/$(DESIGN_NAME).v
	cp $(RESULTS_DIR)/6_final.spef $(ABSTRACT_DIR)/$(DESIGN_NAME).spef
	cp $(RESULTS_DIR)/6_final.gds $(ABSTRACT_DIR)/$(DESIGN_NAME).gds
	cp $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_*.sdc $(ABSTRACT_DIR)/
endif

do-report_final:
	$(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/report_final.tcl 2>&1 | tee $(LOG_DIR)/6_2_report_final.log

# The placed block's log is 3_9. Another FLOORPLAN_DB's log takes that
# database's stage (6_check_floorplan.log for 6_final.odb), or its whole name.
do-check_floorplan: FLOORPLAN_STAGE = $(firstword $(subst _, ,$(notdir $(FLOORPLAN_DB))))
do-check_floorplan: FLOORPLAN_LOG = $(if $(FLOORPLAN_DB),$(or $(filter 1 2 3 4 5 6,$(FLOORPLAN_STAGE)),$(basename $(notdir $(FLOORPLAN_DB)))),3_9)_check_floorplan.log
do-check_floorplan:
	$(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/$(FLOORPLAN_LOG)

do-ci_checks:
	$(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/ci_checks.tcl 2>&1 | tee $(LOG_DIR)/3_9_ci_checks.log

do-eco:
	$(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/eco.tcl 2>&1 | tee $(LOG_DIR)/5_2_eco.log

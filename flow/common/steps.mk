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

# Views of the block from ABSTRACT_SOURCE (3_place or 6_final) into ABSTRACT_DIR,
# one session a mode and corner. The routed tile's views are characterized over
# input slews. The routed block's views also carry its netlist, parasitics, GDS
# and constraints.
ABSTRACT_MODES ?= $(if $(filter 6_final,$(ABSTRACT_SOURCE)),func shift,func)
ABSTRACT_CHARACTERIZE ?= $(if $(and $(filter 6_final,$(ABSTRACT_SOURCE)),$(filter cdr_tile,$(DESIGN_NAME))),1,0)
abstract_libs_SS = $(WC_NLDM_LIB_FILES)
abstract_libs_TT = $(TC_NLDM_LIB_FILES)
abstract_libs_FF = $(BC_NLDM_LIB_FILES)
abstract_view = $(DESIGN_NAME)_$(if $(filter func,$(1)),,$(1)_)$(2)

# Liberty of one mode and corner, then its tables, supplies and slew axes
define abstract_session
	ABSTRACT_MODE=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_CHARACTERIZE=$(ABSTRACT_CHARACTERIZE) \
	  $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/abstract.tcl \
	  2>&1 | tee $(LOG_DIR)/$(ABSTRACT_SOURCE)_abstract_$(1)_$(2).log
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/common/view_tables.py \
	  --model $(ABSTRACT_DIR)/model/$(call abstract_view,$(1),$(2)).lib \
	  $(if $(filter 1,$(ABSTRACT_CHARACTERIZE)),--tables $(ABSTRACT_DIR)/model/$(call abstract_view,$(1),$(2)).tables) \
	  --kit-lib $(firstword $(filter %_INVBUF_LVT_$(2)_nldm_220122.lib.gz,$(abstract_libs_$(2)))) \
	  --out $(ABSTRACT_DIR)/$(call abstract_view,$(1),$(2)).lib

endef

do-abstract:
	rm -rf $(ABSTRACT_DIR)
	mkdir -p $(ABSTRACT_DIR)
	$(foreach mode,$(ABSTRACT_MODES),$(foreach corner,SS TT FF,$(call abstract_session,$(mode),$(corner))))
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

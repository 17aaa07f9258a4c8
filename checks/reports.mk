# Per-corner timing reports of the routed tile, top and flat hierarchy
#
# Each level is timed in both modes at SS, TT and FF, one session at a time, and
# the table goes beside the reports. For the run records the table is also
# written where CORNER_TABLE says, naming the run that built the databases:
#   make corner-reports RUN=signoff-5 CORNER_TABLE=runs/corner_timing.rst
# Trials can move the whole output with CORNER_REPORTS.

REPORT_TILE_DB ?= $(DIR_cdr_tile)/results/6_final.odb
REPORT_TOP_DB ?= $(DIR_cdr_top)/results/6_final.odb
REPORT_TILE_SPEF ?= $(DIR_cdr_tile)/results/6_final.spef
REPORT_TOP_SPEF ?= $(DIR_cdr_top)/results/6_final.spef
REPORT_TILE_VIEWS ?= $(DIR_cdr_tile)/views
CORNER_REPORTS ?= $(BUILD)/reports/timing
CORNER_TABLE ?=

.PHONY: corner-reports

corner-reports:
	FLOW_HOME=$(FLOW_HOME) CORNER_REPORTS=$(CORNER_REPORTS) CORNER_RUN=$(RUN) CORNER_TABLE=$(CORNER_TABLE) \
	  ./checks/corner_timing.sh $(REPORT_TILE_DB) $(REPORT_TOP_DB) $(REPORT_TILE_SPEF) $(REPORT_TOP_SPEF) \
	  $(REPORT_TILE_VIEWS)

# Pictures of the routed levels with the spare clusters highlighted
SPARE_PICTURES ?= runs

.PHONY: spare-pictures
spare-pictures:
	mkdir -p $(SPARE_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(REPORT_TILE_DB) PICTURE=$(abspath $(SPARE_PICTURES))/cdr_tile_spares.png \
	  openroad -no_splash -exit -threads 1 flow/common/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(REPORT_TOP_DB) PICTURE=$(abspath $(SPARE_PICTURES))/cdr_top_spares.png \
	  openroad -no_splash -exit -threads 1 flow/common/spare_picture.tcl

# Hand-off views of both levels, checked and listed in a manifest
#
# The views are taken as make views-tile and views-top left them, and nothing is
# rebuilt here. RUN names the run that built them (make handoff RUN=...).

RUN ?= unnamed
HANDOFF_DIR ?= $(BUILD)/handoff
RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: handoff
handoff:
	$(PYTHON_EXE) $(CURDIR)/flow/common/handoff.py --out $(HANDOFF_DIR) --run '$(RUN)' \
	  --rcx-rules $(RCX_RULES) cdr_tile=$(DIR_cdr_tile) cdr_top=$(DIR_cdr_top)

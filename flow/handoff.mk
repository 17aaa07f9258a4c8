# Hand-off views of both levels, checked and listed in a manifest
#
# The views are taken as make views-tile and views-top left them, and nothing is
# rebuilt here. RUN names the run that built them (make handoff RUN=...).
# COMMIT, when given, is the commit the views were built from; make signoff
# reads it before building, since its sign-off record later rewrites
# runs/signoff.csv in the checkout. Without it, the checkout's commit is given,
# with + if any file differs.

RUN ?= unnamed
COMMIT ?=
HANDOFF_DIR ?= $(BUILD)/handoff
RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: handoff
handoff:
	$(PYTHON_EXE) $(CURDIR)/flow/common/handoff.py --out $(HANDOFF_DIR) --run '$(RUN)' $(if $(COMMIT),--commit '$(COMMIT)') \
	  --rcx-rules $(RCX_RULES) cdr_tile=$(DIR_cdr_tile) cdr_top=$(DIR_cdr_top)

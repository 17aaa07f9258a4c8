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

# Must fail: the tile's TT view without its supply pins
.PHONY: handoff-bad
handoff-bad:
	rm -rf $(BUILD)/checks/handoff_bad
	mkdir -p $(BUILD)/checks/handoff_bad/cdr_tile/views
	ln -s $(DIR_cdr_tile)/results $(BUILD)/checks/handoff_bad/cdr_tile/results
	ln -s $(DIR_cdr_tile)/views/* $(BUILD)/checks/handoff_bad/cdr_tile/views/
	rm $(BUILD)/checks/handoff_bad/cdr_tile/views/cdr_tile_TT.lib
	sed -e '/pg_pin (V[DS][DS]) {/,/}/d' -e '/related_power_pin\|related_ground_pin/d' \
	  $(DIR_cdr_tile)/views/cdr_tile_TT.lib > $(BUILD)/checks/handoff_bad/cdr_tile/views/cdr_tile_TT.lib
	$(PYTHON_EXE) $(CURDIR)/flow/common/handoff.py --out $(BUILD)/checks/handoff_bad/out --run bad \
	  --rcx-rules $(RCX_RULES) cdr_tile=$(BUILD)/checks/handoff_bad/cdr_tile > $(BUILD)/checks/handoff_bad/handoff.log 2>&1; \
	  status=$$?; grep 'cdr_tile_TT.lib' $(BUILD)/checks/handoff_bad/handoff.log; \
	  grep -q 'cdr_tile_TT.lib: pg_pin groups none' $(BUILD)/checks/handoff_bad/handoff.log && test $$status -ne 0

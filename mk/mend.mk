# the routed repair's slew mending once more on the repaired database, with no repair after it
# (flow/mend.tcl), then the final report and GDS again. The repaired database and its extraction are
# kept beside the results, with the hash of the repair stage that made them, so that a change here
# mends the repair's own output again and never a database that was mended before.
MEND_INPUTS = $(FLOW_STAMPS)/eco flow/mend.tcl flow/routed_slew.tcl flow/connect.tcl flow/supply_cuts.tcl mk/mend.mk

.PHONY: mend

mend: eco
	$(call run_stage,mend,$(MEND_INPUTS), \
		if [ "$$(cat $(ECO_RESULTS)/repaired.source 2>/dev/null)" != "$$(cat $(FLOW_STAMPS)/eco)" ]; then \
			cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/repaired.odb && \
			cp $(ECO_RESULTS)/round_$(ECO_ROUNDS).spef $(ECO_RESULTS)/repaired.spef && \
			cp $(FLOW_STAMPS)/eco $(ECO_RESULTS)/repaired.source; \
		fi && \
		$(ORFS) ECO_INPUT=$(ECO_RESULTS)/repaired.odb ECO_SPEF=$(ECO_RESULTS)/repaired.spef \
			ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb ECO_SPEF_OUTPUT=$(ECO_RESULTS)/mend.spef \
			ECO_ROUND=$$(( $(ECO_ROUNDS) + 1 )) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
			run RUN_SCRIPT=$(CURDIR)/flow/mend.tcl RUN_LOG_NAME_STEM=6_mend && \
		$(ORFS) FLOW_VARIANT=eco do-6_report do-gds)

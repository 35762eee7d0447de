# timing repair on the routed database, then the final report and GDS of the repaired database, which
# is the one that the finish, sign-off and the own checks read
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/barnacle_qm/eco
ECO_INPUTS = $(FLOW_STAMPS)/final flow/eco.tcl flow/connect.tcl flow/supply_cuts.tcl mk/eco.mk

.PHONY: eco

eco: final
	$(call run_stage,eco,$(ECO_INPUTS), \
		rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
		$(ORFS) ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
			ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
			run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
		$(ORFS) FLOW_VARIANT=eco do-6_report do-gds)

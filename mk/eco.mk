# timing repair on the routed database, then the final report and GDS of the repaired database, which
# is the one that the finish, sign-off and the own checks read
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/barnacle_qm/eco
# rounds of repair, each on the extraction of the one before (flow/eco.tcl); the third mends the slew of
# the nets that the second made, which carry no wire while it sizes them
ECO_ROUNDS := 3
# fillers of the final database; the route stage's fillers (FILL_CELLS) are removed by the first round.
# Decap cells stay out: placed into a routed layout they can break Metal1 spacing
ECO_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ECO_INPUTS = $(FLOW_STAMPS)/final flow/eco.tcl flow/routed_slew.tcl flow/bus_trim.tcl flow/connect.tcl flow/supply_cuts.tcl mk/eco.mk

.PHONY: eco

eco: final
	$(call run_stage,eco,$(ECO_INPUTS), \
		rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
		input=$(FLOW_RESULTS)/6_final.odb && spef=$(FLOW_RESULTS)/6_final.spef && \
		for round in $$(seq 1 $(ECO_ROUNDS)); do \
			last=$$([ $$round -eq $(ECO_ROUNDS) ] && echo 1 || echo 0); \
			output=$(ECO_RESULTS)/round_$$round.odb; \
			[ $$last -eq 1 ] && output=$(ECO_RESULTS)/6_1_fill.odb; \
			for corner in slow fast; do \
				$(ORFS) CORNERS=$$corner TRIM_DATABASE=$$input TRIM_SPEF=$$spef \
					TRIM_SETUP=$(ECO_RESULTS)/trim_$$round.setup TRIM_SWAPS=$(ECO_RESULTS)/trim_$$round.cells \
					run RUN_SCRIPT=$(CURDIR)/flow/bus_trim.tcl RUN_LOG_NAME_STEM=6_trim_$${round}_$$corner || exit 1; \
			done; \
			$(ORFS) ECO_CELLS=$(ECO_RESULTS)/trim_$$round.cells ECO_INPUT=$$input ECO_SPEF=$$spef ECO_OUTPUT=$$output ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
				ECO_SPEF_OUTPUT=$(ECO_RESULTS)/round_$$round.spef ECO_ROUND=$$round ECO_LAST=$$last ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
				run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_$$round || exit 1; \
			input=$$output; spef=$(ECO_RESULTS)/round_$$round.spef; \
		done && \
		$(ORFS) FLOW_VARIANT=eco do-6_report do-gds)

# the flow's view of the final database in func at each corner, for the flow-to-sign-off difference
.PHONY: flow-view
flow-view:
	@for corner in slow fast; do \
		$(ORFS) CORNERS=$$corner VIEW_MODE=func VIEW_DATABASE=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
			run RUN_SCRIPT=$(CURDIR)/scripts/flow_view.tcl RUN_LOG_NAME_STEM=flow_view_$$corner || exit 1; \
	done

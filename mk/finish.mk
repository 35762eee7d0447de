# seal ring and fill on the final stage's GDS; the finished GDS is the one that sign-off reads
FINISH_WORK = $(FLOW_WORK)/finish
FINISH_INPUT ?= $(ECO_RESULTS)/6_1_merged.gds
FINISHED_GDS ?= $(ECO_RESULTS)/6_2_finished.gds
FINISH_THREADS := 4
FINISH_INPUTS = $(FINISH_INPUT) flow/fill.py mk/finish.mk flow/config.mk

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_AREA := $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)

.PHONY: finish

# the kit's seal ring script takes width as the ring's extent in y and height as its extent in x
finish: mend
	$(call run_stage,finish,$(FINISH_INPUTS), \
		mkdir -p $(FINISH_WORK) && \
		if [ "$(word 1,$(DIE_AREA)) $(word 2,$(DIE_AREA))" != "0 0" ]; then echo "the die must start at 0 0"; exit 1; fi && \
		PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
			-rd width=$(word 4,$(DIE_AREA)) -rd height=$(word 3,$(DIE_AREA)) -rd output=$(FINISH_WORK)/seal_ring.gds \
			> $(FINISH_WORK)/seal_ring.log 2>&1 && \
		$(PYTHON_EXE) flow/fill.py --input $(FINISH_INPUT) --seal $(FINISH_WORK)/seal_ring.gds --die "$(DIE_AREA)" \
			--threads $(FINISH_THREADS) --output $(FINISHED_GDS) 2>&1 | tee $(FINISH_WORK)/fill.log; \
		exit $${PIPESTATUS[0]})

# the whole sign-off: the command on the finished layout, which records its figures in runs/signoff.csv,
# then the project's own checks of the final database and netlist; every check runs, and the target fails
# if any of them fails.
# The command runs every check in two parts, one after the other: on a machine of 48 GB a single run was
# stopped twice by the out-of-memory killer (about 27 GB in the command's own process once its
# timing checks have run, with the DRC deck's 14 to 16 GB beside it). The first part holds every check but
# the decks and records the figures; the second holds drc and lvs (about two hours) and runs while the own
# checks run beside it (a few GB). Each part writes its own folder.
FINAL_DATABASE = $(ECO_RESULTS)/6_final.odb
FINAL_CHAINS = $(FLOW_WORK)/scan_chains_final.txt
SIGNOFF_CORES := 6
SIGNOFF_DECKS := drc,lvs
SIGNOFF_REST := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

.PHONY: signoff signoff-checks

signoff: finish views
	@$(MAKE) --no-print-directory signoff-checks

# the same on the build as it stands, with no stage rebuilt: for a build whose stages came from an
# earlier commit
signoff-checks: bsdl pinout-view
	@status=0; \
	signoff run signoff/barnacle_qm.toml --record -j $(SIGNOFF_CORES) --only $(SIGNOFF_REST) \
		--out build/signoff/barnacle_qm_checks || status=1; \
	mkdir -p build/signoff; \
	signoff run signoff/barnacle_qm.toml -j $(SIGNOFF_CORES) --only $(SIGNOFF_DECKS) \
		--out build/signoff/barnacle_qm_decks > build/signoff/barnacle_qm_decks.log 2>&1 & decks=$$!; \
	CHECK_DATABASE=$(CHECK_UTILIZATION_DATABASE) $(CHECK_OPENROAD) scripts/check_utilization.tcl || status=1; \
	for target in check-floorplan check-floorplan-bad check-floorplan-pads-bad check-hold-buffers check-clock-trees \
		check-xcheck-final check-signal-layers check-signal-layers-bad check-slew check-slew-bad bist-fail-final \
		bist-fail-final-bad hazards-synth hazards-final; do \
		$(MAKE) --no-print-directory $$target CHECK_TREE_DATABASE=$(FINAL_DATABASE) || status=1; \
	done; \
	CHECK_DATABASE=$(FINAL_DATABASE) CHECK_REPORT=$(FINAL_CHAINS) $(CHECK_SCAN) || status=1; \
	python3 scripts/scan_flush.py $(FINAL_DATABASE) $(FINAL_CHAINS) $(FLOW_WORK)/scan_flush_final --threads $(FLOW_CORES) || status=1; \
	for corner in slow fast; do \
		$(ORFS) CORNERS=$$corner BUS_DATABASE=$(FINAL_DATABASE) BUS_SPEF=$(ECO_RESULTS)/6_final.spef \
			run RUN_SCRIPT=$(CURDIR)/scripts/bus_timing.tcl RUN_LOG_NAME_STEM=bus_timing_$$corner || status=1; \
	done; \
	wait $$decks || status=1; \
	cat build/signoff/barnacle_qm_decks.log; \
	exit $$status

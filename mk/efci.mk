# revision 2 (congestion marking): the release's rtl and tb copied under build/efci and patched there, so that
# release 1.0.1 keeps building from its own files
EFCI_DIR := build/efci
EFCI_SOURCE := $(EFCI_DIR)/src
EFCI_RELEASE_RTL := $(EFCI_DIR)/rev1
EFCI_DESIGN := eco/efci/design.json
EFCI_SIGNOFF := signoff/barnacle_qm_efci.toml
EFCI_RTL_PATCHES := $(sort $(wildcard eco/efci/rtl/*.patch))
EFCI_BENCH_PATCHES := $(sort $(wildcard eco/efci/tb/*.patch))
EFCI_THREADS ?= 4
# the layout stages' thread count, pinned as the release flow's (FLOW_CORES), so that they repeat
EFCI_FLOW_THREADS := 8
TEST ?=

EFCI_SOURCES := $(sort $(shell find rtl tb -type f 2>/dev/null))
EFCI_RTL = $(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("$(EFCI_DESIGN)"))["files"]))')
EFCI_BINARY := $(EFCI_DIR)/sim/obj/Vbarnacle_qm_tb
EFCI_RELEASE_BINARY := $(EFCI_RELEASE_RTL)/sim/obj/Vbarnacle_qm_tb

.PHONY: efci-bsdl check-efci-bsdl efci-cases efci-source efci-release-source efci-sim efci-jtag-bsdl-bad efci-sim-release efci-bench-rev1 efci-runs efci-runs-release

# $(1) folder of the copy, $(2) patches in the order applied; the copy is made again only when the hash of the
# release's rtl and tb and of the patches changes
define efci_copy
	@mkdir -p $(1)
	@inputs="$(EFCI_SOURCES) $(2)"; \
	hash=$$( { echo "$$inputs"; cat $$inputs; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1)/inputs.sha256 ] && [ "$$(cat $(1)/inputs.sha256)" = "$$hash" ]; then \
		echo "$(1): sources and patches unchanged"; \
	else \
		rm -rf $(1)/rtl $(1)/tb $(1)/inputs.sha256 && cp -r rtl tb $(1)/ || exit 1; \
		for patch in $(2); do \
			echo "$(1): applying $$patch"; \
			patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
		done; \
		echo $$hash > $(1)/inputs.sha256; \
	fi
endef

# the BSDL file of revision 2, which differs from the release's in the IDCODE alone
EFCI_IDCODE := 0x20B0C001
EFCI_VIEWS := $(EFCI_DIR)/views

efci-bsdl:
	@mkdir -p $(EFCI_VIEWS)
	python3 scripts/bsdl.py --idcode $(EFCI_IDCODE) $(EFCI_VIEWS)/barnacle_qm_efci.bsd

# both committed BSDL files against the generator: the release's from its default, revision 2's from the option
check-efci-bsdl: efci-bsdl
	@python3 scripts/bsdl.py $(EFCI_VIEWS)/barnacle_qm.bsd
	@status=0; \
	for file in barnacle_qm.bsd barnacle_qm_efci.bsd; do \
		if cmp -s $(EFCI_VIEWS)/$$file views/$$file; then \
			echo "views/$$file is current"; \
		else \
			echo "views/$$file differs from the generator's $(EFCI_VIEWS)/$$file"; status=1; \
		fi; \
	done; \
	exit $$status

# the release's cases again at revision 2 and the efci case, from the model
efci-cases:
	$(PYTHON) model/make_cases.py --revision 2

# every rtl patch, then every bench patch
efci-source:
	$(call efci_copy,$(EFCI_SOURCE),$(EFCI_RTL_PATCHES) $(EFCI_BENCH_PATCHES))

# the bench patches alone, on the 1.0 rtl
efci-release-source:
	$(call efci_copy,$(EFCI_RELEASE_RTL),$(EFCI_BENCH_PATCHES))

# $(1) folder of the copy, $(2) object folder
define efci_build
	@test -n "$(PDK_ROOT)" || { echo "efci: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(2)
	verilator --binary --timing -j $(EFCI_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module barnacle_qm_tb -Mdir $(2) \
	  $(SIM_KIT_IO) $(SIM_KIT_CELLS) $(SIM_KIT_SRAM) $(subst $(EFCI_SOURCE)/,$(1)/,$(EFCI_RTL)) \
	  $(addprefix $(1)/,$(SIM_BENCH)) > $(2)/../build.log 2>&1 || { tail -40 $(2)/../build.log; exit 1; }
endef

$(EFCI_BINARY): $(EFCI_SOURCE)/inputs.sha256 $(EFCI_DESIGN)
	$(call efci_build,$(EFCI_SOURCE),$(@D))

$(EFCI_RELEASE_BINARY): $(EFCI_RELEASE_RTL)/inputs.sha256 $(EFCI_DESIGN)
	$(call efci_build,$(EFCI_RELEASE_RTL),$(@D))

# The runs of the design file and of the extra bench, and with $(3) the replay of every revision-2 case, or TEST
# alone; a run passes as in make sim. The replays stand outside the design file, whose bench has twelve runs at
# most, so sign-off's bench check does not run them.
# $(1) binary, $(2) log folder, $(3) replays
EFCI_CASES := $(sort $(patsubst tests/cases/revision_2/%.rx.hex,%,$(wildcard tests/cases/revision_2/*.rx.hex)))

define efci_runs
	@if [ -n "$(TEST)" ]; then \
	  echo "+test=$(TEST)"; \
	else \
	  $(SIM_PYTHON) -c 'import json, tomllib; \
	    [print(p) for p in json.load(open("$(EFCI_DESIGN)"))["bench"]["plusargs"]]; \
	    [print(p) for b in tomllib.load(open("$(EFCI_SIGNOFF)", "rb")).get("extra_bench", []) for p in b["plusargs"]]'; \
	  for name in $(if $(3),$(EFCI_CASES)); do echo "+test=replay +case=$$name +case_folder=revision_2"; done; \
	fi > $(2)/runs.txt
	@failed=0; start=$$(date +%s.%N); \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(2)/$$name.log; \
	  run_start=$$(date +%s.%N); \
	  $(1) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && [ "$$(grep -E '^BENCH' $$log | tail -1)" = "$$(grep -vE '^- ' $$log | tail -1)" ] \
	     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    printf '%-32s pass  %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-32s FAIL  %6.2f s  %s\n' "$$name" "$$seconds" "$$log"; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done < $(2)/runs.txt; \
	total=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'all runs: %.1f s\n' "$$total"; \
	exit $$failed
endef

# the patched bench on the patched rtl: every run and replay, or one (make efci-sim TEST=efci,
# TEST="replay +case=efci +case_folder=revision_2")
efci-sim: efci-source
	@$(MAKE) --no-print-directory efci-runs

efci-runs: $(EFCI_BINARY)
	$(call efci_runs,$(EFCI_BINARY),$(EFCI_DIR)/sim,replays)

# the jtag run of revision 2 against copies of its BSDL file that disagree with the chip; each must fail for its
# own reason. The release's wrong-IDCODE copy holds version 2, which is right for revision 2, so this one holds 1.
# $(1) case in tests/cases/revision_2, $(2) line that the run must print, $(3) what the copy gets wrong
define efci_bsdl_rejection
	@log=$(EFCI_DIR)/sim/$(1).log; \
	$(EFCI_BINARY) +test=jtag +bsdl=tests/cases/revision_2/$(1).bsd +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	grep -E "ERROR" $$log; \
	if grep -q "^BENCH PASS" $$log || ! grep -qE "$(strip $(2))" $$log; then \
		echo "the jtag run of revision 2 did not reject $(strip $(3))"; \
		exit 1; \
	fi; \
	echo "the jtag run of revision 2 rejected $(strip $(3)), as it must"
endef

efci-jtag-bsdl-bad: efci-source
	@$(MAKE) --no-print-directory $(EFCI_BINARY)
	@mkdir -p $(EFCI_DIR)/sim
	$(call efci_bsdl_rejection,jtag_swapped_cells,ERROR BSDL: boundary cell 35 is cb_data\[7\],cb_data(6) and cb_data(7) exchanged)
	$(call efci_bsdl_rejection,jtag_wrong_idcode,ERROR IDCODE instruction reads 20b0c001. expected 10b0c001,an IDCODE of version 1)
	$(call efci_bsdl_rejection,jtag_short_boundary,ERROR boundary register has 43 cells. the BSDL gives 42,a boundary register of 42 cells)

# the patched bench on the 1.0 rtl; the efci run and the runs that read the identity fail there
efci-sim-release: efci-release-source
	@$(MAKE) --no-print-directory efci-runs-release

efci-runs-release: $(EFCI_RELEASE_BINARY)
	$(call efci_runs,$(EFCI_RELEASE_BINARY),$(EFCI_RELEASE_RTL)/sim)

# The efci run must fail on the 1.0 rtl, and only for what revision 2 changes: wrong marks, the threshold register
# refused, the ID and IDCODE of revision 1 (and the revision-2 BSDL while it is not written). Any other error line,
# a watchdog or a run cut short fails the target.
EFCI_RELEASE_REASONS := ERROR (efci marks|efci identity|efci threshold|BSDL: |frame bus: reply word [0-4] is [0-9a-f]2006)

efci-bench-rev1: efci-release-source
	@$(MAKE) --no-print-directory $(EFCI_RELEASE_BINARY)
	@log=$(EFCI_RELEASE_RTL)/sim/efci_expected_fail.log; \
	$(EFCI_RELEASE_BINARY) +test=efci +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	grep -E "ERROR|^BENCH" $$log; \
	others=$$(grep "ERROR" $$log | grep -vE "$(EFCI_RELEASE_REASONS)"); \
	if ! grep -q "^BENCH FAIL" $$log || grep -qE "watchdog|too many errors|%Error|Assertion failed" $$log \
	   || ! grep -q "ERROR efci marks" $$log || ! grep -q "ERROR efci identity" $$log || [ -n "$$others" ]; then \
		echo "$$others" | grep . ; \
		echo "the efci run on the 1.0 rtl did not fail for the marks and the identity alone ($$log)"; \
		exit 1; \
	fi; \
	echo "the efci run fails on the 1.0 rtl for the marks and the identity of revision 1, as it must"

# The change's layout, made from the routed, repaired and mended database of the release in stages of
# its own; each stage keeps its database in EFCI_RESULTS and reruns, through run_stage (mk/flow.mk) on the
# change's own stamps, when the hash of its inputs changes. The release's database, extraction and
# synthesized netlist are read and never written.
EFCI_WORK := $(CURDIR)/$(EFCI_DIR)/flow
EFCI_VARIANT := efci
EFCI_RESULTS := $(EFCI_WORK)/results/ihp-sg13g2/barnacle_qm/$(EFCI_VARIANT)
EFCI_LOGS := $(EFCI_WORK)/logs/ihp-sg13g2/barnacle_qm/$(EFCI_VARIANT)
EFCI_STAMPS := $(EFCI_WORK)/stamps
EFCI_START ?= $(ECO_RESULTS)/6_final.odb
EFCI_START_SPEF ?= $(ECO_RESULTS)/6_final.spef
EFCI_RELEASE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
EFCI_NETLIST = $(EFCI_RESULTS)/1_2_yosys.v

EFCI_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(EFCI_WORK) FLOW_VARIANT=$(EFCI_VARIANT) \
	NUM_CORES=$(EFCI_FLOW_THREADS) VERILOG_FILES="$(abspath $(EFCI_RTL))"

# the registers that revision 2 adds, by their names in the patched synthesis
EFCI_NEW_REGISTERS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10,u_core.u_mgmt.congestion_threshold[$(bit)]) \
	u_core.u_mgmt.congested u_core.u_mgmt.write_threshold \
	$(foreach word,0 1 2 3 4,u_core.u_mgmt.g_word[$(word)].word_route[8])

EFCI_STAGES := efci-synth efci-patch efci-sweep efci-place efci-route efci-repair efci-finish
.PHONY: efci $(EFCI_STAGES)
$(EFCI_STAGES): private FLOW_STAMPS = $(EFCI_STAMPS)
$(EFCI_STAGES): private FLOW_CORES = $(EFCI_FLOW_THREADS)

efci: efci-finish

# $(1) stage, $(2) input files, $(3) commands: run_stage (mk/flow.mk) on the change's stamps, with the
# stage's own commands among its inputs, so that a recipe edited here reruns that stage and the ones after it
define efci_stage
	$(shell mkdir -p $(EFCI_STAMPS))$(file > $(EFCI_STAMPS)/$(1).commands,$(3))
	$(call run_stage,$(1),$(EFCI_STAMPS)/$(1).commands $(2),$(3))
endef

# The detailed router's iterations in each pass: on a copy of the 5a68751 build the pass after the route
# stage's antenna repair stood at 2 violations from its 11th to its 19th iteration, 6.5 minutes each on 4
# threads, where the router's default goes on to 64. What a pass leaves, the next stage's pass routes again.
EFCI_ROUTE_ITERATIONS := 20

# a stage's script through the flow's loader: $(1) script, $(2) input database, $(3) output database
EFCI_RECORD = $(EFCI_RESULTS)/record
define efci_run
$(EFCI_ORFS) EFCI_SCRIPTS=$(CURDIR)/eco/efci EFCI_RECORD=$(EFCI_RECORD) EFCI_INPUT=$(2) EFCI_OUTPUT=$(3) \
	EFCI_ROUTE_ITERATIONS=$(EFCI_ROUTE_ITERATIONS) \
		$(4) run RUN_SCRIPT=$(CURDIR)/eco/efci/$(1).tcl RUN_LOG_NAME_STEM=efci_$(1)
endef

# the release's synthesis steps and settings on the patched copy
EFCI_SYNTH_INPUTS = $(EFCI_SOURCE)/inputs.sha256 $(wildcard constraints/*.sdc) $(FLOW_SETTINGS)

efci-synth: efci-source
	$(call efci_stage,efci_synth,$(EFCI_SYNTH_INPUTS), \
		mkdir -p $(EFCI_WORK)/memory_lib && \
		for view in $(foreach memory,$(MEMORIES),$(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(memory)_*.lib)); do \
			sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $$view > $(EFCI_WORK)/memory_lib/$$(basename $$view); \
		done && \
		echo "source $(CURDIR)/constraints/flow.sdc" > $(EFCI_WORK)/flow.sdc && \
		$(EFCI_ORFS) clean_synth && \
		$(EFCI_ORFS) do-yosys-canonicalize do-yosys && \
		missing=0 && \
		for register in $(EFCI_NEW_REGISTERS); do \
			if grep -qF "\\$$register\$$_" $(EFCI_NETLIST); then \
				echo "efci-synth: new register $$register"; \
			else \
				echo "efci-synth: no register $$register in $(EFCI_NETLIST)"; missing=1; \
			fi; \
		done && \
		exit $$missing)

# Changed inputs of registers, memories and pads: both netlists flattened, their combinational cells
# compared input by input by Yosys, and the cones of the unproven inputs and the new registers written
# for the patch (eco/efci/cones.py), then brought into the start database
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EFCI_LIBERTY := $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
EFCI_VIEWS_LIBERTY = $(EFCI_LIBERTY) $(KIT_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach memory,$(MEMORIES),$(KIT_LIB)/$(memory)_typ_1p20V_25C.lib)
EFCI_CONES = $(EFCI_RESULTS)/cones
EFCI_PATCH_INPUTS = $(EFCI_STAMPS)/efci_synth $(EFCI_START) $(EFCI_RELEASE_NETLIST) eco/efci/cones.py \
	eco/efci/common.tcl eco/efci/patch.tcl flow/connect.tcl

# $(1) netlist, $(2) JSON
define efci_flatten
yosys -q -l $(2:.json=.log) -p "$(foreach lib,$(EFCI_VIEWS_LIBERTY),read_liberty -lib $(lib);) read_verilog $(1); \
		hierarchy -top barnacle_qm; setattr -mod -unset keep_hierarchy *; flatten -separator /; write_json $(2)"
endef

# the stage that writes the start database; empty for a trial on a copied start database
EFCI_START_STAGE ?= mend

efci-patch: efci-synth $(EFCI_START_STAGE)
	$(call efci_stage,efci_patch,$(EFCI_PATCH_INPUTS), \
		rm -rf $(EFCI_CONES) $(EFCI_RECORD) && mkdir -p $(EFCI_CONES) $(EFCI_RECORD) && \
		$(call efci_flatten,$(EFCI_RELEASE_NETLIST),$(EFCI_CONES)/release.json) && \
		$(call efci_flatten,$(EFCI_NETLIST),$(EFCI_CONES)/revision_2.json) && \
		python3 eco/efci/cones.py miter --liberty $(EFCI_LIBERTY) --release $(EFCI_CONES)/release.json \
			--revision $(EFCI_CONES)/revision_2.json --gold $(EFCI_CONES)/gold.json --gate $(EFCI_CONES)/gate.json && \
		yosys -q -l $(EFCI_CONES)/equiv.log -p "read_liberty -ignore_miss_func $(EFCI_LIBERTY); \
			read_json $(EFCI_CONES)/gold.json; read_json $(EFCI_CONES)/gate.json; flatten gold gate; \
			equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; \
			tee -o $(EFCI_CONES)/unproven.txt equiv_status" && \
		python3 eco/efci/cones.py cones --liberty $(EFCI_LIBERTY) --release $(EFCI_CONES)/release.json \
			--revision $(EFCI_CONES)/revision_2.json --unproven $(EFCI_CONES)/unproven.txt \
			--output $(EFCI_CONES)/patch.txt | tee $(EFCI_RECORD)/cones.txt && \
		$(call efci_run,patch,$(EFCI_START),$(EFCI_RESULTS)/efci_patch.odb,EFCI_PATCH=$(EFCI_CONES)/patch.txt))

efci-sweep: efci-patch
	$(call efci_stage,efci_sweep,$(EFCI_STAMPS)/efci_patch eco/efci/common.tcl eco/efci/sweep.tcl, \
		$(call efci_run,sweep,$(EFCI_RESULTS)/efci_patch.odb,$(EFCI_RESULTS)/efci_sweep.odb))

efci-place: efci-sweep
	$(call efci_stage,efci_place,$(EFCI_STAMPS)/efci_sweep eco/efci/common.tcl eco/efci/place.tcl, \
		$(call efci_run,place,$(EFCI_RESULTS)/efci_sweep.odb,$(EFCI_RESULTS)/efci_place.odb))

efci-route: efci-place
	$(call efci_stage,efci_route,$(EFCI_STAMPS)/efci_place eco/efci/common.tcl eco/efci/route.tcl, \
		$(call efci_run,route,$(EFCI_RESULTS)/efci_place.odb,$(EFCI_RESULTS)/efci_route.odb,EFCI_SPEF_OUTPUT=$(EFCI_RESULTS)/efci_route.spef))

# rounds of repair, each on the extraction of the one before; the second sizes the first one's buffers on
# their routed wires
EFCI_ROUNDS := 2
efci-repair: efci-route
	$(call efci_stage,efci_repair,$(EFCI_STAMPS)/efci_route eco/efci/common.tcl eco/efci/repair.tcl \
		flow/rc_corners.tcl constraints/flow.sdc constraints/common.sdc, \
		input=$(EFCI_RESULTS)/efci_route.odb && spef=$(EFCI_RESULTS)/efci_route.spef && \
		for round in $$(seq 1 $(EFCI_ROUNDS)); do \
			$(call efci_run,repair,$$input,$(EFCI_RESULTS)/efci_repair_$$round.odb,EFCI_ROUND=$$round \
				EFCI_SPEF=$$spef EFCI_SPEF_OUTPUT=$(EFCI_RESULTS)/efci_repair_$$round.spef) || exit 1; \
			input=$(EFCI_RESULTS)/efci_repair_$$round.odb; spef=$(EFCI_RESULTS)/efci_repair_$$round.spef; \
		done && \
		cp $$input $(EFCI_RESULTS)/efci_repair.odb)

# Fillers and the supply connection, then the final report and GDS of the flow variant, and the seal ring
# and fill as the release's finish stage makes them (mk/finish.mk)
EFCI_FINISH_WORK = $(EFCI_WORK)/finish
EFCI_FINISHED_GDS = $(EFCI_RESULTS)/6_2_finished.gds
efci-finish: efci-repair
	$(call efci_stage,efci_finish,$(EFCI_STAMPS)/efci_repair eco/efci/finish.tcl flow/connect.tcl flow/supply_cuts.tcl \
		flow/fill.py, \
		rm -f $(EFCI_RESULTS)/6_* && \
		$(call efci_run,finish,$(EFCI_RESULTS)/efci_repair.odb,$(EFCI_RESULTS)/6_1_fill.odb,\
			EFCI_SDC=$(EFCI_RESULTS)/6_1_fill.sdc ECO_FILL_CELLS="$(ECO_FILL_CELLS)") && \
		$(EFCI_ORFS) do-6_report do-gds && \
		mkdir -p $(EFCI_FINISH_WORK) && \
		PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
			-rd width=$(word 4,$(DIE_AREA)) -rd height=$(word 3,$(DIE_AREA)) -rd output=$(EFCI_FINISH_WORK)/seal_ring.gds \
			> $(EFCI_FINISH_WORK)/seal_ring.log 2>&1 && \
		$(PYTHON_EXE) flow/fill.py --input $(EFCI_RESULTS)/6_1_merged.gds --seal $(EFCI_FINISH_WORK)/seal_ring.gds \
			--die "$(DIE_AREA)" --threads $(FINISH_THREADS) --output $(EFCI_FINISHED_GDS) 2>&1 | tee $(EFCI_FINISH_WORK)/fill.log; \
		exit $${PIPESTATUS[0]})

# the except list of the change's [frozen] table, from the record of the patch and sweep stages
EFCI_EXCEPT_SOURCE ?= the change's record on $(EFCI_START)
.PHONY: efci-except
efci-except:
	python3 eco/efci/frozen_except.py --record $(EFCI_RECORD) --config $(EFCI_SIGNOFF) --source "$(EFCI_EXCEPT_SOURCE)"

# the flow's view in func at each corner of the start database and of the change's final database
.PHONY: efci-flow-view
efci-flow-view:
	@for corner in slow fast; do \
		$(EFCI_ORFS) CORNERS=$$corner VIEW_MODE=func VIEW_DATABASE=$(EFCI_START) VIEW_SPEF=$(EFCI_START_SPEF) \
			run RUN_SCRIPT=$(CURDIR)/scripts/flow_view.tcl RUN_LOG_NAME_STEM=flow_view_start_$$corner || exit 1; \
		$(EFCI_ORFS) CORNERS=$$corner VIEW_MODE=func VIEW_DATABASE=$(EFCI_RESULTS)/6_final.odb \
			VIEW_SPEF=$(EFCI_RESULTS)/6_final.spef \
			run RUN_SCRIPT=$(CURDIR)/scripts/flow_view.tcl RUN_LOG_NAME_STEM=flow_view_$$corner || exit 1; \
	done

# The project's own checks on the change's final database, as signoff-checks (mk/finish.mk) runs them on the
# release's. Utilization and the floorplan's keep-outs are placement figures: on a change they are judged
# as the change alters the release's placed design (the cell area that it adds less what it removes, and
# the keep-outs on the cells that it adds), from the start database and the release's placed database.
# The bist fail run takes the patched bench. Every check runs, and the target fails if any of them fails.
EFCI_FINAL = $(EFCI_RESULTS)/6_final.odb
EFCI_FINAL_SPEF = $(EFCI_RESULTS)/6_final.spef
EFCI_FINAL_NETLIST = $(EFCI_RESULTS)/6_final.v
EFCI_CHAINS = $(EFCI_WORK)/scan_chains_final.txt
EFCI_CHECK_WORK = $(CURDIR)/$(EFCI_DIR)/checks
EFCI_CHANGE = CHECK_CHANGE_START=$(EFCI_START) CHECK_CHANGE_PLACED=$(FLOW_RESULTS)/3_place.odb

.PHONY: efci-checks efci-floorplan-bad efci-signoff-checks

efci-checks: efci-source
	@mkdir -p $(EFCI_CHECK_WORK); \
	status=0; \
	CHECK_DATABASE=$(EFCI_FINAL) $(EFCI_CHANGE) $(CHECK_OPENROAD) scripts/check_utilization.tcl || status=1; \
	CHECK_DATABASE=$(EFCI_FINAL) $(EFCI_CHANGE) $(CHECK_FLOORPLAN) || status=1; \
	$(MAKE) --no-print-directory efci-floorplan-bad || status=1; \
	CHECK_DATABASE=$(EFCI_FINAL) $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl || status=1; \
	for corner in slow fast; do \
		CORNERS=$$corner CHECK_DATABASE=$(EFCI_FINAL) CHECK_SPEF=$(EFCI_FINAL_SPEF) \
			$(CHECK_OPENROAD) scripts/check_clock_trees.tcl || status=1; \
	done; \
	scripts/xcheck/run $(EFCI_CHECK_WORK)/xcheck_final $(EFCI_FINAL_NETLIST) || status=1; \
	CHECK_DATABASE=$(EFCI_FINAL) $(SIGNAL_LAYERS) || status=1; \
	CHECK_WORK=$(EFCI_CHECK_WORK) CHECK_DATABASE=$(EFCI_FINAL) CHECK_SPEF=$(EFCI_FINAL_SPEF) \
		$(CHECK_OPENROAD) scripts/check_slew.tcl || status=1; \
	CHECK_DATABASE=$(EFCI_FINAL) CHECK_REPORT=$(EFCI_CHAINS) $(CHECK_SCAN) || status=1; \
	python3 scripts/scan_flush.py $(EFCI_FINAL) $(EFCI_CHAINS) $(EFCI_CHECK_WORK)/scan_flush_final \
		--threads $(EFCI_FLOW_THREADS) || status=1; \
	for corner in slow fast; do \
		$(EFCI_ORFS) CORNERS=$$corner BUS_DATABASE=$(EFCI_FINAL) BUS_SPEF=$(EFCI_FINAL_SPEF) \
			run RUN_SCRIPT=$(CURDIR)/scripts/bus_timing.tcl RUN_LOG_NAME_STEM=bus_timing_$$corner || status=1; \
	done; \
	$(MAKE) --no-print-directory bist-fail-final BIST_FAIL_NETLIST=$(EFCI_FINAL_NETLIST) \
		BIST_FAIL_DIR=$(EFCI_DIR)/sim/bist_fail_final SIM_BENCH="$(addprefix $(EFCI_SOURCE)/,$(SIM_BENCH))" || status=1; \
	exit $$status

# the floorplan check in its change mode must reject a new gate in the central channel, and for that alone
efci-floorplan-bad:
	$(call expect_rejection,efci_floorplan_bad,CHECK_DATABASE=$(EFCI_FINAL) $(EFCI_CHANGE) \
		CHECK_EDIT=tests/cases/revision_2/floorplan_gate_in_channel.tcl $(CHECK_FLOORPLAN),^FAIL channel keep-out: 1 cells .*of the [0-9]+ cells that the change adds.*efci_gate_in_channel,a new gate in the central channel)

# the change's sign-off in two parts as the release's (mk/finish.mk), then its own checks
EFCI_SIGNOFF_OUT := build/signoff/barnacle_qm_efci

efci-signoff-checks: efci-source efci-bsdl pinout-view
	@status=0; \
	signoff run $(EFCI_SIGNOFF) --record -j $(SIGNOFF_CORES) --only $(SIGNOFF_REST) \
		--out $(EFCI_SIGNOFF_OUT)_checks || status=1; \
	mkdir -p build/signoff; \
	signoff run $(EFCI_SIGNOFF) -j $(SIGNOFF_CORES) --only $(SIGNOFF_DECKS) \
		--out $(EFCI_SIGNOFF_OUT)_decks > $(EFCI_SIGNOFF_OUT)_decks.log 2>&1 & decks=$$!; \
	$(MAKE) --no-print-directory efci-checks || status=1; \
	wait $$decks || status=1; \
	cat $(EFCI_SIGNOFF_OUT)_decks.log; \
	exit $$status

# pictures of the change: the whole die and the window around the cells that it added, removed or moved
.PHONY: efci-picture
efci-picture:
	EFCI_SCRIPTS=$(CURDIR)/eco/efci PICTURE_DATABASE=$(EFCI_FINAL) PICTURE_START=$(EFCI_START) \
		PICTURE_BOXES=$(EFCI_WORK)/change_boxes.txt openroad -exit -no_splash eco/efci/picture.tcl
	$(PYTHON_EXE) eco/efci/picture.py $(EFCI_WORK)/change_boxes.txt $(EFCI_WORK)/change_die.png $(EFCI_WORK)/change.png

# The hand-off views of revision 2 in build/efci/views, by the release's view targets (mk/views.mk) with the
# change's database, SPEF, memory views and finished GDS named on the make command line, then checked as the
# release's are; the revision-2 BSDL stands beside them (efci-bsdl) and the pin order is the release's
.PHONY: efci-views
efci-views: efci-finish efci-bsdl
	$(MAKE) --no-print-directory views-gds views-abstract views-netlists views-timing views-sdc check-views \
		VIEWS=$(CURDIR)/$(EFCI_VIEWS) VIEWS_RESULTS=$(EFCI_RESULTS) VIEWS_MEMORY_LIB=$(EFCI_WORK)/memory_lib \
		VIEWS_GDS=$(EFCI_FINISHED_GDS)

# the change's build, views, sign-off and own checks, after the release's build (EFCI_START_STAGE)
.PHONY: efci-signoff
efci-signoff: efci-finish efci-views
	@$(MAKE) --no-print-directory efci-signoff-checks

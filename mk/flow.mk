# flow through placement on the installed flow scripts; a stage reruns when the hash of its inputs changes
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/barnacle_qm/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_CORES := 8
FLOW_VERILOG ?=

ORFS := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
	$(if $(FLOW_VERILOG),VERILOG_FILES="$(abspath $(FLOW_VERILOG))")

RTL_FILES := $(if $(FLOW_VERILOG),$(FLOW_VERILOG),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json 2>/dev/null))
FLOW_SETTINGS := flow/config.mk flow/rc.tcl flow/rc_corners.tcl mk/flow.mk
SYNTH_INPUTS := $(wildcard design.json) $(RTL_FILES) $(wildcard constraints/*.sdc) $(FLOW_SETTINGS)
FLOORPLAN_INPUTS := $(FLOW_STAMPS)/synth flow/keep.tcl flow/pads.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl \
	flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/post_pdn.tcl flow/supply_cuts.tcl flow/connect.tcl $(FLOW_SETTINGS)
PLACE_INPUTS := $(FLOW_STAMPS)/floorplan flow/scan_stitch.tcl flow/output_cells.tcl flow/keepout.tcl flow/place_opt.tcl $(FLOW_SETTINGS)
REPORT_INPUTS := $(FLOW_STAMPS)/place flow/channel.tcl flow/place_report.tcl flow/mode_report.tcl flow/picture.tcl flow/picture.py
EARLY_INPUTS := $(FLOW_STAMPS)/place $(wildcard constraints/*.sdc) signoff/barnacle_qm.toml signoff/barnacle_qm.limits.toml

# $(1) stage, $(2) input files, $(3) commands; the stamp holds the hash of the inputs that built it
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { echo "$(FLOW_VERILOG) $(FLOW_CORES)"; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(FLOW_STAMPS)/$(1) ] && [ "$$(cat $(FLOW_STAMPS)/$(1))" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1); \
		start=$$(date +%s); \
		( $(3) ) || exit 1; \
		echo "$(1): $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place early check-floorplan check-floorplan-bad pinout

MEMORIES := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS), \
		mkdir -p $(FLOW_WORK)/memory_lib && \
		for view in $(foreach memory,$(MEMORIES),$(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(memory)_*.lib)); do \
			sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $$view > $(FLOW_WORK)/memory_lib/$$(basename $$view); \
		done && \
		echo "source $(CURDIR)/constraints/flow.sdc" > $(FLOW_WORK)/flow.sdc && \
		$(ORFS) clean_synth && \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS), \
		$(ORFS) clean_floorplan && \
		$(ORFS) do-floorplan)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS), \
		$(ORFS) clean_place && \
		$(ORFS) do-place)
	$(call run_stage,place_report,$(REPORT_INPUTS), \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_report.tcl RUN_LOG_NAME_STEM=3_place_func REPORT_MODE=func && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_report.tcl RUN_LOG_NAME_STEM=3_place_bist REPORT_MODE=bist && \
		PICTURE_DATABASE=$(FLOW_RESULTS)/3_place.odb PICTURE_BOXES=$(FLOW_WORK)/3_place_boxes.txt \
			openroad -exit -no_splash flow/picture.tcl && \
		$(PYTHON_EXE) flow/picture.py $(FLOW_WORK)/3_place_boxes.txt $(FLOW_WORK)/3_place.png)

early: place
	$(call run_stage,early,$(EARLY_INPUTS), \
		signoff run signoff/barnacle_qm.toml --early $(FLOW_RESULTS)/3_place.odb)

CHECK_FLOORPLAN := openroad -exit -no_splash -threads $(FLOW_CORES) scripts/check_floorplan.tcl

check-floorplan: place
	CHECK_DATABASE=$(FLOW_RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# the check must reject a placed design with one bank of row b unmirrored, and for that reason alone
check-floorplan-bad: place
	@CHECK_DATABASE=$(FLOW_RESULTS)/3_place.odb CHECK_EDIT=tests/cases/floorplan_flipped_bank.tcl \
		$(CHECK_FLOORPLAN) > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|floorplan check)" $(FLOW_WORK)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL orientation u_mem_pay4" $(FLOW_WORK)/check_floorplan_bad.log; then \
		echo "the floorplan check did not reject the unmirrored bank"; \
		exit 1; \
	fi; \
	echo "the floorplan check rejected the unmirrored bank, as it must"

pinout:
	python3 scripts/pinout.py flow/pads.tcl > doc/pinout.rst

# clock trees, routing and the final database
.PHONY: cts grt route final

CTS_INPUTS := $(FLOW_STAMPS)/place flow/connect.tcl flow/clock_fanout.tcl flow/clock_gates.tcl flow/pre_cts.tcl flow/macro_clock.tcl flow/clock_regions.tcl flow/reset_trees.tcl flow/post_cts.tcl constraints/flow.sdc constraints/common.sdc $(FLOW_SETTINGS)
GRT_INPUTS := $(FLOW_STAMPS)/cts flow/grt.tcl $(FLOW_SETTINGS)
ROUTE_INPUTS := $(FLOW_STAMPS)/grt $(FLOW_SETTINGS)
FINAL_INPUTS := $(FLOW_STAMPS)/route $(FLOW_SETTINGS)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS), \
		$(ORFS) clean_cts && \
		$(ORFS) do-cts)

grt: cts
	$(call run_stage,grt,$(GRT_INPUTS), \
		rm -f $(FLOW_RESULTS)/5_* && \
		$(ORFS) do-5_1_grt)

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS), \
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final: route
	$(call run_stage,final,$(FINAL_INPUTS), \
		rm -f $(FLOW_RESULTS)/6_* && \
		$(ORFS) do-finish && \
		$(ORFS) do-gds)

.PHONY: check-scan check-scan-bad scan-flush scan-flush-bad

CHECK_SCAN := CHECK_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	openroad -exit -no_splash -threads $(FLOW_CORES) scripts/check_scan.tcl
SCAN_CHAINS := $(FLOW_WORK)/scan_chains.txt

check-scan: place
	CHECK_DATABASE=$(FLOW_RESULTS)/3_place.odb CHECK_REPORT=$(SCAN_CHAINS) $(CHECK_SCAN) | tee $(FLOW_WORK)/check_scan.log; \
	exit $${PIPESTATUS[0]}

# the check must reject chain 0 without its lockup latch and chain 5 cut after its 700th register, each for
# that reason
check-scan-bad: place
	@CHECK_DATABASE=$(FLOW_RESULTS)/3_place.odb CHECK_EDIT=tests/cases/scan_missing_lockup.tcl \
		$(CHECK_SCAN) > $(FLOW_WORK)/check_scan_lockup.log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|scan check)" $(FLOW_WORK)/check_scan_lockup.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL chain 0: .*rx_clk to clk from .* without a lockup" $(FLOW_WORK)/check_scan_lockup.log; then \
		echo "the scan check did not reject the missing lockup"; \
		exit 1; \
	fi
	@CHECK_DATABASE=$(FLOW_RESULTS)/3_place.odb CHECK_EDIT=tests/cases/scan_cut_link.tcl \
		$(CHECK_SCAN) > $(FLOW_WORK)/check_scan_cut.log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|scan check)" $(FLOW_WORK)/check_scan_cut.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL chain 5: 700 registers .* 0 scan links after" $(FLOW_WORK)/check_scan_cut.log; then \
		echo "the scan check did not reject the cut chain"; \
		exit 1; \
	fi; \
	echo "the scan check rejected the missing lockup and the cut chain, as it must"

SCAN_FLUSH := python3 scripts/scan_flush.py $(FLOW_RESULTS)/3_place.odb $(SCAN_CHAINS)

scan-flush: check-scan
	$(SCAN_FLUSH) $(FLOW_WORK)/scan_flush --threads $(FLOW_CORES)

# the simulation must fail on the netlist with chain 5 cut, on that chain alone
scan-flush-bad: check-scan
	@$(SCAN_FLUSH) $(FLOW_WORK)/scan_flush_cut --threads $(FLOW_CORES) --edit tests/cases/scan_cut_link.tcl \
		> $(FLOW_WORK)/scan_flush_cut.log 2>&1; \
	status=$$?; \
	grep -E "^(chain|SCAN)" $(FLOW_WORK)/scan_flush_cut.log; \
	if [ $$status -eq 0 ] || [ "$$(tail -1 $(FLOW_WORK)/scan_flush_cut.log)" != "SCAN FAIL" ] || \
		! grep -q "^chain 5 .* measured -1 " $(FLOW_WORK)/scan_flush_cut.log || \
		[ $$(grep -c "^chain [0-7] .* mismatches 0 " $(FLOW_WORK)/scan_flush_cut.log) -ne 7 ]; then \
		echo "the scan simulation did not reject the cut chain"; \
		exit 1; \
	fi; \
	echo "the scan simulation rejected the cut chain, as it must"

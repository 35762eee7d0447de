# hand-off views of a finished build, written to build/views; VIEWS_BUILD names the build folder that they
# are taken from, build/ unless the make command names another
VIEWS_BUILD ?= $(CURDIR)/build
VIEWS := $(CURDIR)/build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_RESULTS = $(VIEWS_BUILD)/flow/results/ihp-sg13g2/barnacle_qm/eco
VIEWS_DATABASE = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF = $(VIEWS_RESULTS)/6_final.spef
VIEWS_MEMORY_LIB = $(VIEWS_BUILD)/flow/memory_lib
VIEWS_CORNERS := slow typ fast
VIEWS_THREADS := 4
VIEWS_ORFS = $(ORFS) WORK_HOME=$(VIEWS_WORK) NUM_CORES=$(VIEWS_THREADS) MEMORY_LIB_DIR=$(VIEWS_MEMORY_LIB) \
	VIEW_DATABASE=$(VIEWS_DATABASE)

# the GDS and the mode constraints that the sign-off configuration names
SIGNOFF_SETTINGS = python3 -c 'import tomllib; settings = tomllib.load(open("signoff/barnacle_qm.toml", "rb")); print($(1))'
VIEWS_GDS = $(VIEWS_BUILD)/$(patsubst build/%,%,$(shell $(call SIGNOFF_SETTINGS,settings["files"]["gds"])))
VIEWS_MODE_SDC = $(shell $(call SIGNOFF_SETTINGS," ".join(sdc for mode in settings["mode"] for sdc in mode["sdc"])))

.PHONY: views views-gds views-abstract views-netlists views-timing views-sdc bsdl pinout-view update-views \
	check-views check-views-bad

views: bsdl pinout-view views-gds views-abstract views-netlists views-timing views-sdc
	@$(MAKE) --no-print-directory check-views
	@cd $(VIEWS) && find . -path ./work -prune -o -type f -printf "%10s  %p\n" | sort -k2

# under make signoff the views wait for the finished layout
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
views: finish
endif

# $(1) the files that a view is made from
define require_inputs
	@for file in $(1); do \
		if [ ! -f $$file ] || [ ! -s $$file ]; then echo "views: $$file is missing or empty"; exit 1; fi; \
	done
endef

views-gds:
	$(call require_inputs,$(VIEWS_GDS))
	@mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $(VIEWS)/barnacle_qm.gds

views-abstract:
	$(call require_inputs,$(VIEWS_DATABASE))
	@mkdir -p $(VIEWS)
	rm -f $(VIEWS)/barnacle_qm.lef
	$(VIEWS_ORFS) CORNERS=typ VIEW_LEF=$(VIEWS)/barnacle_qm.lef \
		run RUN_SCRIPT=$(CURDIR)/scripts/abstract_lef.tcl RUN_LOG_NAME_STEM=abstract_lef
	$(call require_inputs,$(VIEWS)/barnacle_qm.lef)

views-netlists:
	$(call require_inputs,$(VIEWS_DATABASE) $(VIEWS_MEMORY_LIB)/*_typ_*.lib)
	@mkdir -p $(VIEWS)/netlist
	rm -f $(VIEWS)/netlist/*.v
	$(VIEWS_ORFS) CORNERS=typ VIEW_NETLIST=$(VIEWS)/netlist/barnacle_qm.v \
		VIEW_PHYSICAL_NETLIST=$(VIEWS)/netlist/barnacle_qm_physical.v \
		run RUN_SCRIPT=$(CURDIR)/scripts/netlists.tcl RUN_LOG_NAME_STEM=netlists
	$(call require_inputs,$(VIEWS)/netlist/barnacle_qm.v $(VIEWS)/netlist/barnacle_qm_physical.v)

# the timing models take the functional constraints without the board's driving cell, which a model must
# leave to the design that instantiates it; the same session writes the corner's SPEF, the extraction with
# its capacitance scaled (flow/rc_corners.tcl)
VIEWS_MODEL_SDC := $(VIEWS_WORK)/func_model.sdc

views-timing:
	$(call require_inputs,$(VIEWS_DATABASE) $(VIEWS_SPEF) $(VIEWS_MEMORY_LIB)/*.lib constraints/func.sdc constraints/common.sdc)
	@mkdir -p $(VIEWS_WORK) $(VIEWS)/lib $(VIEWS)/spef
	rm -f $(VIEWS)/lib/*.lib $(VIEWS)/spef/*.spef
	awk '/^source .*common\.sdc/ { while ((getline line < "constraints/common.sdc") > 0) if (line !~ /^set_driving_cell/) print line; next } { print }' \
		constraints/func.sdc > $(VIEWS_MODEL_SDC)
	@if grep -q "set_driving_cell\|common\.sdc" $(VIEWS_MODEL_SDC) || ! grep -q "^create_clock -name clk" $(VIEWS_MODEL_SDC); then \
		echo "views: $(VIEWS_MODEL_SDC) still names common.sdc or a driving cell, or has no core clock"; \
		exit 1; \
	fi
	ln -sfn $(VIEWS_SPEF) $(VIEWS_WORK)/barnacle_qm.spef
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_ORFS) CORNERS=$$corner VIEW_SDC=$(VIEWS_MODEL_SDC) VIEW_SPEF=$(VIEWS_WORK)/barnacle_qm.spef \
			VIEW_LIBERTY=$(VIEWS)/lib/barnacle_qm_$$corner.lib \
			run RUN_SCRIPT=$(CURDIR)/scripts/timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$$corner || exit 1; \
		mv $(VIEWS_WORK)/barnacle_qm.$$corner.spef $(VIEWS)/spef/barnacle_qm_$$corner.spef || exit 1; \
	done
	$(call require_inputs,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/lib/barnacle_qm_$(corner).lib $(VIEWS)/spef/barnacle_qm_$(corner).spef))

# each mode's file sources common.sdc from its own folder, so the shared file goes alongside
views-sdc:
	$(call require_inputs,$(VIEWS_MODE_SDC) constraints/common.sdc)
	@mkdir -p $(VIEWS)/sdc
	rm -f $(VIEWS)/sdc/*.sdc
	cp $(VIEWS_MODE_SDC) constraints/common.sdc $(VIEWS)/sdc/

# the boundary scan description, from the pad and boundary order in the script
bsdl:
	@mkdir -p $(VIEWS)
	python3 scripts/bsdl.py $(VIEWS)/barnacle_qm.bsd

pinout-view:
	@mkdir -p $(VIEWS)
	python3 scripts/pinout.py flow/pads.tcl > $(VIEWS)/pinout.rst

# the BSDL file and the pin order are committed; the sign-off rebuilt check compares them with the built ones
update-views: bsdl pinout-view
	@for pair in barnacle_qm.bsd:views/barnacle_qm.bsd pinout.rst:doc/pinout.rst; do \
		built=$(VIEWS)/$${pair%%:*}; committed=$${pair##*:}; \
		if ! cmp -s $$built $$committed; then cp $$built $$committed; echo "$$committed updated"; fi; \
	done

# the abstract read by openroad and the timing models by sta, each against the ports of the netlist view
VIEWS_CHECK_LEF = CHECK_VIEW=lef CHECK_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	CHECK_NETLIST=$(VIEWS)/netlist/barnacle_qm.v CHECK_DIE="$(DIE_AREA)" $(CHECK_OPENROAD) scripts/check_views.tcl
VIEWS_CHECK_LIBERTY = CHECK_VIEW=liberty CHECK_NETLIST=$(VIEWS)/netlist/barnacle_qm.v \
	sta -no_init -no_splash -exit scripts/check_views.tcl
VIEWS_BAD := $(CHECK_WORK)/views_bad

check-views:
	CHECK_LEF=$(VIEWS)/barnacle_qm.lef $(VIEWS_CHECK_LEF)
	CHECK_LIBERTY="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/lib/barnacle_qm_$(corner).lib)" $(VIEWS_CHECK_LIBERTY)

# the check must reject an abstract without the tdo pin and a slow model without rx_valid
check-views-bad:
	@mkdir -p $(VIEWS_BAD)
	sed '/^  PIN tdo$$/,/^  END tdo$$/d' $(VIEWS)/barnacle_qm.lef > $(VIEWS_BAD)/no_tdo.lef
	sed '/^    pin("rx_valid") {$$/,/^    }$$/d' $(VIEWS)/lib/barnacle_qm_slow.lib > $(VIEWS_BAD)/no_rx_valid.lib
	$(call expect_rejection,views_bad_lef,CHECK_LEF=$(VIEWS_BAD)/no_tdo.lef $(VIEWS_CHECK_LEF),^FAIL abstract: no pin tdo$$,the abstract without tdo)
	$(call expect_rejection,views_bad_liberty,CHECK_LIBERTY=$(VIEWS_BAD)/no_rx_valid.lib $(VIEWS_CHECK_LIBERTY),^FAIL timing model no_rx_valid.lib: no pin rx_valid$$,the timing model without rx_valid)

# every result is rebuilt from committed files; build/ may be a link to a cache folder
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci ci-flow check-design signoff-ci

help:
	@echo "make ci         the landing test: both revisions' sign-off function checks, flow to global placement, early sign-off"
	@echo "make sim        every bench run on the RTL"
	@echo "make hazards    the hazard bench (reset skew, line clock gaps) on the RTL; hazards-synth, hazards-final on the netlists"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make place      synthesis, floorplan and global placement"
	@echo "make signoff    the whole flow, seal ring and fill, the sign-off command and the own checks (hours)"
	@echo "make views      the hand-off views of the finished build, in build/views"

SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

# the function checks of release 1.0.1, then those of revision 2 on its patched copy
signoff-ci:
	@status=0; \
	signoff run signoff/barnacle_qm.toml --only $(SIGNOFF_FUNCTION) || status=1; \
	$(MAKE) --no-print-directory efci-source || status=1; \
	signoff run signoff/barnacle_qm_efci.toml --only $(SIGNOFF_FUNCTION) || status=1; \
	exit $$status

# the sign-off function checks run beside the flow, which takes FLOW_CORES threads
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory signoff-ci > build/signoff_ci.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-flow; status=$$?; \
	wait $$checks || status=1; \
	cat build/signoff_ci.log; \
	exit $$status

ci-flow: model-test place early check-floorplan check-floorplan-bad check-floorplan-pads-bad \
	check-utilization check-utilization-bad check-xcheck check-xcheck-rtl check-xcheck-bad \
	check-scan check-scan-bad check-scan-synchronizer-bad scan-flush scan-flush-bad jtag-bsdl-bad compare-builds-bad \
	check-efci-bsdl hazards

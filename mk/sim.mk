# testbench on the rtl: one build, then every run that design.json and the sign-off configuration's extra
# bench list

SIM_DIR := build/sim
SIM_PYTHON ?= python3
SIM_DESIGN := design.json
SIM_SIGNOFF := signoff/barnacle_qm.toml
SIM_PERIOD_NS := 10
SIM_THREADS ?= 4

SIM_KIT_IO := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
SIM_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_KIT_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_KIT_SRAM := $(SIM_KIT_SRAM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                $(SIM_KIT_SRAM_DIR)/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
                $(SIM_KIT_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SIM_KIT_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SIM_BENCH := tb/barnacle_tb_pkg.sv \
             tb/barnacle_scoreboard_pkg.sv \
             tb/barnacle_host_pkg.sv \
             tb/barnacle_tests_pkg.sv \
             tb/barnacle_line_driver.sv \
             tb/barnacle_cell_monitor.sv \
             tb/barnacle_frame_monitor.sv \
             tb/barnacle_jtag_driver.sv \
             tb/barnacle_macro_fault.sv \
             tb/barnacle_qm_tb.sv

SIM_RTL = $(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_INCLUDE = $(shell $(SIM_PYTHON) -c 'import json; print(" ".join("-I" + d for d in (json.load(open("$(SIM_DESIGN)")).get("inc") or [])))')

SIM_BINARY := $(SIM_DIR)/obj/Vbarnacle_qm_tb

.PHONY: sim sim-build

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_DESIGN) $(SIM_BENCH) $(shell test -f $(SIM_DESIGN) && $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
	@test -n "$(PDK_ROOT)" || { echo "sim: PDK_ROOT is not set"; exit 1; }
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module barnacle_qm_tb -Mdir $(SIM_DIR)/obj \
	  $(SIM_INCLUDE) $(SIM_KIT_IO) $(SIM_KIT_CELLS) $(SIM_KIT_SRAM) $(SIM_RTL) $(SIM_BENCH) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# a run passes when its last bench line is BENCH PASS and nothing failed
sim: $(SIM_BINARY)
	@$(SIM_PYTHON) -c 'import json, tomllib; \
	  [print(p) for p in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]; \
	  [print(p) for b in tomllib.load(open("$(SIM_SIGNOFF)", "rb")).get("extra_bench", []) for p in b["plusargs"]]' \
	  > $(SIM_DIR)/runs.txt
	@failed=0; start=$$(date +%s.%N); \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/$$name.log; \
	  run_start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && [ "$$(grep -E '^BENCH' $$log | tail -1)" = "$$(grep -vE '^- ' $$log | tail -1)" ] \
	     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    printf '%-32s pass  %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-32s FAIL  %6.2f s  %s\n' "$$name" "$$seconds" "$$log"; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done < $(SIM_DIR)/runs.txt; \
	total=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	printf 'all runs: %.1f s\n' "$$total"; \
	exit $$failed

# the jtag run against copies of the BSDL file that disagree with the chip; each must fail for its own reason
# $(1) case in tests/cases, $(2) line that the run must print, $(3) what the copy gets wrong
define expect_bsdl_rejection
	@$(SIM_BINARY) +test=jtag +bsdl=tests/cases/$(1).bsd +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$(1).log 2>&1; \
	grep -E "ERROR" $(SIM_DIR)/$(1).log; \
	if grep -q "^BENCH PASS" $(SIM_DIR)/$(1).log || ! grep -qE "$(strip $(2))" $(SIM_DIR)/$(1).log; then \
		echo "the jtag run did not reject $(strip $(3))"; \
		exit 1; \
	fi; \
	echo "the jtag run rejected $(strip $(3)), as it must"
endef

.PHONY: jtag-bsdl-bad

jtag-bsdl-bad: $(SIM_BINARY)
	$(call expect_bsdl_rejection,jtag_swapped_cells,ERROR BSDL: boundary cell 35 is cb_data\[7\],cb_data(6) and cb_data(7) exchanged)
	$(call expect_bsdl_rejection,jtag_wrong_idcode,ERROR IDCODE instruction reads 10b0c001. expected 20b0c001,an IDCODE of version 2)
	$(call expect_bsdl_rejection,jtag_short_boundary,ERROR boundary register has 43 cells. the BSDL gives 42,a boundary register of 42 cells)

# the bist fail run on the routed netlist, with the kit's cell, pad and macro models and a random start state
BIST_FAIL_NETLIST ?= $(ECO_RESULTS)/6_final.v
BIST_FAIL_DIR := $(SIM_DIR)/bist_fail_final
BIST_FAIL_BINARY := $(BIST_FAIL_DIR)/obj/Vbarnacle_qm_tb
BIST_FAIL_RUN := $(BIST_FAIL_BINARY) +test=bist_fail +period_ns=$(SIM_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+1

.PHONY: bist-fail-final bist-fail-final-bad bist-fail-netlist

# the binary is rebuilt when another netlist is named, which may be older than the binary
bist-fail-netlist:

$(BIST_FAIL_DIR)/netlist.txt: bist-fail-netlist
	@mkdir -p $(@D)
	@echo "$(abspath $(BIST_FAIL_NETLIST))" | cmp -s - $@ || echo "$(abspath $(BIST_FAIL_NETLIST))" > $@

# Verilator drives the delayed signals of $setuphold but not those of $recrem, which would hold every flop
# with a reset in reset, so the run's copy of the cell models names the recovery checks $setuphold. The copy
# also gives every flip-flop and latch output 100 ps, since in zero delay a macro or register on another clock
# leaf can otherwise sample a value that changed at the same edge (every macro then fails BIST).
BIST_FAIL_CELLS := $(BIST_FAIL_DIR)/sg13g2_stdcell.v

$(BIST_FAIL_CELLS): $(lastword $(SIM_KIT_CELLS)) mk/sim.mk
	@mkdir -p $(@D)
	echo "// generated by mk/sim.mk from the kit's sg13g2_stdcell.v" > $@
	sed -e 's/\$$recrem\b/$$setuphold/' -e 's/^\([[:space:]]*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' $< >> $@

# the kit's pad models make every pad inout, so the chip's input ports would count as driven (ASSIGNIN)
$(BIST_FAIL_BINARY): $(BIST_FAIL_DIR)/netlist.txt $(BIST_FAIL_NETLIST) $(BIST_FAIL_CELLS) $(SIM_BENCH)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module barnacle_qm_tb -Mdir $(BIST_FAIL_DIR)/obj \
	  $(SIM_KIT_IO) $(firstword $(SIM_KIT_CELLS)) $(BIST_FAIL_CELLS) $(SIM_KIT_SRAM) $(BIST_FAIL_NETLIST) $(SIM_BENCH) \
	  > $(BIST_FAIL_DIR)/build.log 2>&1 || { tail -40 $(BIST_FAIL_DIR)/build.log; exit 1; }

bist-fail-final: $(BIST_FAIL_BINARY)
	@log=$(BIST_FAIL_DIR)/bist_fail.log; \
	start=$$(date +%s.%N); \
	$(BIST_FAIL_RUN) > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E 'MBIST_STATUS|ERROR|^BENCH' $$log; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	  printf 'bist_fail on %s: pass, %.0f s\n' "$(BIST_FAIL_NETLIST)" "$$seconds"; \
	else \
	  printf 'bist_fail on %s: FAIL, %.0f s, %s\n' "$(BIST_FAIL_NETLIST)" "$$seconds" "$$log"; \
	  exit 1; \
	fi

# the descriptor memory also stuck, which no run expects, so every faulty bist must name it
bist-fail-final-bad: $(BIST_FAIL_BINARY)
	@log=$(BIST_FAIL_DIR)/bist_fail_bad.log; \
	$(BIST_FAIL_RUN) +unexpected_fault=desc > $$log 2>&1; \
	grep -E 'ERROR|^BENCH' $$log; \
	if grep -q '^BENCH PASS' $$log || [ "$$(grep -c 'ERROR bist: macro desc failed$$' $$log)" -ne 3 ]; then \
	  echo "the bist fail run did not report the descriptor memory failing in each of its three faulty runs"; \
	  exit 1; \
	fi; \
	echo "the bist fail run reported the unexpected descriptor memory fail three times, as it must"

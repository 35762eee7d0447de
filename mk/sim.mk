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

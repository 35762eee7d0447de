export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
export DESIGN_NAME = barnacle_qm
export DESIGN_NICKNAME = barnacle_qm
export PLATFORM = ihp-sg13g2

# sources from design.json unless the make command names others
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE ?= $(WORK_HOME)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000

# kit memories and corners
MEMORIES = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(KIT_DIR)/lef/$(memory).lef)
export ADDITIONAL_GDS = $(foreach memory,$(MEMORIES),$(KIT_DIR)/gds/$(memory).gds)

# the memories' views give A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair; the flow reads
# copies with 0.064 pF that make writes to build/flow/memory_lib
MEMORY_LIB_DIR = $(WORK_HOME)/memory_lib
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_LIB_DIR)/$(memory)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_LIB_DIR)/$(memory)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_LIB_DIR)/$(memory)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export CORNERS = slow fast

# wire resistance and capacitance per layer fitted to the extraction of a routed layout of this design
# (scripts/rc_fit.py), in place of the platform's values, whose Metal5 capacitance is half the
# extracted and whose wire resistance is five times it; each corner takes sign-off's capacitance factor
# of the extraction rules (1.12 slow, 0.88 fast)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_corners.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# flat synthesis merges equal registers across instances, which left one BIST pin register driving all
# thirteen macros; the memory wrappers keep their own hierarchy so that every macro keeps its pin
# registers (the slang frontend names each instance's module after its path)
WRAPPERS = sram_1024x64:pay0 sram_1024x64:pay1 sram_1024x64:pay2 sram_1024x64:pay3 sram_1024x64:pay4 \
	sram_1024x64:pay5 sram_1024x64:desc sram_1024x64:reas sram_1024x16:link \
	sram_512x64:look0 sram_512x64:look1 sram_512x64:look2 sram_512x64:look3
export SYNTH_KEEP_MODULES = $(foreach wrapper,$(WRAPPERS),$(word 1,$(subst :, ,$(wrapper)))$$$(DESIGN_NAME).u_core.u_mem_$(word 2,$(subst :, ,$(wrapper))))
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan: die from the south pad row, core height from 53% utilization (Floorplan, section Die)
export DIE_AREA = 0 0 4006 2957
export CORE_AREA = 360 362.88 3645.6 2600.64
export FOOTPRINT_TCL = $(FLOW_DIR)/pads.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export DONT_BUFFER_PORTS = 1

# placement
export PLACE_DENSITY = 0.55
export PRE_RESIZE_TCL = $(FLOW_DIR)/output_cells.tcl
# timing-driven, so that the placer weights the nets of the worst paths (off until the aa61a90 build, which
# left 318 fF nets on the worst path for the repair to buffer)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_opt.tcl

# clock tree and repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_CONSTRAINTS = $(PROJECT_ROOT)/constraints/flow.sdc

# global routing: the central channel's tracks, then repair on the routed lengths, since nets that
# cross the macro rows are longer than placement estimates
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

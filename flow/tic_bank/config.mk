export PLATFORM = asap7
export DESIGN_NAME = tic_bank
export DESIGN_NICKNAME = tic_bank

BANK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BANK_DIR)/../..)

# SOURCES
# The bank's RTL files are those that sign-off reads.
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/tic_bank.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tic_bank.sdc
export SDC_MODE = flow

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# CORNERS
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang

# Flat synthesis, because on one RTL it gave 18,751 cells against 23,355 with
# every module kept, and -54 ps against -142 ps after placement.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 937

# FLOORPLAN
# Outline and keep-outs as the bank floorplan notes derive them.
export DIE_AREA = 0 0 95.58 120.15
export CORE_AREA = 0.54 0.54 95.04 119.61
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(BANK_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# The buffers that synthesis puts on high fan-out nets (about 1,850) are
# removed before placement, which buffers again from the placed wires.
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export PLACE_DENSITY = 0.62
export SKIP_LAST_GASP = 1

# The placer's own congestion estimate saw 4.7% of its tiles overflow and
# spent four minutes on it, while global routing of the same placement found
# no overflow on M2 to M6.
export GPL_ROUTABILITY_DRIVEN = 0

# supply connections after repair
export POST_DETAIL_PLACE_TCL = $(BANK_DIR)/place.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(BANK_DIR)/place.tcl

# CLOCK TREE
# LVT BUFx12 alone, with the clock wires estimated on M5 (cts.tcl)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(BANK_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_DIR)/post_cts.tcl
export BANK_SDC = $(SDC_FILE)

# MARGINS
# Extracted after routing, the first routed bank read 49 ps worse in setup and
# 8 ps worse in hold than the flow's last estimate at global route, and nine
# pins broke the 320 ps slew limit, so repair aims past the limits by about that.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 15

# REPORTS
# The stock reports take a minute a stage; flow/lib/report_placed.tcl replaces them.
export SKIP_REPORT_METRICS = 1

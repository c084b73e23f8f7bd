export PLATFORM = asap7
export DESIGN_NAME = tic_icache
export DESIGN_NICKNAME = tic_icache

ICACHE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ICACHE_DIR)/../..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl

# SOURCES
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
                       tic_pkg.sv tic_icache.sv tic_reset_sync.sv tic_reset_distribution.sv tic_config.sv \
                       tic_request_steer.sv tic_request_column.sv tic_fill_port.sv tic_fill_column.sv \
                       tic_credit.sv tic_snoop_queue.sv tic_snoop_table.sv tic_miss_arbiter.sv \
                       tic_miss_column.sv tic_return_reduce.sv tic_return_column.sv tic_response.sv \
                       tic_scan_lockup.sv)
export SDC_FILE = $(ICACHE_DIR)/flow.sdc
export ICACHE_FUNC_SDC = $(PROJECT_ROOT)/constraints/tic_icache_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937

# BANK ABSTRACT
# BANK_LEF and BANK_LIB come from rules.mk: the bank flow's views, or a stand-in.
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)
export SYNTH_BLACKBOXES = tic_bank

# CORNER
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
include $(WORK_HOME)/geometry/geometry.mk
export ICACHE_GEOMETRY = $(WORK_HOME)/geometry/geometry.tcl
export ICACHE_PINS = $(WORK_HOME)/geometry/pins.tcl
export FOOTPRINT_TCL = $(ICACHE_DIR)/floorplan.tcl
export FASTROUTE_TCL = $(ICACHE_DIR)/setup.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(ICACHE_DIR)/pdn.tcl

# PLACEMENT
# Routability-driven placement inflates the port cells along the south edge until the regions leave them no
# room, and global placement then never converges. Congestion is judged at the first global route instead.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(ICACHE_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(ICACHE_DIR)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(ICACHE_DIR)/place.tcl

# The flow SDC sources the functional one, so a change there starts the flow again from synthesis.
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/clock_period.txt: $(ICACHE_FUNC_SDC)

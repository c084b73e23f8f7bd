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

# BANK VIEWS
# BANK_LEF, BANK_LIB (SS), BANK_FAST_LIB (FF) and BANK_GDS come from rules.mk: the bank flow's views, or
# a stand-in without a layout.
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)
export SYNTH_BLACKBOXES = tic_bank

# CORNERS
# Setup is repaired at SS and hold at FF, each with the bank's own view of that corner.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# strip: the 63-row south strip; north: 44 rows, with the fill's column registers in the north margin
export ICACHE_FLOORPLAN ?= north
# spine: each column's miss registers in the spine's middle rows, from the channel west of the column to the
# end of the bank's narrow pins; channel: in that channel, across the spine
export ICACHE_MISS_REGION ?= spine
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

# CLOCK TREE
# cts.tcl splits the clock into the strip, the spine and the bank clock pins, each with a tree of its own,
# and post_cts.tcl lines the three up against the banks' insertion delay before timing is repaired. The north
# floorplan adds a root for each column's registers in the north margin.
export PRE_CTS_TCL = $(ICACHE_DIR)/cts.tcl
ICACHE_ROOTS = clock_spine_0 clock_spine_1 clock_spine_2 clock_spine_3 clock_strip_0 clock_strip_1 clock_strip_2 clock_strip_3
ifeq ($(ICACHE_FLOORPLAN),north)
ICACHE_ROOTS += clock_north_0 clock_north_1 clock_north_2 clock_north_3
endif
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -clk_nets {$(ICACHE_ROOTS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ICACHE_DIR)/post_cts.tcl
export ICACHE_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# MARGINS
# Extracted after routing, top route 7 read 102 ps worse in setup than its global route stage's last
# estimate (-111.4 against -9.4 ps at SS): the return reduction's westward chain runs on 100 um M2 nets that
# carry 27 fF against 19 estimated, and the miss chain's to_west endpoints read 40 to 60 ps worse. The fill
# climbs and column buses carried up to 1.9 times their estimated capacitance (coupling inside their
# bundles; 8% more in all over the nets of 5 fF and more), and 334 pins broke the slew limit at a 10% margin,
# which took a timing ECO of 494 cells and a reroute of 2.5 hours. Repair aims past the limits by about
# that, as the bank's does, and global_route_post.tcl repairs slew once more on the stage's final route.
export SETUP_SLACK_MARGIN = 40
export SLEW_MARGIN = 25
export CAP_MARGIN = 25

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(ICACHE_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ICACHE_DIR)/global_route_post.tcl
# The banks' edge pins stand packed from 14.1 to 23.0 um east of each bank's west edge, six to a tile, and
# their nets climb over the near bank on M7, the only free layer there. At the pitch of release 1.0 (the
# default, ICACHE_M7_STRAPS = release: 10.8 um, offset 2.0 um) a strap pair stands inside that cluster in
# every column (x = 228.8 to 230.37 um over bank 2), and top route 8's first route kept overflow 1 in two
# tiles beside it after 30 rounds, so that route needs -allow_congestion. ICACHE_M7_STRAPS = gap sets the
# straps at a pitch of 11.52 um, offset 7.2 um, with a gap over every bank's pin cluster (pdn.tcl); top
# routes 11 and 12 reached overflow 0 on it, and its global route has no overflow allowance. It becomes the
# default once a top on it has passed sign-off (top route 12 stopped in its timing ECO).
export ICACHE_M7_STRAPS ?= release
ifeq ($(ICACHE_M7_STRAPS),gap)
export ICACHE_M7_PITCH = 11.52
export ICACHE_M7_OFFSET = 7.2
ICACHE_ROUTE_CONGESTION =
else ifeq ($(ICACHE_M7_STRAPS),release)
export ICACHE_M7_PITCH = 10.8
export ICACHE_M7_OFFSET = 2.0
ICACHE_ROUTE_CONGESTION = -allow_congestion
else
$(error ICACHE_M7_STRAPS is gap or release, not $(ICACHE_M7_STRAPS))
endif
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 $(strip $(ICACHE_ROUTE_CONGESTION) -verbose)
# The kit has no antenna rules and no diode cell, so the flow's antenna repair has nothing to do. After a
# route kept with overflow it also left no global route behind it (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
# setup.tcl writes the first route here, ahead of the stage's repair.
export ICACHE_ROUTE_DB = 5_1_grt_route.odb

# FINAL DATABASE AND GDS
# The kit has no layout of the SRAM macros, which the bank's GDS holds as empty cells, and a stand-in bank
# has none of its own, so the merge may leave those cells empty.
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = $(if $(BANK_GDS),fakeram.*,fakeram.*|tic_bank)
export PRE_FINAL_REPORT_TCL = $(ICACHE_DIR)/final_report.tcl

# REPORTS
# The stock reports take minutes a stage at the top; report_place.tcl and report_clock.tcl replace them.
export SKIP_REPORT_METRICS = 1

# The flow SDC sources the functional one, so a change there starts the flow again from synthesis.
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/clock_period.txt: $(ICACHE_FUNC_SDC)

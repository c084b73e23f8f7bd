ROOT := $(abspath $(CURDIR)/..)
BUILD ?= $(ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
ODB_PYTHON = openroad -python -no_splash -exit

# The platform sets DONT_USE_CELLS itself, so only the command line overrides it.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all
all: bank

# BANK
BANK_CONFIG = $(CURDIR)/tic_bank/config.mk
BANK_WORK = $(BUILD)/tic_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/tic_bank/base
BANK_PLACED = $(BANK_RESULTS)/3_place.odb
BANK_REPAIRED = $(BANK_RESULTS)/3_6_place_repair_timing.odb
BANK_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(BANK_CONFIG) \
            WORK_HOME=$(BANK_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
BANK_SLOW_LIBS = $$($(BANK_ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

.PHONY: bank bank-synth bank-floorplan bank-place bank-repair bank-report bank-checks bank-early bank-test bank-test-cases ci-bank clean-bank

# Each stage starts from the results of the one before it.
bank:
	$(MAKE) bank-synth
	$(MAKE) bank-floorplan
	$(MAKE) bank-place

bank-synth:
	$(BANK_ORFS) synth

bank-floorplan:
	$(BANK_ORFS) do-2_1_floorplan
	$(ODB_PYTHON) $(ROOT)/scripts/bank_scan.py swap $(BANK_RESULTS)/2_1_floorplan.odb
	$(ODB_PYTHON) $(ROOT)/scripts/place_bank_macros.py $(BANK_RESULTS)/2_1_floorplan.odb
	$(ODB_PYTHON) $(ROOT)/scripts/place_bank_pins.py $(BANK_RESULTS)/2_1_floorplan.odb
	$(BANK_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

bank-place:
	$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ODB_PYTHON) $(ROOT)/scripts/bank_scan.py stitch $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Setup repair stops at the worst 5% of the violating endpoints, because the
# rest wait for the RTL. Hold is repaired in full.
bank-repair:
	$(BANK_ORFS) do-3_6_place_repair_timing TNS_END_PERCENT=5
	$(MAKE) bank-report PLACED=$(BANK_REPAIRED) REPORT=$(BANK_WORK)/repaired.rpt

PLACED ?= $(BANK_PLACED)
REPORT ?= $(BANK_WORK)/placed.rpt
bank-report:
	LIBS="$(BANK_SLOW_LIBS)" PLACED=$(PLACED) SDC=$(ROOT)/constraints/tic_bank.sdc SDC_MODE=func \
	  REPORT=$(REPORT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/lib/report_placed.tcl

# Shift mode is judged by signoff --early alone: with scan_en held at 1,
# OpenSTA passes no clock edge through the clock gates and finds their
# registers unconstrained.
bank-checks:
	libs="$(BANK_SLOW_LIBS)"; \
	for mode in func flow; do \
	  LIBS="$$libs" PLACED=$(BANK_PLACED) SDC=$(ROOT)/constraints/tic_bank.sdc SDC_MODE=$$mode \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/lib/check_placed.tcl || exit 1; \
	done

bank-early:
	cd $(ROOT) && signoff run signoff/tic_bank.toml --early $(BANK_PLACED) --out build/signoff-ci/tic_bank.early

bank-test:
	cd $(ROOT) && $(ODB_PYTHON) tests/check_floorplan.py $(BANK_RESULTS)/2_floorplan.odb $(BANK_PLACED) $(BANK_CONFIG)

# Both checks must fail on the bad inputs in tests/cases.
bank-test-cases:
	! (cd $(ROOT) && $(ODB_PYTHON) tests/check_floorplan.py $(BANK_RESULTS)/2_floorplan.odb $(BANK_PLACED) \
	     tests/cases/tic_bank_bad.mk)
	$(ODB_PYTHON) $(ROOT)/tests/cases/break_bank_placement.py $(BANK_PLACED) $(BANK_WORK)/broken.odb
	! (cd $(ROOT) && $(ODB_PYTHON) tests/check_floorplan.py $(BANK_RESULTS)/2_floorplan.odb $(BANK_WORK)/broken.odb \
	     $(BANK_CONFIG))
	! (cd $(ROOT) && LIBS="$(BANK_SLOW_LIBS)" PLACED=$(BANK_PLACED) SDC=tests/cases/tic_bank_unmatched.sdc \
	     SDC_MODE=func openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/lib/check_placed.tcl)

ci-bank:
	$(MAKE) bank
	$(MAKE) bank-checks
	$(MAKE) bank-report
	$(MAKE) bank-early
	$(MAKE) bank-test

clean-bank:
	rm -rf $(BANK_WORK)

# TOP
-include tic_icache/rules.mk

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

.PHONY: bank bank-gds bank-cts bank-route bank-final bank-eco bank-views bank-views-check bank-views-update bank-synth bank-floorplan bank-place bank-repair bank-report bank-checks bank-early bank-test bank-test-cases ci-bank clean-bank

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

# Clock tree, routing and the final database, each stage from the database of the one before.
bank-gds: bank
	$(MAKE) bank-cts
	$(MAKE) bank-route
	$(MAKE) bank-final

bank-cts:
	$(BANK_ORFS) do-4_1_cts do-4_cts

bank-route:
	$(BANK_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The timing ECO works on the routed and filled copy, ahead of the final
# report: extraction, repair and reroute, and extraction again.
BANK_EXTRACT = $(BANK_ORFS) RUN_SCRIPT=$(CURDIR)/lib/extract.tcl EXTRACT_SDC=6_1_fill.sdc run
bank-final:
	$(BANK_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(MAKE) bank-eco
	$(BANK_ORFS) do-6_final.sdc do-6_report do-gds

bank-eco:
	rm -f $(BANK_RESULTS)/6_eco*
	$(BANK_EXTRACT) EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=$(BANK_RESULTS)/6_eco_before.spef RUN_LOG_NAME_STEM=6_eco_before
	test -f $(BANK_RESULTS)/6_eco_before.spef.done
	$(BANK_ORFS) RUN_SCRIPT=$(CURDIR)/lib/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco ECO_SPEF=$(BANK_RESULTS)/6_eco_before.spef \
	  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10 run
	test -f $(BANK_RESULTS)/6_eco.done
	$(BANK_EXTRACT) EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=$(BANK_RESULTS)/6_eco_after.spef RUN_LOG_NAME_STEM=6_eco_after
	test -f $(BANK_RESULTS)/6_eco_after.spef.done

include tic_bank/eco.mk

# VIEWS
# GDS, LEF, netlist, flow SDC and SPEF, and Liberty at each corner, each corner in a session of its own.
VIEWS = $(ROOT)/build/views
BANK_LIBS_OF = $$($(BANK_ORFS) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' ')

bank-views:
	mkdir -p $(VIEWS)
	cp $(BANK_RESULTS)/6_final.gds $(VIEWS)/tic_bank.gds
	cp $(BANK_RESULTS)/6_final.sdc $(VIEWS)/tic_bank.sdc
	for pair in SS:WC TT:TC FF:BC; do \
	  corner=$${pair%%:*}; \
	  case $$corner in SS) libs="$(call BANK_LIBS_OF,WC)";; TT) libs="$(call BANK_LIBS_OF,TC)";; \
	    FF) libs="$(call BANK_LIBS_OF,BC)";; esac; \
	  VIEW_DB=$(BANK_RESULTS)/6_final.odb VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_NAME=tic_bank \
	    VIEW_DIR=$(VIEWS) VIEW_LEF=$$([ $$corner = SS ] && echo 1 || echo 0) SDC_MODE=view \
	    VIEW_SPEF=$$([ $$corner = SS ] && echo $(VIEWS)/tic_bank.spef) \
	    VIEW_SDC=$(ROOT)/constraints/tic_bank.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/lib/write_views.tcl \
	    > $(VIEWS)/tic_bank_$$corner.log 2>&1 || { tail $(VIEWS)/tic_bank_$$corner.log; exit 1; }; \
	done

# The top is placed and routed against the views committed in views/tic_bank. The bank built again must
# give the same files, else the top was built on views of another bank.
COMMITTED_VIEWS = $(ROOT)/views/tic_bank
VIEW_FILES = tic_bank.lef tic_bank_SS.lib tic_bank_TT.lib tic_bank_FF.lib tic_bank_SS.latency tic_bank_TT.latency tic_bank_FF.latency

bank-views-check:
	for view in $(VIEW_FILES); do \
	  cmp $(VIEWS)/$$view $(COMMITTED_VIEWS)/$$view || { echo "$$view differs from the committed view"; exit 1; }; \
	done
	@echo "bank views: the same as views/tic_bank"

bank-views-update:
	mkdir -p $(COMMITTED_VIEWS)
	for view in $(VIEW_FILES); do cp $(VIEWS)/$$view $(COMMITTED_VIEWS)/$$view; done

# HAND-OFF
# Each level's GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF, and one
# plain SDC per sign-off mode, in build/handoff/DESIGN/LEVEL with a MANIFEST.
# Logs and the checks' own files go to build/handoff_work. The bank's views
# are written first, and the top's Liberty is timed with them.
HANDOFF = $(ROOT)/build/handoff
HANDOFF_WORK = $(ROOT)/build/handoff_work
TOP_RESULTS = $(BUILD)/tic_icache/results/asap7/tic_icache/base
RCX = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
HANDOFF_STA = sta -no_splash -exit -threads $(NUM_CORES)
# With scan_en held at 1 the kit's ICG passes no rising edge in OpenSTA, since
# the condition on its falling arc disables the default arc. The shift mode's
# budgets would then count from a mean without the gated registers. The SDC
# sessions read copies of the SEQ Liberty without that condition, as the
# sign-off times the gates, written by the project's one definition of the
# correction (scripts/gate_liberty.sh), which flat timing uses as well.
GATE_LIBERTY = $(ROOT)/scripts/gate_liberty.sh
HANDOFF_FILES = $(1).gds $(1).lef $(1).v $(1).spef $(foreach corner,SS TT FF,$(1)_$(corner).lib $(1)_$(corner).latency) \
                $(1)_func.sdc $(1)_shift.sdc

# handoff_views(level, results, design, extra Liberty with CORNER for the corner, view SDC, SDC with MODE for the mode)
define handoff_views
	@for input in $(2)/6_final.odb $(2)/6_final.gds $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(4))) \
	    $(5) $(foreach mode,func shift,$(subst MODE,$(mode),$(6))); do \
	  [ -s $$input ] || { echo "handoff: $$input is missing, so $(3) $(1) can't be handed off"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/$(3)/$(1) $(HANDOFF_WORK)/$(3)/$(1)
	mkdir -p $(HANDOFF)/$(3)/$(1) $(HANDOFF_WORK)/$(3)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(3)/$(1)/$(1).gds

	# Liberty and clock latency a corner, and the LEF, netlist and SPEF with SS
	for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(call BANK_LIBS_OF,WC)";; TT) libs="$(call BANK_LIBS_OF,TC)";; \
	    FF) libs="$(call BANK_LIBS_OF,BC)";; esac; \
	  spef=$(HANDOFF_WORK)/$(3)/$(1)/$(1)_$$corner.spef; [ $$corner = SS ] && spef=$(HANDOFF)/$(3)/$(1)/$(1).spef; \
	  VIEW_DB=$(2)/6_final.odb VIEW_LIBS="$$libs $(subst CORNER,$$corner,$(4))" VIEW_CORNER=$$corner VIEW_NAME=$(1) \
	    VIEW_DIR=$(HANDOFF)/$(3)/$(1) VIEW_LEF=$$([ $$corner = SS ] && echo 1 || echo 0) VIEW_SPEF=$$spef \
	    SDC_MODE=view VIEW_SDC=$(5) RCX_RULES=$(RCX) $(HANDOFF_OPENROAD) $(CURDIR)/lib/write_views.tcl \
	    > $(HANDOFF_WORK)/$(3)/$(1)/$(1)_$$corner.log 2>&1 || { tail $(HANDOFF_WORK)/$(3)/$(1)/$(1)_$$corner.log; exit 1; }; \
	done

	# The one extraction serves every corner, which the TT and FF sessions' own extractions confirm.
	sed '/^\*DATE /d' $(HANDOFF)/$(3)/$(1)/$(1).spef > $(HANDOFF_WORK)/$(3)/$(1)/$(1)_SS.spef
	for corner in TT FF; do \
	  sed -i '/^\*DATE /d' $(HANDOFF_WORK)/$(3)/$(1)/$(1)_$$corner.spef; \
	  cmp $(HANDOFF_WORK)/$(3)/$(1)/$(1)_SS.spef $(HANDOFF_WORK)/$(3)/$(1)/$(1)_$$corner.spef || \
	    { echo "handoff: the $$corner extraction differs from the SS one"; exit 1; }; \
	done
	rm -f $(HANDOFF_WORK)/$(3)/$(1)/*.spef

	# Liberty for the SDC, with the clock gates' condition taken out of the SEQ copies
	for lib in $(call BANK_LIBS_OF,WC) $(subst CORNER,SS,$(4)); do \
	  case $$lib in *_SEQ_*) copy=$(HANDOFF_WORK)/$(3)/$(1)/$$(basename $$lib .gz); \
	    $(GATE_LIBERTY) $$lib $$copy >&2 || exit 1; \
	    lib=$$copy;; esac; \
	  echo $$lib; \
	done > $(HANDOFF_WORK)/$(3)/$(1)/sdc_libs

	# One plain SDC a mode, read back in a fresh session
	for mode in func shift; do \
	  SDC_LIBS="$$(cat $(HANDOFF_WORK)/$(3)/$(1)/sdc_libs)" SDC_DB=$(2)/6_final.odb \
	    SDC_SPEF=$(HANDOFF)/$(3)/$(1)/$(1).spef SDC_MODE_NAME=$$mode SDC_SOURCE=$(subst MODE,$$mode,$(6)) \
	    SDC_OUT=$(HANDOFF)/$(3)/$(1)/$(1)_$$mode.sdc SDC_FIGURES=$(HANDOFF_WORK)/$(3)/$(1)/$(1)_$$mode.figures \
	    $(HANDOFF_OPENROAD) $(CURDIR)/lib/write_sdc.tcl \
	    > $(HANDOFF_WORK)/$(3)/$(1)/$(1)_$$mode.sdc.log 2>&1 || { tail $(HANDOFF_WORK)/$(3)/$(1)/$(1)_$$mode.sdc.log; exit 1; }; \
	  $(call handoff_round_trip,$(1),$(3),$$mode,$(HANDOFF)/$(3)/$(1)/$(1)_$$mode.sdc,$(HANDOFF_WORK)/$(3)/$(1)/$(1)_$$mode.round_trip) \
	    || exit 1; \
	done

	python3 $(ROOT)/scripts/handoff_manifest.py $(HANDOFF)/$(3)/$(1) $(call HANDOFF_FILES,$(1))
endef

# handoff_round_trip(level, design, mode, SDC, stem of the check's own files)
handoff_round_trip = HANDOFF_DESIGN=$(1) HANDOFF_LIBS="$$(cat $(HANDOFF_WORK)/$(2)/$(1)/sdc_libs)" \
  HANDOFF_NETLIST=$(HANDOFF)/$(2)/$(1)/$(1).v HANDOFF_SDC=$(4) HANDOFF_SPEF=$(HANDOFF)/$(2)/$(1)/$(1).spef \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/$(2)/$(1)/$(1)_$(3).figures HANDOFF_REWRITTEN=$(5).sdc \
  $(HANDOFF_STA) $(ROOT)/tests/check_handoff_sdc.tcl > $(5).log 2>&1; \
  status=$$?; grep -e '^PASS' -e '^FAIL' -e '^ERROR' -e '^Warning' -e '^Error' -e '^  ' $(5).log; [ $$status -eq 0 ] && grep -q '^PASS:' $(5).log

.PHONY: handoff handoff-bank handoff-top handoff-eco handoff-bank-eco handoff-top-eco handoff-bad-sdc
handoff:
	$(MAKE) handoff-bank
	$(MAKE) handoff-top
	$(MAKE) handoff-eco

handoff-bank:
	$(call handoff_views,tic_bank,$(BANK_RESULTS),frozen,,$(ROOT)/constraints/tic_bank.sdc,$(ROOT)/constraints/tic_bank.sdc)

# The top's SDC is one file a mode.
handoff-top:
	$(call handoff_views,tic_icache,$(TOP_RESULTS),frozen,$(HANDOFF)/frozen/tic_bank/tic_bank_CORNER.lib,$(ROOT)/constraints/tic_icache_func.sdc,$(ROOT)/constraints/tic_icache_MODE.sdc)

# The ECO levels, from their own final databases, with the frozen constraints
HANDOFF_ECO_BANK = $(ROOT)/build/eco/flow/tic_bank/results/asap7/tic_bank/base
HANDOFF_ECO_TOP = $(ROOT)/build/eco/flow/tic_icache/results/asap7/tic_icache/base
handoff-eco:
	$(MAKE) handoff-bank-eco
	$(MAKE) handoff-top-eco

handoff-bank-eco:
	$(call handoff_views,tic_bank,$(HANDOFF_ECO_BANK),eco,,$(ROOT)/constraints/tic_bank.sdc,$(ROOT)/constraints/tic_bank.sdc)

handoff-top-eco:
	$(call handoff_views,tic_icache,$(HANDOFF_ECO_TOP),eco,$(HANDOFF)/eco/tic_bank/tic_bank_CORNER.lib,$(ROOT)/constraints/tic_icache_func.sdc,$(ROOT)/constraints/tic_icache_MODE.sdc)

# The round trip must fail on the frozen bank's func SDC with one reference
# pin renamed, which does not read, and with one budget changed, which reads
# but times differently.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-bad-sdc:
	test -s $(HANDOFF)/frozen/tic_bank/tic_bank_func.sdc
	test -s $(HANDOFF_WORK)/frozen/tic_bank/tic_bank_func.figures
	mkdir -p $(HANDOFF_BAD)
	for case in handoff_bad_reference handoff_bad_budget; do \
	  sed -f $(ROOT)/tests/cases/$$case.sed $(HANDOFF)/frozen/tic_bank/tic_bank_func.sdc > $(HANDOFF_BAD)/$$case.sdc; \
	  ! cmp -s $(HANDOFF)/frozen/tic_bank/tic_bank_func.sdc $(HANDOFF_BAD)/$$case.sdc || { echo "$$case changed nothing"; exit 1; }; \
	  $(call handoff_round_trip,tic_bank,frozen,func,$(HANDOFF_BAD)/$$case.sdc,$(HANDOFF_BAD)/$$case.round_trip); \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL:' $(HANDOFF_BAD)/$$case.round_trip.log; then \
	    echo "$$case: the round trip did not fail on its bad input"; exit 1; fi; \
	  echo "$$case: fails on its bad input, as it must"; \
	done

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

# must_fail(case, log folder, command): the check must fail on its bad input
# with its own verdict, exit status 1 and a FAIL: line. A check that cannot run
# (a missing database, an exception, an abort) exits otherwise, and the case
# then fails.
define must_fail
	@mkdir -p $(2)
	@status=0; $(3) > $(2)/$(1).log 2>&1 || status=$$?; \
	grep -e '^FAIL:' -e '^ERROR' -e 'Error' -e 'Traceback' $(2)/$(1).log | head -n 20; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL:' $(2)/$(1).log; then \
	  echo "$(1): the check did not fail on its bad input (exit status $$status, $(2)/$(1).log)"; exit 1; fi; \
	echo "$(1): fails on its bad input, as it must"
endef

# Both checks must fail on the bad inputs in tests/cases.
bank-test-cases:
	$(call must_fail,bad_floorplan_settings,$(BANK_WORK)/cases,cd $(ROOT) && $(ODB_PYTHON) tests/check_floorplan.py \
	  $(BANK_RESULTS)/2_floorplan.odb $(BANK_PLACED) tests/cases/tic_bank_bad.mk)
	$(ODB_PYTHON) $(ROOT)/tests/cases/break_bank_placement.py $(BANK_PLACED) $(BANK_WORK)/broken.odb
	$(call must_fail,bad_floorplan_placement,$(BANK_WORK)/cases,cd $(ROOT) && $(ODB_PYTHON) tests/check_floorplan.py \
	  $(BANK_RESULTS)/2_floorplan.odb $(BANK_WORK)/broken.odb $(BANK_CONFIG))
	$(call must_fail,bad_placed_sdc,$(BANK_WORK)/cases,cd $(ROOT) && LIBS="$(BANK_SLOW_LIBS)" PLACED=$(BANK_PLACED) \
	  SDC=tests/cases/tic_bank_unmatched.sdc SDC_MODE=func \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(CURDIR)/lib/check_placed.tcl)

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

TIMING_WORK = build/timing
TIMING_BANK = build/flow/tic_bank/results/asap7/tic_bank/base
TIMING_TOP = build/flow/tic_icache/results/asap7/tic_icache/base
TIMING_OPENROAD = timeout 1h openroad -no_init -no_splash -exit -threads 2
TIMING_STA = timeout 2h sta -no_splash -threads 2 -exit
TIMING_CORNERS = SS FF

.PHONY: check-clock-tree check-clock-tree-bank check-clock-tree-top check-bad-clock-tree flat-timing \
	flat-timing-eco flat-timing-bad flat-timing-bad-gate flat-timing-estimate check-gate-liberty

# CLOCK TREE AT PORT REGISTERS
# The final database with the sign-off's extracted parasitics once they exist,
# else the clock-tree database with wires estimated from placement.
CLOCK_BANK_ODB ?= $(firstword $(wildcard $(TIMING_BANK)/6_final.odb) $(TIMING_BANK)/4_cts.odb)
CLOCK_TOP_ODB ?= $(firstword $(wildcard $(TIMING_TOP)/6_final.odb) $(TIMING_TOP)/4_cts.odb)
CLOCK_BANK_SPEF = $(if $(findstring 6_final,$(CLOCK_BANK_ODB)),$(wildcard build/signoff/tic_bank/parasitics/$(1).spef))
CLOCK_TOP_SPEF = $(if $(findstring 6_final,$(CLOCK_TOP_ODB)),$(wildcard build/signoff/tic_icache/parasitics/$(1).spef))
CLOCK_BANK_VIEW ?= build/views/tic_bank_$(1).lib

# One corner a session
define clock_tree_run
	@mkdir -p $(TIMING_WORK)/clock
	CLOCK_ODB=$(2) CLOCK_SDC=$(3) CLOCK_CORNER=$(4) CLOCK_SPEF=$(5) CLOCK_BLOCK_VIEWS="$(6)" \
	  $(TIMING_OPENROAD) tests/check_clock_tree.tcl > $(TIMING_WORK)/clock/$(1)_$(4).log 2>&1; \
	  status=$$?; grep -v -e '^\[INFO' -e '^ *[A-Za-z0-9_]*ASAP7_75t' -e '^ *fakeram' $(TIMING_WORK)/clock/$(1)_$(4).log; \
	  exit $$status
endef

check-clock-tree: check-clock-tree-bank check-clock-tree-top

check-clock-tree-bank: $(addprefix check-clock-tree-bank-,$(TIMING_CORNERS))

check-clock-tree-top: $(addprefix check-clock-tree-top-,$(TIMING_CORNERS))

check-clock-tree-bank-%:
	$(call clock_tree_run,bank,$(CLOCK_BANK_ODB),constraints/tic_bank.sdc,$*,$(call CLOCK_BANK_SPEF,$*),)

# At the top the banks' clock pins are sinks too, with the insertion that their view gives.
check-clock-tree-top-%:
	$(call clock_tree_run,top,$(CLOCK_TOP_ODB),constraints/tic_icache_func.sdc,$*,$(call CLOCK_TOP_SPEF,$*),tic_bank=$(call CLOCK_BANK_VIEW,$*))

# BAD INPUTS
# Each must end in the check's own verdict (exit status 1), not in a failure to run (2).
define timing_must_fail
	@status=0; $(2) > $(TIMING_WORK)/$(1).log 2>&1 || status=$$?; \
	grep -v -e '^\[INFO' -e '^ *[A-Za-z0-9_]*ASAP7_75t' -e '^ *fakeram' -e '^Warning' $(TIMING_WORK)/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL:" $(TIMING_WORK)/$(1).log; then \
	  echo "$(1): the check did not fail on its bad input (exit status $$status)"; exit 1; fi; \
	echo "$(1): fails on its bad input, as it must"
endef

# The register behind ret_valid gets its clock through eight extra buffers.
check-bad-clock-tree:
	@mkdir -p $(TIMING_WORK)/cases
	CASE_ODB=$(TIMING_BANK)/4_cts.odb CASE_OUT=$(TIMING_WORK)/cases/bank_delayed_clock.odb \
	  $(TIMING_OPENROAD) tests/cases/delay_port_register_clock.tcl > $(TIMING_WORK)/cases/bank_delayed_clock.log 2>&1
	$(call timing_must_fail,bad_clock_tree,CLOCK_ODB=$(TIMING_WORK)/cases/bank_delayed_clock.odb \
	  CLOCK_SDC=constraints/tic_bank.sdc CLOCK_CORNER=SS $(TIMING_OPENROAD) tests/check_clock_tree.tcl)

# CLOCK GATES' CORRECTION
# scripts/gate_liberty.sh on the SS RVT SEQ file: with its copy a register
# behind an ICG is clocked with scan_en at 1, and with the file as installed it
# is not, so the case must fail there.
GATE_SEQ = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
GATE_STA = timeout 10m sta -no_splash -threads 1 -exit

check-gate-liberty:
	@mkdir -p $(TIMING_WORK)/gate
	scripts/gate_liberty.sh $(GATE_SEQ) $(TIMING_WORK)/gate/$(notdir $(GATE_SEQ))
	GATE_LIBERTY=$(TIMING_WORK)/gate/$(notdir $(GATE_SEQ)) $(GATE_STA) tests/check_gate_liberty.tcl \
	  > $(TIMING_WORK)/gate/corrected.log 2>&1; status=$$?; grep -v '^Warning' $(TIMING_WORK)/gate/corrected.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS:' $(TIMING_WORK)/gate/corrected.log
	$(call timing_must_fail,bad_gate_liberty,GATE_LIBERTY=$(GATE_SEQ) $(GATE_STA) tests/check_gate_liberty.tcl)

# FLAT TIMING
# The sign-off's outputs of both levels: layout/final.v and parasitics/CORNER.spef.
FLAT_TOP ?= build/signoff/tic_icache
FLAT_BANK ?= build/signoff/tic_bank
FLAT_MODES ?= func shift

# Every mode and corner runs, and the target fails after the last if any failed.
flat-timing:
	@mkdir -p $(TIMING_WORK)/flat
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(TIMING_CORNERS); do \
	  log=$(TIMING_WORK)/flat/$${mode}_$${corner}.log; start=$$(date +%s); \
	  FLAT_TOP=$(FLAT_TOP) FLAT_BANK=$(FLAT_BANK) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    $(TIMING_STA) tests/flat_timing.tcl > $$log 2>&1; status=$$?; \
	  grep -v '^Warning' $$log; echo "flat timing $$mode $$corner: exit status $$status, $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; exit $$failed

# The ECO levels, from their own sign-off runs, logged apart
flat-timing-eco:
	$(MAKE) flat-timing FLAT_TOP=build/signoff/tic_icache_eco FLAT_BANK=build/signoff/tic_bank_eco \
	  TIMING_WORK=build/timing/eco

# Setup at half the period's uncertainty
flat-timing-bad:
	@mkdir -p $(TIMING_WORK)
	$(call timing_must_fail,bad_flat_timing,FLAT_TOP=$(FLAT_TOP) FLAT_BANK=$(FLAT_BANK) FLAT_MODE=func FLAT_CORNER=SS \
	  FLAT_SDC=tests/cases/flat_tight_clock.sdc $(TIMING_STA) tests/flat_timing.tcl)

# Shift mode with the kit's SEQ Liberty as installed, whose clock gates pass no
# edge with scan_en at 1: the registers behind them must fail the run untimed.
flat-timing-bad-gate:
	@mkdir -p $(TIMING_WORK)
	$(call timing_must_fail,bad_flat_gate,FLAT_TOP=$(FLAT_TOP) FLAT_BANK=$(FLAT_BANK) FLAT_MODE=shift FLAT_CORNER=SS \
	  FLAT_GATE_FIX=0 $(TIMING_STA) tests/flat_timing.tcl)

# Stand-ins for the sign-off's outputs, from the latest placed or clock-tree
# databases with parasitics estimated from placement:
# make flat-timing FLAT_TOP=build/timing/estimate/tic_icache FLAT_BANK=build/timing/estimate/tic_bank
TIMING_ESTIMATE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_32x46.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x34.lib
TIMING_ESTIMATE_BANK ?= $(lastword $(wildcard $(TIMING_BANK)/3_place.odb $(TIMING_BANK)/4_cts.odb))
TIMING_ESTIMATE_TOP ?= $(lastword $(wildcard $(TIMING_TOP)/3_3_place_gp.odb $(TIMING_TOP)/3_place.odb $(TIMING_TOP)/4_cts.odb))
TIMING_ESTIMATE_VIEW ?= $(firstword $(wildcard build/views/tic_bank_SS.lib $(TIMING_BANK)/tic_bank_slow.lib \
	build/flow/tic_icache/standin/tic_bank_slow.lib))

flat-timing-estimate:
	@mkdir -p $(TIMING_WORK)/estimate
	TIMING_LIBS="$(TIMING_ESTIMATE_LIBS)" TIMING_ODB=$(TIMING_ESTIMATE_BANK) TIMING_OUT=$(TIMING_WORK)/estimate/tic_bank \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(TIMING_OPENROAD) tests/flat_timing_estimate.tcl \
	  > $(TIMING_WORK)/estimate/tic_bank.log 2>&1
	TIMING_LIBS="$(TIMING_ESTIMATE_LIBS) $(TIMING_ESTIMATE_VIEW)" TIMING_ODB=$(TIMING_ESTIMATE_TOP) \
	  TIMING_OUT=$(TIMING_WORK)/estimate/tic_icache PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TIMING_OPENROAD) tests/flat_timing_estimate.tcl > $(TIMING_WORK)/estimate/tic_icache.log 2>&1
	tail -n 1 $(TIMING_WORK)/estimate/tic_bank.log $(TIMING_WORK)/estimate/tic_icache.log

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
CHECKS_ODB_PYTHON = openroad -python -no_splash -exit
CHECKS_WORK = build/checks
CHECKS_BANK = build/flow/tic_bank/results/asap7/tic_bank/base
CHECKS_TOP = build/flow/tic_icache/results/asap7/tic_icache/base

# The final database once there is one, else the placed one
CHECKS_BANK_FLOORPLAN ?= $(CHECKS_BANK)/2_floorplan.odb
CHECKS_BANK_LAYOUT ?= $(firstword $(wildcard $(CHECKS_BANK)/6_final.odb) $(CHECKS_BANK)/3_place.odb)
CHECKS_TOP_FLOORPLAN ?= $(CHECKS_TOP)/2_floorplan.odb
CHECKS_TOP_LAYOUT ?= $(firstword $(wildcard $(CHECKS_TOP)/6_final.odb) $(CHECKS_TOP)/3_place.odb)
CHECKS_BANK_NETLIST ?= $(CHECKS_BANK)/1_2_yosys.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP)/1_2_yosys.v

.PHONY: checks check-reset-x check-reset-x-rtl check-reset-x-bank check-reset-x-top check-slvt check-utilization \
	check-channels check-scan check-scan-bank check-scan-top check-bad-inputs check-bad-reset-x \
	check-bad-reset-x-credit check-bad-reset-x-netlist check-bad-reset-x-bank check-bad-slvt check-bad-utilization \
	check-bad-channels check-bad-scan

checks: check-reset-x check-slvt check-utilization check-channels check-scan

# The RTL, the bank netlist inside the top's RTL, then the top netlist with the bank netlist
check-reset-x: check-reset-x-rtl check-reset-x-bank check-reset-x-top

check-reset-x-rtl:
	$(PYTHON) tests/check_reset_x.py --work $(CHECKS_WORK)/reset_x

check-reset-x-bank:
	$(PYTHON) tests/check_reset_x.py --bank-netlist $(CHECKS_BANK_NETLIST) --work $(CHECKS_WORK)/reset_x_bank

check-reset-x-top:
	$(PYTHON) tests/check_reset_x.py --top-netlist $(CHECKS_TOP_NETLIST) --bank-netlist $(CHECKS_BANK_NETLIST) \
	  --work $(CHECKS_WORK)/reset_x_top

# The bank alone, then the whole cache with the bank counted in all eight places
check-slvt:
	$(CHECKS_ODB_PYTHON) tests/check_slvt.py $(CHECKS_BANK_LAYOUT)
	$(CHECKS_ODB_PYTHON) tests/check_slvt.py $(CHECKS_TOP_LAYOUT) $(CHECKS_BANK_LAYOUT)

check-utilization:
	$(CHECKS_ODB_PYTHON) tests/check_utilization.py $(CHECKS_BANK_FLOORPLAN)

check-channels:
	$(CHECKS_ODB_PYTHON) tests/check_channels.py $(CHECKS_TOP_FLOORPLAN)

check-scan: check-scan-bank check-scan-top

check-scan-bank:
	$(PYTHON) tests/check_scan.py --odb $(CHECKS_BANK_LAYOUT) --work $(CHECKS_WORK)/scan_bank

check-scan-top:
	$(PYTHON) tests/check_scan.py --odb $(CHECKS_TOP_LAYOUT) --odb $(CHECKS_BANK_LAYOUT) --work $(CHECKS_WORK)/scan_top

# BAD INPUTS
# Each check must fail on its bad input with its own verdict (exit status 1),
# not because it could not run (exit status 2).
define checks_must_fail
	@mkdir -p $(CHECKS_WORK)
	@status=0; $(2) > $(CHECKS_WORK)/$(1).log 2>&1 || status=$$?; cat $(CHECKS_WORK)/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL:" $(CHECKS_WORK)/$(1).log; then \
	  echo "$(1): the check did not fail on its bad input (exit status $$status)"; exit 1; fi; \
	echo "$(1): fails on its bad input, as it must"
endef

check-bad-inputs: check-bad-reset-x check-bad-slvt check-bad-utilization check-bad-channels check-bad-scan

# The fill credit counter without reset, in the RTL and in the top netlist, and the bank's miss
# request register without reset, which the top's RTL does not show at its pins. Each run must
# name the register's output, whatever else the netlists leave unknown.
check-bad-reset-x: check-bad-reset-x-credit check-bad-reset-x-netlist check-bad-reset-x-bank

check-bad-reset-x-credit:
	$(call checks_must_fail,bad_reset_x,$(PYTHON) tests/check_reset_x.py --edit rtl/tic_credit.sv \
	  tests/cases/bad_reset_x_credit.sed --work $(CHECKS_WORK)/reset_x_bad)
	$(call reset_x_names,bad_reset_x,fill_credit)

check-bad-reset-x-netlist:
	$(call checks_must_fail,bad_reset_x_netlist,$(PYTHON) tests/check_reset_x.py \
	  --top-netlist $(CHECKS_TOP_NETLIST) --bank-netlist $(CHECKS_BANK_NETLIST) \
	  --edit $(CHECKS_TOP_NETLIST) tests/cases/bad_reset_x_credit_netlist.sed --work $(CHECKS_WORK)/reset_x_bad_netlist)
	$(call reset_x_names,bad_reset_x_netlist,fill_credit)

check-bad-reset-x-bank:
	$(call checks_must_fail,bad_reset_x_bank,$(PYTHON) tests/check_reset_x.py --edit rtl/tic_bank_miss.sv \
	  tests/cases/bad_reset_x_miss_valid.sed --work $(CHECKS_WORK)/reset_x_bad_bank)
	$(call reset_x_names,bad_reset_x_bank,bank 0 miss_valid)

define reset_x_names
	@grep -q "^RESET_X unknown $(2):" $(CHECKS_WORK)/$(1).log || \
	  { echo "$(1): $(2) was not reported unknown"; exit 1; }
endef

check-bad-slvt:
	$(call checks_must_fail,bad_slvt,$(PYTHON) tests/check_slvt.py tests/cases/bad_slvt_share.v)

check-bad-utilization:
	$(call checks_must_fail,bad_utilization,$(CHECKS_ODB_PYTHON) tests/check_utilization.py \
	  tests/cases/bad_utilization.def)

check-bad-channels:
	$(call checks_must_fail,bad_channels,$(CHECKS_ODB_PYTHON) tests/check_channels.py \
	  tests/cases/bad_channel_width.def --lef tests/cases/tic_bank_outline.lef)

# One flop of chain 5 loses its scan input
check-bad-scan:
	$(call checks_must_fail,bad_scan,$(PYTHON) tests/check_scan.py --odb $(CHECKS_BANK_LAYOUT) --cut 5 \
	  --work $(CHECKS_WORK)/scan_bad)

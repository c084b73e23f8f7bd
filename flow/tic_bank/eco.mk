# FUNCTIONAL ECO OF THE BANK
# The patched RTL is synthesized with the frozen bank's settings, its changed
# cones are copied into a copy of the frozen bank's final database, and the
# result is placed, routed, repaired against extracted parasitics and written
# as a final database of its own. The frozen build is only read.
ECO_SRC ?= $(ROOT)/build/eco/src
ECO_RTL ?= $(if $(wildcard $(ECO_SRC)/rtl),$(ECO_SRC)/rtl,$(ECO_SRC))
ECO_DESIGN = $(firstword $(wildcard $(ECO_SRC)/designs/tic_bank.json) $(ROOT)/designs/tic_bank.json)
ECO_VERILOG = $(patsubst rtl/%,$(ECO_RTL)/%,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))

ECO_WORK ?= $(ROOT)/build/eco/flow/tic_bank
ECO_RESULTS = $(ECO_WORK)/results/asap7/tic_bank/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/tic_bank/base
ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(BANK_CONFIG) \
           WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ECO_EXTRACT = $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/lib/extract.tcl EXTRACT_SDC=6_1_fill.sdc run

# The specification's limit on new and changed instances of the bank
ECO_LIMIT_PERCENT ?= 3

.PHONY: bank-eco-gds bank-eco-synth bank-eco-apply bank-eco-timing bank-eco-repair bank-eco-final bank-eco-count bank-eco-count-case \
        bank-eco-except bank-eco-except-case

bank-eco-gds:
	$(MAKE) bank-eco-synth
	$(MAKE) bank-eco-apply
	$(MAKE) bank-eco-timing
	$(MAKE) bank-eco-final
	$(MAKE) bank-eco-count

bank-eco-synth:
	test -f $(ECO_RTL)/tic_bank.sv
	$(ECO_ORFS) VERILOG_FILES='$(ECO_VERILOG)' do-yosys-canonicalize do-yosys
	test -s $(ECO_RESULTS)/1_2_yosys.v

# The cones are found from the two synthesized netlists and the frozen final
# database, and eco.tcl replays the edits inside an incremental routing session.
bank-eco-apply:
	mkdir -p $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/5_route.sdc
	cp $(BANK_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_frozen.odb
	cp $(BANK_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_frozen.sdc
	$(ODB_PYTHON) $(ROOT)/scripts/eco_cones.py --frozen $(BANK_RESULTS)/1_2_yosys.v \
	  --patched $(ECO_RESULTS)/1_2_yosys.v --database $(ECO_RESULTS)/6_0_frozen.odb \
	  --sdc $(ECO_RESULTS)/6_0_frozen.sdc --liberty $(BANK_SLOW_LIBS) \
	  --edits $(ECO_RESULTS)/6_0_patch.tcl --report $(ECO_REPORTS)/6_0_patch.rpt
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/tic_bank/eco.tcl RUN_LOG_NAME_STEM=6_0_patch ECO_STEP=patch \
	  ECO_EDITS=$(ECO_RESULTS)/6_0_patch.tcl run
	test -f $(ECO_RESULTS)/6_0_patch.done
	test -s $(ECO_RESULTS)/6_0_patch_cells.txt
	cp $(ECO_RESULTS)/6_0_frozen.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_frozen.sdc $(ECO_RESULTS)/5_route.sdc

# The frozen bank's timing ECO, with its margins, on the patched database. It
# keeps the port budgets' reference register of the frozen bank's SDC, as the
# frozen bank's own ECO does; the top chooses it again on each extraction
# (lib/reference_pin.tcl).
# Nets on paths within 25 ps of setup or 10 ps of hold lose their wires ahead
# of it (eco.tcl). The patch's change list has every cell but its own locked
# there. A second pass repairs on the extraction after the first one's
# reroute, only where a limit is still broken, since the first times its new
# nets without their wires.
bank-eco-timing:
	rm -f $(ECO_RESULTS)/6_eco* $(ECO_REPORTS)/6_eco*_drc*.rpt
	$(ECO_EXTRACT) EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=$(ECO_RESULTS)/6_eco_before.spef RUN_LOG_NAME_STEM=6_eco_before
	test -f $(ECO_RESULTS)/6_eco_before.spef.done
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/tic_bank/eco.tcl RUN_LOG_NAME_STEM=6_eco_free ECO_STEP=free \
	  ECO_SPEF=$(ECO_RESULTS)/6_eco_before.spef ECO_FREE_SETUP=25 ECO_FREE_HOLD=10 run
	test -f $(ECO_RESULTS)/6_eco_free.done
	$(MAKE) bank-eco-repair

# The repair passes alone, from the freed database and its extraction
bank-eco-repair:
	test -f $(ECO_RESULTS)/6_eco_free.done
	rm -f $(ECO_RESULTS)/6_eco.done $(ECO_RESULTS)/6_eco_check.done $(ECO_RESULTS)/6_eco_after* $(ECO_RESULTS)/6_eco2*
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/lib/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco ECO_SPEF=$(ECO_RESULTS)/6_eco_before.spef \
	  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10 ECO_PATCH_CELLS=$(ECO_RESULTS)/6_0_patch_cells.txt run
	test -f $(ECO_RESULTS)/6_eco.done
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/tic_bank/eco.tcl RUN_LOG_NAME_STEM=6_eco_check ECO_STEP=check run
	test -f $(ECO_RESULTS)/6_eco_check.done
	$(ECO_EXTRACT) EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=$(ECO_RESULTS)/6_eco_after.spef RUN_LOG_NAME_STEM=6_eco_after
	test -f $(ECO_RESULTS)/6_eco_after.spef.done
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/lib/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco2 ECO_SPEF=$(ECO_RESULTS)/6_eco_after.spef \
	  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10 ECO_PATCH_CELLS=$(ECO_RESULTS)/6_0_patch_cells.txt \
	  ECO_ONLY_IF_VIOLATED=1 run
	test -f $(ECO_RESULTS)/6_eco2.done
	$(ECO_EXTRACT) EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=$(ECO_RESULTS)/6_eco2_after.spef RUN_LOG_NAME_STEM=6_eco2_after
	test -f $(ECO_RESULTS)/6_eco2_after.spef.done

bank-eco-final:
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.gds

bank-eco-count:
	$(ODB_PYTHON) $(ROOT)/scripts/eco_count.py $(BANK_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb \
	  --limit-percent $(ECO_LIMIT_PERCENT) --names $(ECO_REPORTS)/6_eco_cells.txt

# The count must fail on a copy with a data macro turned, a tag macro and a pin moved.
bank-eco-count-case:
	$(ODB_PYTHON) $(ROOT)/tests/cases/break_bank_placement.py $(ECO_RESULTS)/6_final.odb $(ECO_WORK)/broken.odb
	$(call must_fail,bad_eco_count,$(ECO_WORK)/cases,$(ODB_PYTHON) $(ROOT)/scripts/eco_count.py \
	  $(BANK_RESULTS)/6_final.odb $(ECO_WORK)/broken.odb --limit-percent $(ECO_LIMIT_PERCENT))

# FROZEN EXCEPT LIST
# The list in the ECO's sign-off configuration is written from the two final
# databases and the patch's change list, and committed. It is not rewritten by
# bank-eco-gds, so a rebuild that moves other cells fails sign-off's frozen check.
ECO_SIGNOFF = $(ROOT)/signoff/tic_bank_eco.toml
ECO_EXCEPT = $(ODB_PYTHON) $(ROOT)/scripts/eco_frozen_except.py $(BANK_RESULTS)/6_final.odb

bank-eco-except:
	$(ECO_EXCEPT) $(ECO_RESULTS)/6_final.odb --patch-cells $(ECO_RESULTS)/6_0_patch_cells.txt --config $(ECO_SIGNOFF)

# The list must fail, with exit status 1 and its own FAIL: lines, on a copy
# with macros and a pin moved, and on a change list that does not belong to the
# databases.
bank-eco-except-case:
	$(ODB_PYTHON) $(ROOT)/tests/cases/break_bank_placement.py $(ECO_RESULTS)/6_final.odb $(ECO_WORK)/broken.odb
	$(call must_fail,bad_eco_except_placement,$(ECO_WORK)/cases,$(ECO_EXCEPT) $(ECO_WORK)/broken.odb \
	  --patch-cells $(ECO_RESULTS)/6_0_patch_cells.txt)
	$(call must_fail,bad_eco_except_changes,$(ECO_WORK)/cases,$(ECO_EXCEPT) $(ECO_RESULTS)/6_final.odb \
	  --patch-cells $(ROOT)/tests/cases/bad_eco_patch_cells.txt)

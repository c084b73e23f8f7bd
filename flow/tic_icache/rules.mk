ICACHE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ICACHE_ROOT := $(abspath $(ICACHE_FLOW)/../..)
ICACHE_BUILD := build/flow/tic_icache
ICACHE_RESULTS := $(ICACHE_BUILD)/results/asap7/tic_icache/base
ICACHE_REPORTS := $(ICACHE_BUILD)/reports/asap7/tic_icache/base
ICACHE_THREADS ?= 4
# strip: the 63-row south strip; north: 44 rows, with the fill's column registers in the north margin
ICACHE_FLOORPLAN ?= north
# release: M7 straps at 10.8 um, as release 1.0; gap: at 11.52 um, with a gap over every bank's edge-pin
# cluster (top routes 11 and 12)
ICACHE_M7_STRAPS ?= release
ICACHE_OPENROAD = openroad -no_init -threads $(ICACHE_THREADS)

# BANK VIEWS
# The signed-off bank's abstract and timing views as committed in views/tic_bank, so that the top can start
# while the bank is built again; the bank's GDS comes from that build, for the final merge only. Without
# them, a stand-in from the bank's floorplan or its port list.
ICACHE_VIEWS ?= views/tic_bank
ICACHE_GDS_VIEWS ?= build/views
ifneq ($(wildcard $(ICACHE_ROOT)/$(ICACHE_VIEWS)/tic_bank.lef),)
ICACHE_BANK_LEF ?= $(ICACHE_VIEWS)/tic_bank.lef
ICACHE_BANK_LIB ?= $(ICACHE_VIEWS)/tic_bank_SS.lib
ICACHE_BANK_FAST_LIB ?= $(ICACHE_VIEWS)/tic_bank_FF.lib
ICACHE_BANK_GDS ?= $(ICACHE_GDS_VIEWS)/tic_bank.gds
else
ICACHE_BANK_LEF ?= $(ICACHE_BUILD)/standin/tic_bank.lef
ICACHE_BANK_LIB ?= $(ICACHE_BUILD)/standin/tic_bank_slow.lib
ICACHE_BANK_FAST_LIB ?= $(ICACHE_BUILD)/standin/tic_bank_fast.lib
ICACHE_BANK_GDS ?=
endif
ICACHE_BANK_RESULTS ?= build/flow/tic_bank/results/asap7/tic_bank/base

ICACHE_ORFS = cd $(ICACHE_ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ICACHE_FLOW)/config.mk WORK_HOME=$(ICACHE_BUILD) NUM_CORES=$(ICACHE_THREADS) \
	BANK_LEF=$(ICACHE_BANK_LEF) BANK_LIB=$(ICACHE_BANK_LIB) BANK_FAST_LIB=$(ICACHE_BANK_FAST_LIB) \
	BANK_GDS=$(ICACHE_BANK_GDS) ICACHE_FLOORPLAN=$(ICACHE_FLOORPLAN) ICACHE_M7_STRAPS=$(ICACHE_M7_STRAPS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" $(if $(RTL_DIR),RTL_DIR=$(RTL_DIR))

.PHONY: top-pin-order top-views top-geometry top-synth top-floorplan top-place top-place-image top-congestion \
	top-bumps top-cts top-route top-detail-route top-route-resume top-final top-final-resume top-final-finish top-eco top-eco-second top-eco-third top-eco-fourth top-eco-fifth top-eco-dry top-eco-pass-run top-marker-fix top-final-report top-picture

# PIN ORDER
top-pin-order:
	cd $(ICACHE_ROOT) && python3 scripts/top_pin_order.py

# STAND-IN BANK VIEWS
$(ICACHE_ROOT)/$(ICACHE_BUILD)/standin/tic_bank.lef: $(ICACHE_ROOT)/doc/partition.rst $(wildcard $(ICACHE_ROOT)/rtl/tic_bank.sv) \
		$(ICACHE_ROOT)/scripts/top_bank_abstract.py $(wildcard $(ICACHE_ROOT)/$(ICACHE_BANK_RESULTS)/2_floorplan.odb)
	cd $(ICACHE_ROOT) && if [ -f $(ICACHE_BANK_RESULTS)/2_floorplan.odb ]; then \
		openroad -python -exit scripts/top_bank_abstract.py --odb $(ICACHE_BANK_RESULTS)/2_floorplan.odb \
			--output $(ICACHE_BUILD)/standin; \
	else python3 scripts/top_bank_abstract.py --output $(ICACHE_BUILD)/standin; fi

# The bank's views are taken only as a whole set. The GDS is checked where it is merged.
top-views: $(ICACHE_ROOT)/$(ICACHE_BANK_LEF)
	@cd $(ICACHE_ROOT) && if [ -f $(dir $(ICACHE_BANK_LEF))SOURCE ]; then cat $(dir $(ICACHE_BANK_LEF))SOURCE; \
	else for view in $(ICACHE_BANK_LIB) $(ICACHE_BANK_FAST_LIB); do \
		[ -s $$view ] || { echo "bank view $$view is missing"; exit 1; }; done; \
	echo "bank views: $(ICACHE_BANK_LEF) $(ICACHE_BANK_LIB) $(ICACHE_BANK_FAST_LIB)"; fi

# GEOMETRY AND PINS
$(ICACHE_ROOT)/$(ICACHE_BUILD)/geometry/geometry.mk: $(ICACHE_ROOT)/$(ICACHE_BANK_LEF) $(ICACHE_ROOT)/scripts/top_floorplan.py
	cd $(ICACHE_ROOT) && python3 scripts/top_floorplan.py --lef $(ICACHE_BANK_LEF) --output $(ICACHE_BUILD)/geometry \
		--floorplan $(ICACHE_FLOORPLAN)

$(ICACHE_ROOT)/$(ICACHE_BUILD)/geometry/pins.tcl: $(ICACHE_ROOT)/$(ICACHE_BUILD)/geometry/geometry.mk \
		$(ICACHE_FLOW)/pin_order.txt $(ICACHE_ROOT)/scripts/top_pins.py
	cd $(ICACHE_ROOT) && python3 scripts/top_pins.py --geometry $(ICACHE_BUILD)/geometry/geometry.tcl \
		--output $(ICACHE_BUILD)/geometry/pins.tcl

top-geometry: top-views $(ICACHE_ROOT)/$(ICACHE_BUILD)/geometry/pins.tcl

# SYNTHESIS, FLOORPLAN AND PLACEMENT
top-synth: top-geometry
	$(ICACHE_ORFS) synth
	grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ tic_icache$$" $(ICACHE_ROOT)/$(ICACHE_REPORTS)/synth_stat.txt

top-floorplan: top-geometry
	$(ICACHE_ORFS) floorplan

# The report sessions read the views that the flow timed with.
ICACHE_REPORT_ENV = ICACHE_BUILD=$(ICACHE_BUILD) ICACHE_FUNC_SDC=constraints/tic_icache_func.sdc \
	ICACHE_GEOMETRY=$(ICACHE_BUILD)/geometry/geometry.tcl ICACHE_FLOORPLAN=$(ICACHE_FLOORPLAN) \
	ICACHE_LIBS="$$($(ICACHE_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"

top-place: top-geometry
	$(ICACHE_ORFS) place
	cd $(ICACHE_ROOT) && $(ICACHE_REPORT_ENV) ICACHE_STAGE=3_place $(ICACHE_OPENROAD) -exit \
		$(ICACHE_FLOW)/report_place.tcl > $(ICACHE_REPORTS)/3_place_timing.txt
	cd $(ICACHE_ROOT) && python3 scripts/top_paths.py $(ICACHE_REPORTS)/3_place_paths.json \
		--endpoints $(ICACHE_REPORTS)/3_place_endpoints.json \
		>> $(ICACHE_REPORTS)/3_place_timing.txt && cat $(ICACHE_REPORTS)/3_place_timing.txt

top-place-image: $(ICACHE_ROOT)/$(ICACHE_RESULTS)/3_place.odb
	cd $(ICACHE_ROOT) && openroad -python -exit scripts/top_picture.py $(ICACHE_RESULTS)/3_place.odb \
		$(ICACHE_BUILD)/3_place.png

top-congestion: $(ICACHE_ROOT)/$(ICACHE_RESULTS)/3_place.odb
	cd $(ICACHE_ROOT) && $(ICACHE_REPORT_ENV) $(ICACHE_OPENROAD) -exit $(ICACHE_FLOW)/congestion.tcl \
		> $(ICACHE_REPORTS)/3_place_congestion.txt && cat $(ICACHE_REPORTS)/3_place_congestion.txt

# CLOCK TREE, ROUTING AND THE FINAL DATABASE
# Each stage starts from the database that the one before it saved.
top-cts:
	$(ICACHE_ORFS) do-4_1_cts do-4_cts
	cd $(ICACHE_ROOT) && $(ICACHE_REPORT_ENV) ICACHE_STAGE=4_cts $(ICACHE_OPENROAD) -exit $(ICACHE_FLOW)/report_clock.tcl \
		> $(ICACHE_REPORTS)/4_cts_clock.txt && grep -v "^\[" $(ICACHE_REPORTS)/4_cts_clock.txt

top-route:
	$(ICACHE_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Detailed routing alone, from the global route stage's database
top-detail-route:
	test -s $(ICACHE_ROOT)/$(ICACHE_RESULTS)/5_1_grt.odb
	$(ICACHE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# After a stop in the global route stage's repair: the stage again from the route that it saved
# (ICACHE_ROUTE_DB), then the rest of the routing.
top-route-resume:
	test -s $(ICACHE_ROOT)/$(ICACHE_RESULTS)/5_1_grt_route.odb
	rm -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/5_1_grt.odb
	$(ICACHE_ORFS) RUN_SCRIPT=$(ICACHE_FLOW)/global_route_resume.tcl RUN_LOG_NAME_STEM=5_1_grt_resume run
	test -s $(ICACHE_ROOT)/$(ICACHE_RESULTS)/5_1_grt.odb
	$(ICACHE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(ICACHE_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(ICACHE_ORFS) RUN_SCRIPT=$(ICACHE_FLOW)/names.tcl RUN_LOG_NAME_STEM=6_1_names run
	$(MAKE) top-final-resume

# The final steps from the named 6_1_fill.odb on: the timing ECO, the final database, its report and GDS.
top-final-resume:
	test -s $(ICACHE_ROOT)/$(ICACHE_BANK_GDS)
	$(MAKE) top-eco
	$(MAKE) top-final-finish

# The marker fix, the final database, its report and GDS, after the timing ECO
top-final-finish:
	$(MAKE) top-marker-fix
	$(ICACHE_ORFS) do-6_final.sdc do-6_report do-gds
	$(MAKE) top-final-report

# TIMING ECO
# As in the bank: extraction, setup, hold and slew repair against it, a reroute of the nets whose cells
# changed, and extraction again. Every placed cell is locked through the repair's legalisation, so that only
# new and resized cells change: top route 5's ECO changed 1,846 cells, and its reroute took as long as a full
# route.
# The frozen top's ECO repairs past the limits, since its repair estimates the new wires. The ECO level's
# top repairs only what the ECO bank's views break (top-eco-level), so that its layout stays the frozen top's
# wherever the limits hold.
ICACHE_ECO_MARGINS ?= ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10 $(ICACHE_ECO_PORTS) $(ICACHE_ECO_SKEW)
# Flat timing counts the port budgets from the register nearest the mean clock arrival of all registers,
# banks included. The banks' registers take the clock about 34 ps after the top's at SS (top route 9's flat
# run: 744.4 against 710.5 ps), so flat timing reads each input port about 34 ps worse than the top's own
# view: fill_data[159] +15.8 ps in the top's sign-off view, -17.9 ps flat. Its path carried 8 of the hold
# repair's buffers (about 300 ps at SS) and 57 ps of hold slack at FF. Input ports under 50 ps of setup slack
# (34 ps and the setup margin) give back hold buffers while 15 ps of hold slack remain
# (lib/eco_trim_skew.tcl).
ICACHE_ECO_PORTS ?= ECO_PORT_SETUP_TARGET=50 ECO_PORT_HOLD_GUARD=15
# The westward miss chain (column 3 to column 0) is short by what the tree's spread costs it: its capture
# registers in column 0 take the clock about 42 ps before the launch registers in column 3's spine, and their
# own paths out have over 400 ps of slack. Up to 8 registers left short after setup repair get one delay
# buffer in front of their clock pin (lib/eco_trim_skew.tcl), where that slack and 30 ps of hold slack into
# them allow it.
ICACHE_ECO_SKEW ?= ECO_USEFUL_SKEW=8
# Every pass: cells locked but for new and resized ones, slews repaired by driver size on the extraction
# (repair_design's own estimate sees other slews, and its repeaters over the banks were legalised to their
# edges), and no marker pass of the ECO's own (the marker fix follows). The incremental global route keeps
# -allow_congestion: on the straps of release 1.0, top route 9's fourth pass stopped with GRT-0116 without
# it. The main route on the default straps needs no allowance (config.mk); no ECO pass has yet been run
# without it there.
# On the gap straps no cell on a net routed longer than 30 um is shoved aside for a resized one, and a
# resized cell that finds no room then takes its old master's LVT twin in place, on the same footprint and
# pins, where the hold slack allows (lib/eco_timing.tcl gives top route 12's reasons for both); release 1.0's
# settings stay as they were, so that the default still builds its databases.
ICACHE_ECO_SETTINGS = ECO_MAX_DISPLACEMENT="100 70" ECO_BLOCK_EDGE_ROWS=2 ECO_LOCK_PLACED=1 ECO_ONLY_IF_VIOLATED=1 \
	ECO_REROUTE_PASSES=0 ECO_SLEW_REPAIR=size ECO_GRT_ARGS=-allow_congestion \
	$(if $(filter gap,$(ICACHE_M7_STRAPS)),ECO_SHOVE_NET_LIMIT=30 ECO_RESIZE_NO_ROOM=vt ECO_NO_ROOM_VT=L ECO_NO_ROOM_REACH=3)
# The frozen top's ECO also routes again the nets that detailed routing left markers on. The ECO level
# starts from the frozen top's final database, which has no report of its own.
ICACHE_ECO_MARKERS ?= ECO_MARKER_REPORT=$(ICACHE_ROOT)/$(ICACHE_REPORTS)/5_route_drc.rpt
ICACHE_EXTRACT = $(ICACHE_ORFS) RUN_SCRIPT=$(ICACHE_FLOW)/../lib/extract.tcl EXTRACT_SDC=6_1_fill.sdc run
# Each repair times the ports from the reference register that the constraints choose on its extraction
# (lib/reference_pin.tcl), as the sign-off does, not from the one that the tree's stage chose.
ICACHE_REFERENCE = $(ICACHE_ORFS) RUN_SCRIPT=$(ICACHE_FLOW)/../lib/reference_pin.tcl REFERENCE_DB=6_1_fill.odb \
	REFERENCE_SDC=6_1_fill.sdc run
top-eco:
	rm -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco* $(ICACHE_ROOT)/$(ICACHE_REPORTS)/6_eco*_drc*.rpt \
	  $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_1_fill.sdc.reference.done
	$(ICACHE_EXTRACT) EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=$(ICACHE_RESULTS)/6_eco_before.spef RUN_LOG_NAME_STEM=6_eco_before
	test -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco_before.spef.done
	$(ICACHE_REFERENCE) REFERENCE_SPEF=$(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco_before.spef RUN_LOG_NAME_STEM=6_eco_reference
	test -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_1_fill.sdc.reference.done
	$(ICACHE_ORFS) RUN_SCRIPT=$(ICACHE_FLOW)/../lib/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF=$(ICACHE_RESULTS)/6_eco_before.spef $(ICACHE_ECO_MARGINS) $(ICACHE_ECO_SETTINGS) \
	  $(ICACHE_ECO_MARKERS) run
	test -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco.done
	$(ICACHE_EXTRACT) EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=$(ICACHE_RESULTS)/6_eco_after.spef RUN_LOG_NAME_STEM=6_eco_after
	test -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco_after.spef.done
	$(MAKE) top-eco-second
	$(MAKE) top-eco-third
	$(MAKE) top-eco-fourth
	$(MAKE) top-eco-fifth

# LATER PASSES
# The first pass times its new and rerouted nets without their wires. Each later pass repairs on the
# extraction after the one before it, only where a limit is still broken, and routes again the nets of the
# last router's markers with its own.
# A pass after one that left the database as it was (its .unchanged file) has nothing to do, and takes that
# pass's extraction as its own.
# top_eco_pass(pass, stem of the extraction that it repairs on, stem of the pass before it)
define top_eco_pass
	rm -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco$(1)* $(ICACHE_ROOT)/$(ICACHE_REPORTS)/6_eco$(1)_drc*.rpt
	test -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/$(2).spef.done
	if [ -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/$(3).unchanged ]; then \
	  echo "6_eco$(1): $(3) left the database as it was, nothing to do"; \
	  ln -s $(2).spef $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco$(1)_after.spef; \
	  touch $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco$(1).unchanged $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco$(1).done \
	    $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco$(1)_after.spef.done; \
	else $(MAKE) top-eco-pass-run ICACHE_ECO_PASS=$(1) ICACHE_ECO_INPUT=$(2); fi
endef

top-eco-pass-run:
	$(call top_eco_pass_run,$(ICACHE_ECO_PASS),$(ICACHE_ECO_INPUT))

define top_eco_pass_run
	rm -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_1_fill.sdc.reference.done
	$(ICACHE_REFERENCE) REFERENCE_SPEF=$(ICACHE_ROOT)/$(ICACHE_RESULTS)/$(2).spef RUN_LOG_NAME_STEM=6_eco$(1)_reference
	test -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_1_fill.sdc.reference.done
	cd $(ICACHE_ROOT) && markers=; for report in 6_eco4_drc.rpt 6_eco3_drc.rpt 6_eco2_drc.rpt 6_eco_drc.rpt; do \
	    [ -f $(ICACHE_REPORTS)/$$report ] && { markers=ECO_MARKER_REPORT=$(ICACHE_ROOT)/$(ICACHE_REPORTS)/$$report; break; }; \
	  done; \
	  $(ICACHE_ORFS) RUN_SCRIPT=$(ICACHE_FLOW)/../lib/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco$(1) \
	  ECO_SPEF=$(ICACHE_RESULTS)/$(2).spef $(ICACHE_ECO_MARGINS) $(ICACHE_ECO_SETTINGS) $$markers run
	test -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco$(1).done
	$(ICACHE_EXTRACT) EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=$(ICACHE_RESULTS)/6_eco$(1)_after.spef \
	  RUN_LOG_NAME_STEM=6_eco$(1)_after
	test -f $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_eco$(1)_after.spef.done
endef

top-eco-second:
	$(call top_eco_pass,2,6_eco_after,6_eco)

top-eco-third:
	$(call top_eco_pass,3,6_eco2_after,6_eco2)

top-eco-fourth:
	$(call top_eco_pass,4,6_eco3_after,6_eco3)

top-eco-fifth:
	$(call top_eco_pass,5,6_eco4_after,6_eco4)

# A pass's repair alone, on the latest extraction, stopped before legalisation with nothing written
# (ECO_DRY_RUN), to judge a change of the repair before a pass routes it. Its report is logs/.../6_eco_dry.log.
# It chooses the port reference register on that extraction first, as a pass does.
top-eco-dry:
	cd $(ICACHE_ROOT) && spef=; for stem in 6_eco5_after 6_eco4_after 6_eco3_after 6_eco2_after 6_eco_after 6_eco_before; do \
	    [ -f $(ICACHE_RESULTS)/$$stem.spef.done ] && { spef=$(ICACHE_RESULTS)/$$stem.spef; break; }; \
	  done; test -n "$$spef"; \
	  rm -f $(ICACHE_RESULTS)/6_1_fill.sdc.reference.done; \
	  $(ICACHE_REFERENCE) REFERENCE_SPEF=$(ICACHE_ROOT)/$$spef RUN_LOG_NAME_STEM=6_eco_dry_reference; \
	  test -f $(ICACHE_RESULTS)/6_1_fill.sdc.reference.done; \
	  $(ICACHE_ORFS) RUN_SCRIPT=$(ICACHE_FLOW)/../lib/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_dry ECO_DRY_RUN=1 \
	  ECO_SPEF=$$spef $(ICACHE_ECO_MARGINS) $(ICACHE_ECO_SETTINGS) run

# The markers that the last detailed route left (the ECO's, or the main route's when the ECO routed
# nothing) have their nets routed again with a keep-out on the marker's layer (lib/marker_fix.tcl). The
# ECO's own marker passes are off at the top, since in top routes 7 and 8 each pass walked the whole die
# and gave back the same markers.
top-marker-fix:
	cd $(ICACHE_ROOT) && report=$(ICACHE_REPORTS)/6_eco5_drc.rpt; [ -f $$report ] || report=$(ICACHE_REPORTS)/6_eco4_drc.rpt; \
	  [ -f $$report ] || report=$(ICACHE_REPORTS)/6_eco3_drc.rpt; \
	  [ -f $$report ] || report=$(ICACHE_REPORTS)/6_eco2_drc.rpt; \
	  [ -f $$report ] || report=$(ICACHE_REPORTS)/6_eco_drc.rpt; \
	  [ -f $$report ] || report=$(ICACHE_REPORTS)/5_route_drc.rpt; \
	$(ICACHE_ORFS) RUN_SCRIPT=$(ICACHE_FLOW)/../lib/marker_fix.tcl RUN_LOG_NAME_STEM=6_marker_fix \
	  MARKER_REPORT=$(ICACHE_ROOT)/$$report MARKER_GROW_ACROSS=0.1 MARKER_GROW_ALONG=2.0 run

# Setup and hold of the final database at SS and FF, one corner a session.
top-final-report:
	cd $(ICACHE_ROOT) && for corner in SLOW FAST; do \
		ICACHE_BUILD=$(ICACHE_BUILD) ICACHE_FUNC_SDC=constraints/tic_icache_func.sdc ICACHE_CORNER=$$corner \
		ICACHE_CORNER_LIBS="$$($(ICACHE_ORFS) print-$${corner}_LIB_FILES | sed -n "s/^$${corner}_LIB_FILES: //p")" \
		$(ICACHE_OPENROAD) -exit $(ICACHE_FLOW)/report_final.tcl || exit 1; \
	done > $(ICACHE_REPORTS)/6_final_timing.txt && grep -v "^\[" $(ICACHE_REPORTS)/6_final_timing.txt

# LAYOUT PICTURE
top-picture:
	cd $(ICACHE_ROOT) && FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:-python3} scripts/layout_picture.py \
		$(ICACHE_RESULTS)/6_final.gds $(ICACHE_BUILD)/6_final.png

# BUMP PLAN
top-bumps: $(ICACHE_ROOT)/$(ICACHE_RESULTS)/2_floorplan.odb
	cd $(ICACHE_ROOT) && openroad -python -exit scripts/top_bumps.py $(ICACHE_RESULTS)/2_floorplan.odb

# ECO LEVEL
# The top takes the ECO bank in all eight places. The bank's outline and pins stay, so the frozen top's final
# database is copied and only repaired for timing against the ECO bank's views, in a work folder of its own.
ICACHE_ECO_BUILD := build/eco/flow/tic_icache
ICACHE_ECO_RESULTS := $(ICACHE_ECO_BUILD)/results/asap7/tic_icache/base
ICACHE_ECO_VIEWS := build/eco/views
ICACHE_ECO_BANK_RESULTS := build/eco/flow/tic_bank/results/asap7/tic_bank/base
ICACHE_ECO_LEVEL = ICACHE_BUILD=$(ICACHE_ECO_BUILD) ICACHE_VIEWS=$(ICACHE_ECO_VIEWS) ICACHE_GDS_VIEWS=$(ICACHE_ECO_VIEWS)

.PHONY: top-eco-level top-eco-views top-eco-start top-eco-final top-eco-except

top-eco-level:
	$(MAKE) top-eco-views
	$(MAKE) top-eco-start
	$(MAKE) $(ICACHE_ECO_LEVEL) ICACHE_ECO_MARGINS="ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_SLEW_MARGIN=0" \
		ICACHE_ECO_MARKERS= top-eco
	$(MAKE) $(ICACHE_ECO_LEVEL) top-eco-final
	$(MAKE) top-eco-except

# The frozen bank's view recipe, on the ECO bank's final database
top-eco-views:
	test -s $(ICACHE_ROOT)/$(ICACHE_ECO_BANK_RESULTS)/6_final.odb
	$(MAKE) bank-views BANK_RESULTS=$(ICACHE_ROOT)/$(ICACHE_ECO_BANK_RESULTS) VIEWS=$(ICACHE_ROOT)/$(ICACHE_ECO_VIEWS)

# The copied database keeps the bank master of the abstract that the frozen top was built with. That is
# right only while the ECO bank's abstract is the same file, so any difference stops the level here.
top-eco-start:
	cd $(ICACHE_ROOT) && cmp $(ICACHE_BANK_LEF) $(ICACHE_ECO_VIEWS)/tic_bank.lef || \
		{ echo "the ECO bank's abstract is not the one that the frozen top was built with"; exit 1; }
	cd $(ICACHE_ROOT) && rm -rf $(addprefix $(ICACHE_ECO_BUILD)/,geometry results reports logs objects)
	cd $(ICACHE_ROOT) && mkdir -p $(ICACHE_ECO_RESULTS) $(ICACHE_ECO_BUILD)/reports/asap7/tic_icache/base
	cd $(ICACHE_ROOT) && cp -R $(ICACHE_BUILD)/geometry $(ICACHE_ECO_BUILD)/
	cd $(ICACHE_ROOT) && cp $(ICACHE_RESULTS)/1_2_yosys.v $(ICACHE_ECO_RESULTS)/1_2_yosys.v
	cd $(ICACHE_ROOT) && cp $(ICACHE_RESULTS)/6_final.odb $(ICACHE_ECO_RESULTS)/6_1_fill.odb
	cd $(ICACHE_ROOT) && cp $(ICACHE_RESULTS)/6_final.sdc $(ICACHE_ECO_RESULTS)/6_1_fill.sdc
	cd $(ICACHE_ROOT) && cp $(ICACHE_RESULTS)/6_final.sdc $(ICACHE_ECO_RESULTS)/5_route.sdc
	cd $(ICACHE_ROOT) && DEF_ODB=$(ICACHE_RESULTS)/6_final.odb DEF_OUT=$(ICACHE_ECO_RESULTS)/frozen_start.def \
		$(ICACHE_OPENROAD) -exit $(ICACHE_FLOW)/../lib/write_def.tcl
	test -s $(ICACHE_ROOT)/$(ICACHE_ECO_RESULTS)/frozen_start.def

# The frozen top's final steps, run with the ECO level's folders after top-eco. The GDS merge takes the ECO
# bank's GDS from its views.
top-eco-final:
	test "$(ICACHE_BUILD)" = "$(ICACHE_ECO_BUILD)"
	$(ICACHE_ORFS) do-6_final.sdc do-6_report do-gds
	test -s $(ICACHE_ROOT)/$(ICACHE_RESULTS)/6_final.gds
	$(MAKE) top-final-report

# The ECO top's [frozen] except list from both final databases. The top has no patch of its own, so the
# change list is empty and every entry comes from the timing repair.
top-eco-except:
	cd $(ICACHE_ROOT) && openroad -python -no_splash -exit scripts/eco_frozen_except.py \
		$(ICACHE_RESULTS)/6_final.odb $(ICACHE_ECO_RESULTS)/6_final.odb --patch-cells /dev/null \
		--config signoff/tic_icache_eco.toml --target "make -C flow top-eco-except"

# Where the ECO top's timing ECO changes no cell, its final database is the frozen top's byte for byte, and
# sign-off's frozen check stops on that database as its start ("frozen.start is the final layout itself").
# Its start is therefore the frozen top's final database written as DEF by top-eco-start (frozen_start.def).
# This comparison says whether the two databases are the same; top-eco-identical-case shows it fail on
# another database.
top-eco-identical:
	cd $(ICACHE_ROOT) && cmp $(ICACHE_RESULTS)/6_final.odb $(ICACHE_ECO_RESULTS)/6_final.odb && \
		echo "PASS: the ECO top's final database is the frozen top's, byte for byte"

top-eco-identical-case:
	cd $(ICACHE_ROOT) && ! cmp -s $(ICACHE_RESULTS)/5_route.odb $(ICACHE_ECO_RESULTS)/6_final.odb && \
		echo "top-eco-identical-case: a different database fails the comparison, as it must"

ICACHE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ICACHE_ROOT := $(abspath $(ICACHE_FLOW)/../..)
ICACHE_BUILD := build/flow/tic_icache
ICACHE_RESULTS := $(ICACHE_BUILD)/results/asap7/tic_icache/base
ICACHE_REPORTS := $(ICACHE_BUILD)/reports/asap7/tic_icache/base
ICACHE_THREADS ?= 4
ICACHE_OPENROAD = openroad -no_init -threads $(ICACHE_THREADS)

# BANK VIEWS
# The bank flow's abstract when it exists, else a stand-in from the bank's floorplan or its port list.
ICACHE_BANK_RESULTS ?= build/flow/tic_bank/results/asap7/tic_bank/base
ifneq ($(wildcard $(ICACHE_ROOT)/$(ICACHE_BANK_RESULTS)/tic_bank.lef),)
ICACHE_BANK_LEF ?= $(ICACHE_BANK_RESULTS)/tic_bank.lef
ICACHE_BANK_LIB ?= $(ICACHE_BANK_RESULTS)/tic_bank_slow.lib
else
ICACHE_BANK_LEF ?= $(ICACHE_BUILD)/standin/tic_bank.lef
ICACHE_BANK_LIB ?= $(ICACHE_BUILD)/standin/tic_bank_slow.lib
endif

ICACHE_ORFS = cd $(ICACHE_ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ICACHE_FLOW)/config.mk WORK_HOME=$(ICACHE_BUILD) NUM_CORES=$(ICACHE_THREADS) \
	BANK_LEF=$(ICACHE_BANK_LEF) BANK_LIB=$(ICACHE_BANK_LIB) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" $(if $(RTL_DIR),RTL_DIR=$(RTL_DIR))

.PHONY: top-pin-order top-views top-geometry top-synth top-floorplan top-place top-place-image top-congestion \
	top-bumps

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

top-views: $(ICACHE_ROOT)/$(ICACHE_BANK_LEF)
	@cd $(ICACHE_ROOT) && if [ -f $(dir $(ICACHE_BANK_LEF))SOURCE ]; then cat $(dir $(ICACHE_BANK_LEF))SOURCE; \
	else echo "bank views of the bank flow: $(ICACHE_BANK_LEF) $(ICACHE_BANK_LIB)"; fi

# GEOMETRY AND PINS
$(ICACHE_ROOT)/$(ICACHE_BUILD)/geometry/geometry.mk: $(ICACHE_ROOT)/$(ICACHE_BANK_LEF) $(ICACHE_ROOT)/scripts/top_floorplan.py
	cd $(ICACHE_ROOT) && python3 scripts/top_floorplan.py --lef $(ICACHE_BANK_LEF) --output $(ICACHE_BUILD)/geometry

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
	ICACHE_GEOMETRY=$(ICACHE_BUILD)/geometry/geometry.tcl \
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

# BUMP PLAN
top-bumps: $(ICACHE_ROOT)/$(ICACHE_RESULTS)/2_floorplan.odb
	cd $(ICACHE_ROOT) && openroad -python -exit scripts/top_bumps.py $(ICACHE_RESULTS)/2_floorplan.odb

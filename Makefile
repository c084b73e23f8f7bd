SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_OUT := build/signoff-ci

.PHONY: ci flow-ci designs function-bank function-top early-top model refmodel place-bank place-top signoff signoff-stages \
	signoff-summary clean

# TEST COMMAND
ci: designs refmodel check-gate-liberty
	$(MAKE) -j 3 --output-sync=target function-top function-bank flow-ci

flow-ci:
	$(MAKE) -C flow ci-bank
	$(MAKE) early-top

designs:
	$(PYTHON) scripts/design_files.py
	git diff --exit-code designs/

refmodel:
	$(PYTHON) -m pytest -q tests/test_tic_model.py

# Sign-off groups that need only the sources; each run gets its own folder.
function-top:
	signoff run signoff/tic_icache.toml --only lock,design,bench,coverage,mutants -j 3 --out $(SIGNOFF_OUT)/tic_icache

function-bank:
	signoff run signoff/tic_bank.toml --only lock,design,bench,coverage,mutants -j 3 --out $(SIGNOFF_OUT)/tic_bank

early-top:
	$(MAKE) -C flow top-synth
	signoff run signoff/tic_icache.toml --early build/flow/tic_icache/results/asap7/tic_icache/base/1_2_yosys.v --out $(SIGNOFF_OUT)/tic_icache.early

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model

# FLOW
place-bank:
	$(MAKE) -C flow bank-place

place-top:
	$(MAKE) -C flow top-place

# SIGN-OFF
# The release run: both levels from a clean checkout to GDS and views, the ECO
# levels from the frozen databases, signoff run on every configuration, flat
# timing and the project's own checks. Start it as make -j 6 signoff, since six
# stages can be ready at once. Each stage pins its own threads, and the order
# below keeps their sum within about 15 whatever -j is given. Stages log to
# build/release, and every miss is listed at the end.
RELEASE = build/release
RELEASE_FOLDERS = build/flow/tic_bank build/flow/tic_icache build/eco/flow build/views build/eco/views $(RELEASE)
RELEASE_CONFIGS = tic_bank tic_bank_eco tic_icache tic_icache_eco
RELEASE_CHECKS = checks check-clock-tree
RELEASE_FLAT = func_SS func_FF shift_SS shift_FF
RELEASE_FLAT_STAGES = $(addprefix flat-timing.,$(RELEASE_FLAT)) $(addprefix flat-timing-eco.,$(RELEASE_FLAT))

signoff:
	@for folder in $(RELEASE_FOLDERS); do \
	  [ ! -e $$folder ] || { echo "$$folder exists, but the release run starts from an empty build folder"; exit 1; }; \
	done
	mkdir -p $(RELEASE)
	date -u '+%F %T %Z' > $(RELEASE)/start
	-$(MAKE) -k signoff-stages
	$(MAKE) signoff-summary

signoff-stages: $(addprefix $(RELEASE)/signoff-,$(addsuffix .done,$(RELEASE_CONFIGS))) \
	$(addprefix $(RELEASE)/,$(addsuffix .done,$(RELEASE_CHECKS) $(RELEASE_FLAT_STAGES)))

# release_build(stage, command): its stamp is written only when the command passes
define release_build
	@echo "$$(date -u '+%F %T') $(1) started"
	$(2) > $(RELEASE)/$(1).log 2>&1 || { tail -n 20 $(RELEASE)/$(1).log; echo "$$(date -u '+%F %T') $(1) failed"; exit 1; }
	@echo "$$(date -u '+%F %T') $(1) ended"
	@touch $@
endef

# release_check(stage, command): the stamp keeps the exit status, so that the stages after it run all the same
define release_check
	@echo "$$(date -u '+%F %T') $(1) started"
	$(2) > $(RELEASE)/$(1).log 2>&1; echo $$? > $@
	@echo "$$(date -u '+%F %T') $(1) ended, exit status $$(cat $@)"
endef

# Flow stages call make by name rather than as $(MAKE). A dry run (make -n
# signoff) would otherwise run the top's report steps for real, since their
# recipes call make. The -S keeps the release run's -k out of the flow.
RELEASE_FLOW = make -S -j1 -C flow

# BANK AND ECO BANK
$(RELEASE)/eco-sources.done:
	$(call release_build,eco-sources,make -S -j1 eco-sources)

$(RELEASE)/bank.done:
	$(call release_build,bank,$(RELEASE_FLOW) bank-gds NUM_CORES=8)

# The top is built on the committed views, so the bank's own must match them.
$(RELEASE)/bank-views.done: $(RELEASE)/bank.done
	$(call release_build,bank-views,$(RELEASE_FLOW) bank-views bank-views-check NUM_CORES=8)

# Four threads, as in the build from which the [frozen] except list of its
# configuration was written. At another count the reroute can differ, and with
# it the cells that the timing repair changes.
$(RELEASE)/bank-eco.done: $(RELEASE)/bank.done $(RELEASE)/eco-sources.done | $(RELEASE)/bank-views.done
	$(call release_build,bank-eco,$(RELEASE_FLOW) bank-eco-gds NUM_CORES=4)

# TOP AND ECO TOP
# The top starts at once on the committed bank views (views/tic_bank), beside the bank's 8 threads. Its
# final stage merges the bank's GDS, so it waits for the bank's views.
$(RELEASE)/top-place.done:
	$(call release_build,top-place,$(RELEASE_FLOW) top-place top-cts ICACHE_THREADS=7)

# Routing at 11 threads, the count of top route 8, whose routed database the signed-off top was finished
# from. It starts beside the bank's last stages: its global route stage runs on about one thread for most of
# its 54 minutes, and its detailed routing then meets only the ECO bank's 4.
$(RELEASE)/top-route.done: $(RELEASE)/top-place.done
	$(call release_build,top-route,$(RELEASE_FLOW) top-route ICACHE_THREADS=11)

$(RELEASE)/top-final.done: $(RELEASE)/top-route.done $(RELEASE)/bank-views.done
	$(call release_build,top-final,$(RELEASE_FLOW) top-final ICACHE_THREADS=11)

$(RELEASE)/top-eco.done: $(RELEASE)/top-final.done $(RELEASE)/bank-eco.done
	$(call release_build,top-eco,$(RELEASE_FLOW) top-eco-level ICACHE_THREADS=7 NUM_CORES=7)

# SIGN-OFF RUNS
# Each run writes build/signoff/NAME, which the top's levels check and flat
# timing read. The bank's run waits for the top's routing and the ECO bank, and
# the ECO bank's run for the bank's, so that one at a time meets the top's 11
# threads.
$(RELEASE)/signoff-tic_bank.done: $(RELEASE)/bank.done | $(RELEASE)/top-route.done $(RELEASE)/bank-eco.done
$(RELEASE)/signoff-tic_bank_eco.done: $(RELEASE)/bank-eco.done | $(RELEASE)/signoff-tic_bank.done
$(RELEASE)/signoff-tic_icache.done: $(RELEASE)/top-final.done $(RELEASE)/signoff-tic_bank.done
$(RELEASE)/signoff-tic_icache_eco.done: $(RELEASE)/top-eco.done $(RELEASE)/signoff-tic_bank_eco.done

$(RELEASE)/signoff-%.done:
	$(call release_check,signoff-$*,signoff run signoff/$*.toml -j 4)

# CHECKS AND FLAT TIMING
# The clock tree check and flat timing read the top's sign-off parasitics. The
# checks wait for that run as well, to stay within the threads beside the ECO
# top, and the frozen design's flat timing follows them in two lanes of two
# threads. The ECO's four modes and corners run side by side at the end.
release_flat = FLAT_MODES=$(firstword $(subst _, ,$(1))) TIMING_CORNERS=$(lastword $(subst _, ,$(1)))

$(RELEASE)/checks.done: $(RELEASE)/signoff-tic_icache.done
	$(call release_check,checks,make -j1 -k checks)

$(RELEASE)/check-clock-tree.done: $(RELEASE)/signoff-tic_icache.done
	$(call release_check,check-clock-tree,make -j1 -k check-clock-tree)

$(addprefix $(RELEASE)/flat-timing.,$(addsuffix .done,$(RELEASE_FLAT))): $(RELEASE)/signoff-tic_icache.done
$(RELEASE)/flat-timing.func_SS.done: | $(RELEASE)/checks.done
$(RELEASE)/flat-timing.func_FF.done: | $(RELEASE)/flat-timing.func_SS.done
$(RELEASE)/flat-timing.shift_SS.done: | $(RELEASE)/check-clock-tree.done
$(RELEASE)/flat-timing.shift_FF.done: | $(RELEASE)/flat-timing.shift_SS.done

$(RELEASE)/flat-timing.%.done:
	$(call release_check,flat-timing.$*,make -j1 flat-timing $(call release_flat,$*))

$(addprefix $(RELEASE)/flat-timing-eco.,$(addsuffix .done,$(RELEASE_FLAT))): $(RELEASE)/signoff-tic_icache_eco.done

$(RELEASE)/flat-timing-eco.%.done:
	$(call release_check,flat-timing-eco.$*,make -j1 flat-timing-eco $(call release_flat,$*))

# MISSES AND RUN TIME
# A build stage without its stamp, a configuration without SIGNOFF PASS and a
# check with a non-zero exit status are each a miss.
RELEASE_BUILDS = eco-sources bank bank-views bank-eco top-place top-route top-final top-eco

signoff-summary:
	@cd $(RELEASE) && misses=0; \
	miss() { echo "MISS: $$*"; misses=$$((misses + 1)); }; \
	for stage in $(RELEASE_BUILDS); do \
	  [ ! -f $$stage.done ] || continue; \
	  if [ -f $$stage.log ]; then miss "$$stage: $$(grep -m1 -E '\[ERROR|^ERROR|^Error|\*\*\*' $$stage.log) ($(RELEASE)/$$stage.log)"; \
	  else miss "$$stage: not run"; fi; \
	done; \
	for config in $(RELEASE_CONFIGS); do \
	  verdict=$$(grep -s '^SIGNOFF ' signoff-$$config.log | tail -n 1); \
	  case "$$verdict" in "SIGNOFF PASS"*) continue;; esac; \
	  if [ ! -f signoff-$$config.done ]; then verdict="not run"; \
	  elif [ -z "$$verdict" ]; then verdict="no verdict line, exit status $$(cat signoff-$$config.done)"; fi; \
	  miss "signoff/$$config.toml: $$verdict"; \
	done; \
	for check in $(RELEASE_CHECKS) $(RELEASE_FLAT_STAGES); do \
	  status=$$(cat $$check.done 2>/dev/null); [ "$$status" != 0 ] || continue; \
	  if [ -z "$$status" ]; then miss "$$check: not run"; continue; fi; \
	  targets=$$(sed -n -E 's/^make(\[[0-9]+\])?: \*\*\* \[[^]]*: ([^]]*)\] Error.*/\2/p' $$check.log | sort -u); \
	  case $$check in flat-timing*) targets=;; esac; \
	  for target in $${targets:-$$check}; do miss "$$target: exit status $$status ($(RELEASE)/$$check.log)"; done; \
	  grep -E '^(FAIL|ERROR):' $$check.log | sed 's/^/  /'; \
	done; \
	echo "release: $$misses misses"; \
	if [ -f start ]; then \
	  date -u '+%F %T %Z' > end; seconds=$$(( $$(date -u -d "$$(cat end)" +%s) - $$(date -u -d "$$(cat start)" +%s) )); \
	  echo "release run: started $$(cat start), ended $$(cat end), $$((seconds / 3600)) h $$((seconds % 3600 / 60)) min"; \
	fi; \
	[ $$misses -eq 0 ]

clean:
	rm -rf build/*

include tests/checks.mk
include tests/timing.mk
include eco/eco.mk

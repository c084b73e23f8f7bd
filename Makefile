SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_OUT := build/signoff-ci

.PHONY: ci flow-ci designs function-bank function-top early-top model refmodel place-bank place-top signoff signoff-frozen \
	signoff-eco signoff-bank signoff-top signoff-bank-eco signoff-top-eco clean

# TEST COMMAND
ci: designs refmodel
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
# Both levels from a clean checkout to GDS and views, sign-off of each, then
# the project's own checks. The ECO levels follow from the frozen databases,
# with their own sign-off and flat timing. A failing sign-off or check leaves
# the others running, and make reports it at the end.
signoff:
	$(MAKE) -C flow bank-gds
	$(MAKE) -C flow bank-views
	$(MAKE) -C flow top-place top-cts top-route top-final
	$(MAKE) -k signoff-frozen signoff-eco

signoff-frozen:
	$(MAKE) -k signoff-bank signoff-top checks check-clock-tree flat-timing

# The top's run needs the passing run of the ECO bank, so the bank goes first.
signoff-eco:
	$(MAKE) eco-sources
	$(MAKE) -C flow bank-eco-gds
	$(MAKE) -C flow top-eco-level
	$(MAKE) -k signoff-bank-eco signoff-top-eco flat-timing-eco

signoff-bank:
	signoff run signoff/tic_bank.toml -j 4

signoff-top:
	signoff run signoff/tic_icache.toml -j 4

signoff-bank-eco:
	signoff run signoff/tic_bank_eco.toml -j 4

signoff-top-eco:
	signoff run signoff/tic_icache_eco.toml -j 4

clean:
	rm -rf build/*

include tests/checks.mk
include tests/timing.mk
include eco/eco.mk

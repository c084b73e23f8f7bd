ifndef ROOT
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif

ECO_SOURCE := $(ROOT)/build/eco/src
ECO_TREES := rtl tb model tests
ECO_PATCHES = $(sort $(wildcard $(ROOT)/eco/*.patch))

.PHONY: eco-sources

# The frozen sources are copied afresh on every run, so that a patch never
# meets a tree that it has already changed. Context must match exactly.
eco-sources:
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -R $(addprefix $(ROOT)/,$(ECO_TREES)) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $$patch || exit 1; \
	done

# Marlow-MCC build: RTL to GDS, hand-off views, testbench and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/marlow_mcc.toml
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

include tools/flow.mk
include tools/metal_eco.mk
include tools/sim.mk
include tb/sequence_wrap.mk
include tools/checks.mk
include model/model.mk
include tools/handoff.mk

.PHONY: all ci ci-function ci-early signoff signoff-run release model clean

all: gds handoff

# Landing check
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := ci-function place equivalence ci-early check-floorplan check-floorplan-faults

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

# Full sign-off from a clean checkout
# The sign-off command judges the routed block, with release 1.2's routed DEF rebuilt from its commit as the
# start of its frozen outline and pins. Our own scripts cover what it does not measure: floorplan and scan
# targets, scan shift, four-state reset, yield rules and the clock tree's figures, the spare cells, the
# power grid against release 1.2's, every testbench run in four states, the reset runs from chosen
# two-state starts, at the minimum lengths and in both power-up orders, the ECO stage's fault check, and
# the read-back of every hand-off view.
SIGNOFF_CHECKS := check-floorplan check-scan check-xprop rules-report rules-report-fault clock-report \
  spare-report spare-report-faults grid-compare grid-compare-fault bench-four-state bench-starts bench-minimum-resets bench-power-order \
  eco-fault handoff-check handoff-check-faults

signoff: gds release12-def
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) -k --no-print-directory LAYOUT_DIR=build/flow CHECK_DEF=build/flow/final.def \
	  SCAN_NETLIST=build/flow/final.v $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

signoff-run: release12-def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.2's routed DEF, rebuilt by make from its commit: the start of release 2.0's [frozen] check.
# The commit's own files are unpacked into a folder of their own and built there with its own Makefile,
# from an empty environment, so that nothing of this checkout's settings reaches that build. The DEF
# must equal the released one byte for byte (record 020).

RELEASE12_COMMIT := a64a6defeb5bf11b1206c972d9c1c4c113e6514b
RELEASE12_MD5 := 4536df868a47725e71e10916acbcc4f4
RELEASE12_DIR := build/release-1.2
RELEASE12_DEF := $(RELEASE12_DIR)/final.def

.PHONY: release12-def
release12-def: $(RELEASE12_DEF)

$(RELEASE12_DEF):
	rm -rf $(RELEASE12_DIR)
	mkdir -p $(RELEASE12_DIR)/src
	git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_DIR)/src
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) -C $(RELEASE12_DIR)/src eco1-finish \
	  > $(RELEASE12_DIR)/build.log 2>&1 || { tail -30 $(RELEASE12_DIR)/build.log; exit 1; }
	echo "$(RELEASE12_MD5)  $(RELEASE12_DIR)/src/build/eco1/flow/final.def" | md5sum -c
	cp $(RELEASE12_DIR)/src/build/eco1/flow/final.def $@

# Power grid against release 1.2
# The special wiring and the supply pins must equal release 1.2's line for line, and a copy with one M9
# strap moved must fail.
.PHONY: grid-compare grid-compare-fault
grid-compare: $(RELEASE12_DEF)
	python3 scripts/compare_grid.py compare $(RELEASE12_DEF) $(LAYOUT_DIR)/final.def

grid-compare-fault: $(RELEASE12_DEF)
	mkdir -p $(LAYOUT_DIR)/fault
	python3 scripts/compare_grid.py fault $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/fault/grid.def
	if python3 scripts/compare_grid.py compare $(RELEASE12_DEF) $(LAYOUT_DIR)/fault/grid.def; then \
	  echo "The grid comparison passed a moved strap"; exit 1; fi
	echo "The grid comparison failed on the moved strap, as it must"

# The pin places that every release keeps, from release 1.2's routed DEF
.PHONY: pin-places
pin-places: $(RELEASE12_DEF)
	python3 scripts/pin_places.py $< flow/pin_places.tcl

# Release: the same run with the release bars, under which nothing may stay open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf build/*

# Marlow-MCC build: RTL to GDS, hand-off views, testbench and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/marlow_mcc.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

include tools/flow.mk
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
# The sign-off command judges the routed block, and our own scripts cover what it does not measure:
# floorplan and scan targets, scan shift, four-state reset, yield rules and the clock tree's figures,
# every testbench run in four states, the reset runs from chosen two-state starts, at the minimum
# lengths and in both power-up orders, the ECO stage's fault check,
# and the read-back of every hand-off view.
SIGNOFF_CHECKS := check-floorplan check-scan check-xprop rules-report rules-report-fault clock-report \
  bench-four-state bench-starts bench-minimum-resets bench-power-order eco-fault handoff-check \
  handoff-check-faults

signoff: gds handoff
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) -k --no-print-directory CHECK_DEF=build/flow/final.def SCAN_NETLIST=build/flow/final.v \
	  $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release: the same run with the release bars, under which nothing may stay open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf build/*

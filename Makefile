# Marlow-MCC build: RTL to GDS, hand-off views, testbench and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/marlow_mcc.toml
SIGNOFF_ECO1_CONFIG := signoff/marlow_mcc_eco1.toml
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

# Blocks
# Release 1.1 is the released layout, and release 1.2 is ECO 1 on it. The hand-off views are the ECO
# block's unless HANDOFF_BLOCK = 1.1 asks for the released block's.
HANDOFF_BLOCK ?= eco1
ifeq ($(HANDOFF_BLOCK),eco1)
HANDOFF_LAYOUT := build/eco1/flow
HANDOFF_DIR := build/handoff
SIGNOFF_REPORT := build/signoff/marlow_mcc_eco1/report.json
HANDOFF_DESIGN_JSON := eco/design.json
HANDOFF_BENCH_DIR := build/eco1/bench
REGISTER_MAP_RELEASE :=
else ifeq ($(HANDOFF_BLOCK),1.1)
HANDOFF_LAYOUT := build/flow
HANDOFF_DIR := build/handoff-1.1
SIGNOFF_REPORT := build/signoff/marlow_mcc/report.json
HANDOFF_DESIGN_JSON := design.json
HANDOFF_BENCH_DIR := build/bench
REGISTER_MAP_RELEASE := 1.1
else
$(error HANDOFF_BLOCK is eco1 or 1.1, not $(HANDOFF_BLOCK))
endif

# The own checks' settings for each block
BLOCK_1.1 := HANDOFF_BLOCK=1.1 CHECK_DEF=build/flow/final.def SCAN_NETLIST=build/flow/final.v
BLOCK_ECO1 := HANDOFF_BLOCK=eco1 LAYOUT_DIR=build/eco1/flow CHECK_DEF=build/eco1/flow/final.def \
  CHECK_SYNTH=build/eco1/flow/synth.v SCAN_NETLIST=build/eco1/flow/final.v XPROP_NETLIST=build/eco1/flow/synth.v \
  DESIGN_JSON=eco/design.json BENCH_DIR=build/eco1/bench CHECKS_DIR=build/eco1/checks

include tools/flow.mk
include tools/eco1.mk
include tools/sim.mk
include tb/sequence_wrap.mk
include tools/checks.mk
include model/model.mk
include tools/handoff.mk

.PHONY: all ci ci-function ci-eco1-function ci-early signoff signoff-run signoff-run-eco1 release model clean

all: gds eco1 handoff

# Landing check
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := ci-function ci-eco1-function place equivalence ci-early check-floorplan check-floorplan-faults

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

ci-eco1-function: eco1-src
	signoff run $(SIGNOFF_ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-eco1-function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

# Full sign-off from a clean checkout
# Both blocks are built and judged, the released one and ECO 1 on it, each by its own configuration.
# The sign-off command judges the routed block, and our own scripts cover what it does not measure:
# floorplan and scan targets, scan shift, four-state reset, yield rules and the clock tree's figures,
# every testbench run in four states, the reset runs from chosen two-state starts, at the minimum
# lengths and in both power-up orders, the ECO stage's fault check,
# and the read-back of every hand-off view.
SIGNOFF_CHECKS := check-floorplan check-scan check-xprop rules-report rules-report-fault clock-report \
  bench-four-state bench-starts bench-minimum-resets bench-power-order eco-fault handoff-check \
  handoff-check-faults

# Both blocks run every own check, the ECO stage's fault check on the routed database that the ECO stage
# starts from, as in the released flow (records 019 and 020).
SIGNOFF_ECO1_CHECKS := $(SIGNOFF_CHECKS)

# The two blocks are judged side by side, each into a log of its own that is shown when both are done.
signoff: gds eco1
	@status=0; \
	$(MAKE) --no-print-directory handoff HANDOFF_BLOCK=1.1 || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_BLOCK=eco1 || status=1; \
	{ block=0; $(MAKE) --no-print-directory signoff-run || block=1; \
	  $(MAKE) -k --no-print-directory $(BLOCK_1.1) $(SIGNOFF_CHECKS) || block=1; \
	  exit $$block; } > build/signoff-1.1.log 2>&1 & released=$$!; \
	{ block=0; $(MAKE) --no-print-directory signoff-run-eco1 || block=1; \
	  $(MAKE) -k --no-print-directory $(BLOCK_ECO1) $(SIGNOFF_ECO1_CHECKS) || block=1; \
	  exit $$block; } > build/signoff-eco1.log 2>&1 & eco=$$!; \
	wait $$released || status=1; \
	wait $$eco || status=1; \
	echo "== release 1.1 block"; cat build/signoff-1.1.log; \
	echo "== ECO 1 block"; cat build/signoff-eco1.log; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-run-eco1: eco1-src
	signoff run $(SIGNOFF_ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release: the same run with the release bars, under which nothing may stay open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf build/*

# Marlow-MCC build: RTL to GDS, hand-off views, testbench and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/marlow_mcc.toml
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

include tools/flow.mk
include tools/metal_eco.mk
include tools/release21_bench.mk
include tools/sim.mk
include tb/sequence_wrap.mk
include tools/checks.mk
include model/model.mk
include tools/handoff.mk

.PHONY: all ci ci-function ci-early signoff signoff-run release model clean

all: gds handoff

# Landing check
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := ci-function place equivalence ci-early check-floorplan check-floorplan-faults release21-resume-case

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
# The sign-off command judges release 2.0's routed block, with release 1.2's routed DEF rebuilt from its
# commit as the start of its frozen outline and pins, and release 2.1's, made from release 2.0's by the
# metal-only stage, with release 2.0's routed DEF as the start of its frozen base layers. Our own scripts
# cover what it does not measure: floorplan and scan targets, scan shift, four-state reset, yield rules
# and the clock tree's figures, the spare cells, the power grid against release 1.2's, every testbench run
# in four states, the reset runs from chosen two-state starts, at the minimum lengths and in both power-up
# orders, the ECO stage's fault check, the read-back of every hand-off view, and for release 2.1 the GDS
# against release 2.0's layer by layer and the directed resume case on both releases' RTL. The two
# releases' checks run side by side, each in folders of its own.
SIGNOFF20_CHECKS := check-floorplan check-scan check-xprop rules-report rules-report-fault clock-report \
  spare-report spare-report-faults grid-compare grid-compare-fault bench-four-state bench-starts bench-minimum-resets \
  bench-power-order eco-fault handoff-check handoff-check-faults
SIGNOFF20_VARS := LAYOUT_DIR=build/flow CHECK_DEF=build/flow/final.def SCAN_NETLIST=build/flow/final.v \
  HANDOFF_LAYOUT=build/flow HANDOFF_DIR=build/handoff-2.0 HANDOFF_DESIGN_JSON=design.json HANDOFF_BENCH_DIR=build/bench \
  SIGNOFF_REPORT=build/signoff/marlow_mcc/report.json REGISTER_MAP_FIXED=ID.revision=0x1 \
  REGISTER_MAP_RUN=bench-poppy-ring RING_LOG=build/bench/poppy/logs/ring.log

SIGNOFF21_CHECKS := check-scan check-xprop rules-report rules-report-fault clock-report spare-report \
  spare-report-faults grid-compare gds-compare gds-compare-fault bench-four-state release21-resume-case \
  release20-resume-weakness handoff-check handoff-check-faults
SIGNOFF21_VARS := LAYOUT_DIR=$(R21_FLOW) CHECK_DEF=$(R21_FLOW)/final.def SCAN_NETLIST=$(R21_FLOW)/final.v \
  XPROP_NETLIST=$(R21_FLOW)/synth.v DESIGN_JSON=$(R21_DESIGN) BENCH_DIR=$(R21_DIR)/bench CHECKS_DIR=$(R21_DIR)/checks \
  SPARE_ROOM=report

.PHONY: signoff20 signoff21

signoff: gds release12-def release21 release21-synth
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse signoff20 signoff21

signoff20:
	@status=0; \
	$(MAKE) --no-print-directory handoff $(SIGNOFF20_VARS) || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) -k --no-print-directory $(SIGNOFF20_VARS) $(SIGNOFF20_CHECKS) || status=1; \
	echo "release 2.0 sign-off and own scripts: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

signoff21:
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory release21-signoff || status=1; \
	$(MAKE) -k --no-print-directory $(SIGNOFF21_VARS) $(SIGNOFF21_CHECKS) || status=1; \
	echo "release 2.1 sign-off and own scripts: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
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

# GDS of release 2.1 against release 2.0's, layer by layer
GDS_OLD ?= build/flow/final.gds
GDS_NEW ?= build/release-2.1/flow/final.gds
GDS_COMPARE_REPORT ?= build/release-2.1/gds_compare.rpt
GDS_FAULT_DIR ?= build/release-2.1/fault

# The merge writes the DEF's soft placement blockages on a layer that the kit's map does not name, and
# the GDS writer numbers it 31/0. Any other layer without a name fails the comparison.
GDS_LAYER_NAMES ?= --layer-name 31/0=PLACEMENT_BLK

.PHONY: gds-compare gds-compare-fault

# The GDS files are not prerequisites, so that a comparison never starts a layout build. A missing file
# fails the comparison.
gds-compare:
	mkdir -p $(dir $(GDS_COMPARE_REPORT))
	python3 scripts/compare_gds.py compare $(GDS_OLD) $(GDS_NEW) $(GDS_LAYER_NAMES) --report $(GDS_COMPARE_REPORT)

# A copy of the new GDS with one Active shape moved by 1 nm must fail on that layer.
gds-compare-fault:
	mkdir -p $(GDS_FAULT_DIR)
	python3 scripts/compare_gds.py fault $(GDS_NEW) $(GDS_FAULT_DIR)/final.gds
	status=0; \
	python3 scripts/compare_gds.py compare $(GDS_NEW) $(GDS_FAULT_DIR)/final.gds $(GDS_LAYER_NAMES) \
	  --report $(GDS_FAULT_DIR)/gds_compare.rpt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^GDS compare: FAIL, base layers changed: Active ' $(GDS_FAULT_DIR)/gds_compare.rpt; then \
	  echo "The GDS comparison did not fail on the moved Active shape (exit $$status)"; exit 1; fi; \
	echo "The GDS comparison failed on the moved Active shape, as it must"

# The pin places that every release keeps, from release 1.2's routed DEF
.PHONY: pin-places
pin-places: $(RELEASE12_DEF)
	python3 scripts/pin_places.py $< flow/pin_places.tcl

# Release: the same run with the release bars, under which nothing may stay open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf build/*

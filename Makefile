# Marlow-MCC build: RTL to GDS, hand-off views, testbench and sign-off

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# The spare cells of the signed-off layout, counted from its DEF (every component named spare_*, the
# revision twins among them), for the goal on placed cells without spares. With no DEF the count is
# empty and that goal fails.
SIGNOFF_DEF ?= build/flow/final.def
SIGNOFF_SPARES = $$(awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
  inside && $$2 ~ /^spare_/ { count++ } END { if (count) print count }' $(SIGNOFF_DEF) 2>/dev/null)
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

include tools/flow.mk
include tools/sim.mk
include scripts/power_traffic.mk
include scripts/macro_power.mk
include scripts/macro_gate_options.mk
include tb/sequence_wrap.mk
include tools/checks.mk
include model/model.mk
include tools/handoff.mk

.PHONY: all ci ci-function ci-early signoff signoff-run release model clean

all: gds handoff

# Landing check
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := ci-function place equivalence ci-early check-floorplan check-floorplan-faults resume-case check-macro-access \
  power-bench-check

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
# The sign-off command judges the routed block, with release 3.0's routed DEF rebuilt from its commit as
# the start of its frozen pins and outline. Our own scripts cover what it does not measure: floorplan and scan
# targets, scan shift, four-state reset, yield rules and the clock tree's figures, the spare cells, every
# testbench run in four states, the reset runs from chosen two-state starts, at the minimum lengths and in
# both power-up orders, the resume case, the ECO stage's fault check and the read-back of every hand-off
# view, and the power grid against release 3.0's.
SIGNOFF_CHECKS := check-floorplan check-floorplan-final check-scan check-xprop rules-report rules-report-fault clock-report \
  clock-report-fault spare-report spare-report-faults bench-four-state resume-case bench-starts \
  bench-minimum-resets bench-power-order eco-fault handoff-check handoff-check-faults grid-compare \
  grid-compare-fault check-macro-access

signoff: gds release30-def
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) -k --no-print-directory $(SIGNOFF_CHECKS) || status=1; \
	echo "sign-off and own scripts: $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# The floorplan and scan targets on the routed block too, where the SLVT share is the released one
.PHONY: check-floorplan-final
check-floorplan-final: $(LAYOUT_DIR)/final.def
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(LAYOUT_DIR)/final.def CHECKS_DIR=$(CHECKS_DIR)/final

signoff-run: release30-def
	signoff run $(SIGNOFF_CONFIG) -D spares=$(SIGNOFF_SPARES) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.2's routed DEF, rebuilt by make from its commit: the start of release 2.0's to 3.0's [frozen]
# check.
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

# Releases 2.0, 2.1, 3.0, 4.0 and 5.0, rebuilt by make from their commits as release 1.2 is, each in a folder
# of its own and from an empty environment. Releases 2.0, 3.0, 4.0 and 5.0 are their full flows; release 2.1 is release
# 2.0's flow followed by its metal-only stage. Release 3.0's routed DEF gives the pin places (make
# pin-places) and is the start of the frozen pins and outline and of the grid comparison, and release
# 4.0's is the start of the power prediction (make macro-prediction); the others are not part of make
# signoff. The commits of 2.0 and 2.1 predate the
# testbench that the sign-off now holds fixed, so a sign-off run in such a checkout reads tb/ as changed.
RELEASE20_COMMIT := e1bf9116dbe5206d2510d2c12074d55349f31844
RELEASE20_MD5 := 95da6ace4f068dc1018e971b88caa762
RELEASE20_DIR := build/release-2.0
RELEASE21_COMMIT := 912de5f731e36d2c8fa9d4c1073f654b08b07139
RELEASE21_MD5 := 0877766bd542455caeb2597ad1c765e0
RELEASE21_DIR := build/release-2.1
RELEASE30_COMMIT := af490a576080f6db2c6fbc2ea253339765b1af14
RELEASE30_MD5 := ba8ad020fbbf5888ec57651b6b3ded09
RELEASE30_DIR := build/release-3.0
RELEASE40_COMMIT := becf9a8f557b771552055923a0c0bd58dc4d04ac
RELEASE40_MD5 := dade2925c92057428ad38edd59386f97
RELEASE40_DIR := build/release-4.0
RELEASE50_COMMIT := c15c950937556acc8e5c5a6f9f54815cb6001d8c
RELEASE50_MD5 := 8bda63c1ef8f06e0673091f8dc0676f3
RELEASE50_DIR := build/release-5.0

.PHONY: release20-def release21-def release30-def release40-def release50-def
release20-def: $(RELEASE20_DIR)/final.def
release21-def: $(RELEASE21_DIR)/final.def
release30-def: $(RELEASE30_DIR)/final.def
release40-def: $(RELEASE40_DIR)/final.def
release50-def: $(RELEASE50_DIR)/final.def

# release_def: folder, commit, make goals, DEF inside the build, MD5
define release_def
	rm -rf $(1)
	mkdir -p $(1)/src
	git archive $(2) | tar -x -C $(1)/src
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) -C $(1)/src $(3) > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
	echo "$(5)  $(1)/src/$(4)" | md5sum -c
	cp $(1)/src/$(4) $(1)/final.def
endef

$(RELEASE20_DIR)/final.def:
	$(call release_def,$(RELEASE20_DIR),$(RELEASE20_COMMIT),gds,build/flow/final.def,$(RELEASE20_MD5))

$(RELEASE21_DIR)/final.def:
	$(call release_def,$(RELEASE21_DIR),$(RELEASE21_COMMIT),gds release21,build/release-2.1/flow/final.def,$(RELEASE21_MD5))

$(RELEASE30_DIR)/final.def:
	$(call release_def,$(RELEASE30_DIR),$(RELEASE30_COMMIT),gds,build/flow/final.def,$(RELEASE30_MD5))

$(RELEASE40_DIR)/final.def:
	$(call release_def,$(RELEASE40_DIR),$(RELEASE40_COMMIT),gds,build/flow/final.def,$(RELEASE40_MD5))

$(RELEASE50_DIR)/final.def:
	$(call release_def,$(RELEASE50_DIR),$(RELEASE50_COMMIT),gds,build/flow/final.def,$(RELEASE50_MD5))

# Power grid against release 3.0
# The special wiring and the supply pins must equal release 3.0's line for line, and a copy with one M9
# strap moved must fail.
.PHONY: grid-compare grid-compare-fault
grid-compare: $(RELEASE30_DIR)/final.def
	python3 scripts/compare_grid.py compare $(RELEASE30_DIR)/final.def $(LAYOUT_DIR)/final.def

grid-compare-fault: $(RELEASE30_DIR)/final.def
	mkdir -p $(LAYOUT_DIR)/fault
	python3 scripts/compare_grid.py fault $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/fault/grid.def
	if python3 scripts/compare_grid.py compare $(RELEASE30_DIR)/final.def $(LAYOUT_DIR)/fault/grid.def; then \
	  echo "The grid comparison passed a moved strap"; exit 1; fi
	echo "The grid comparison failed on the moved strap, as it must"

# Pin places
# Every pin takes its place in release 3.0's routed DEF, on the same outline.
.PHONY: pin-places
pin-places: $(RELEASE30_DIR)/final.def
	python3 scripts/pin_places.py $< flow/pin_places.tcl --title "Pin places of release 3.0"

# Release: the same run with the release bars, under which nothing may stay open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf build/*

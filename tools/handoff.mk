# Hand-off views of the routed block, their read-back checks and the figures of the integration notes.
# Included from the project's root Makefile after flow.mk. The views are of the routed block in build/flow
# unless HANDOFF_LAYOUT names another layout; they go to build/handoff, the checks' reports to
# build/handoff/check.

HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= $(FLOW_BUILD)
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
HANDOFF_DESIGN_JSON ?= $(DESIGN_JSON)
HANDOFF_BENCH_DIR ?= $(BENCH_DIR)
REGISTER_MAP_RUN ?= bench-poppy-ring
RING_LOG ?= $(HANDOFF_BENCH_DIR)/poppy/logs/ring.log

# The routed database, DEF, netlist and GDS that the views are made from are HANDOFF_LAYOUT's final.*, and
# the sign-off report must name that DEF among its inputs.

# Read-back tolerances, in ps
# Sign-off picks its reference registers one corner at a time, and the hand-off constraints one register for
# all three corners, which moved the typical and fast setup slack by 1.0 ps. A Liberty view's tables are
# interpolated between the loads and slews at which they were taken. On top of this tolerance a port may
# read worse in a view than flat by its reference register's early-to-late spread, which flat timing
# credits back and a view cannot (up to 22 ps at the slow corner on the violation stream's outputs).
# The views come from laypnr's timer and flat timing from OpenROAD's. Where a tie cell rules out some of a
# cell's conditional arcs, OpenROAD still takes the early slew from all of them, and laypnr only from those
# left. On release 3.0's ring_in_data[8] path the revision tie on an AOI221xp5 gives a rising slew of 25.7 ps
# in OpenROAD against 33.9 ps in laypnr, so the next NAND2xp5 is 1.7 ps faster flat, and the slow view reads
# that port's hold 1.7 ps better than flat timing (77.6 against 75.9 ps). Every other port of every view
# reads at most 0.2 ps better than flat, so a port's tolerance is 2 ps.
HANDOFF_SLACK_TOLERANCE ?= 2
HANDOFF_PORT_TOLERANCE ?= 2

HANDOFF_ENV = FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(abspath $(HANDOFF_LAYOUT)) PLATFORM_DIR=$(PLATFORM_DIR) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_CHECK=$(abspath $(HANDOFF_CHECK)) DESIGN_NAME=$(DESIGN_NAME) \
  NUM_CORES=$(NUM_CORES)

.PHONY: handoff handoff-check handoff-check-faults handoff-check-lef handoff-check-timing handoff-check-liberty \
  handoff-check-gds register-map-check register-map-judge integration-figures

# Views
# The parasitics are extracted by OpenROAD from the DEF. laypnr's own extraction of the same layout, the
# flow's final.spef, timed the slow corner 4.9 ps worse than sign-off (75.6 against 80.5 ps of setup
# slack), with or without via resistance, while OpenROAD's with the kit's via resistance gave 79.8. Each
# timing view is written in a session of its own corner, from the functional constraints without their
# driving cells. The abstract's M7 obstructions are cut back from the reserved tracks. Each mode's
# constraints are written out on the extracted layout, so that they need no helper script.
handoff: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.gds
	$(MAKE) --no-print-directory rules-report LAYOUT_DIR=$(HANDOFF_LAYOUT)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/doc
	$(HANDOFF_ENV) $(OPENROAD_EXE) -no_init -threads $(NUM_CORES) -exit flow/handoff_spef.tcl \
	  > $(HANDOFF_DIR)/parasitics.log 2>&1 || { tail -20 $(HANDOFF_DIR)/parasitics.log; exit 1; }
	grep '^Parasitics' $(HANDOFF_DIR)/parasitics.log
	grep -v '^set_driving_cell' $(SDC_FILE) > $(HANDOFF_DIR)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/views.sdc HANDOFF_CORNER=$$corner \
	    $(PNR_EXE) -exit flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	tclsh flow/abstract_tracks.tcl $(HANDOFF_DIR)/$(DESIGN_NAME).grown.lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	rm $(HANDOFF_DIR)/$(DESIGN_NAME).grown.lef $(HANDOFF_DIR)/views.sdc
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) HANDOFF_MODE=$$mode $(PNR_EXE) -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$mode.log; exit 1; }; \
	  grep '^Constraints' $(HANDOFF_DIR)/$$mode.log; \
	done
	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp $(HANDOFF_LAYOUT)/rules.rpt $(HANDOFF_DIR)/$(DESIGN_NAME)_rules.rpt
	python3 scripts/register_map.py table doc/interface.rst $(HANDOFF_DIR)/$(DESIGN_NAME)_registers.csv
	python3 scripts/scan_chains.py $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/scan_chains.svh \
	  --order $(HANDOFF_DIR)/$(DESIGN_NAME)_scan_chains.txt && rm $(HANDOFF_DIR)/scan_chains.svh
	cp doc/integration.rst doc/integration_figures.rst doc/interface.rst $(HANDOFF_DIR)/doc/
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/doc

# Read-back checks
# Each step runs even when an earlier one fails, and the last line counts them. The Liberty views are
# judged against the flat port slack that the timing step writes, so timing runs first.
HANDOFF_CHECKS := handoff-check-lef handoff-check-timing handoff-check-liberty handoff-check-gds register-map-check

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@passed=0; failed=0; \
	for step in $(HANDOFF_CHECKS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "handoff-check: $$passed passed, $$failed failed" | tee $(HANDOFF_CHECK)/summary.txt; \
	test $$failed -eq 0

# LEF abstract against the DEF, in the place-and-route tool
HANDOFF_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK)
	@test -f $(HANDOFF_LEF) || { echo "handoff-check-lef: FAIL, no $(HANDOFF_LEF)"; exit 1; }
	@$(HANDOFF_ENV) HANDOFF_LEF=$(abspath $(HANDOFF_LEF)) HANDOFF_DEF=$(abspath $(HANDOFF_LAYOUT))/final.def \
	  RESERVED_M7_OFFSET=$(RESERVED_M7_OFFSET) RESERVED_M7_PERIOD=$(RESERVED_M7_PERIOD) \
	  $(PNR_EXE) -exit flow/handoff_lef_check.tcl > $(HANDOFF_CHECK)/lef.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|      |LEF|Error)' $(HANDOFF_CHECK)/lef.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^LEF READ-BACK PASS' $(HANDOFF_CHECK)/lef.log; then \
	    echo "handoff-check-lef: FAIL, see $(HANDOFF_CHECK)/lef.log"; exit 1; fi

# Netlist, parasitics and each mode's constraints in the timer, at every corner, against sign-off
# The timing read-backs run in OpenROAD's timer. laypnr's timer read 5.6 ps less setup slack than sign-off
# in shift mode at the slow corner on the same netlist, parasitics and constraints (271.4 against 277.0 ps),
# all of it on one AO32x1 arc (65.1 against 59.7 ps), while OpenROAD gave 277.0.
HANDOFF_TIMER = $(OPENROAD_EXE) -no_init -threads $(NUM_CORES)
HANDOFF_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_SPEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).spef
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_TIMING_MODES ?= $(HANDOFF_MODES)
HANDOFF_TIMING_CORNERS ?= $(HANDOFF_CORNERS)
handoff-check-timing:
	@mkdir -p $(HANDOFF_CHECK)
	@test -f $(SIGNOFF_REPORT) || { echo "handoff-check-timing: FAIL, no sign-off report $(SIGNOFF_REPORT)"; exit 1; }
	@failed=0; \
	for mode in $(HANDOFF_TIMING_MODES); do \
	  for corner in $(HANDOFF_TIMING_CORNERS); do \
	    log=$(HANDOFF_CHECK)/timing_$${mode}_$$corner.log; \
	    $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_MODE_SDC=$(abspath $(HANDOFF_SDC_DIR))/$(DESIGN_NAME)_$$mode.sdc \
	      HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
	      HANDOFF_RESULTS=$(abspath $(HANDOFF_CHECK))/timing_$${mode}_$$corner.txt \
	      SIGNOFF_REPORT=$(abspath $(SIGNOFF_REPORT)) HANDOFF_SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) \
	      HANDOFF_DEF_NAME=$(HANDOFF_LAYOUT)/final.def \
	      $(HANDOFF_TIMER) -exit flow/handoff_timing_check.tcl > $$log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|      |Error)' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^ok ' $$log; then \
	      failed=1; echo "handoff-check-timing: FAIL in $$mode at $$corner, see $$log"; fi; \
	  done; \
	done; \
	exit $$failed

# Liberty views against the port budgets and the flat port slack
HANDOFF_LIBERTY_DIR ?= $(HANDOFF_DIR)
HANDOFF_FLAT_DIR ?= $(HANDOFF_CHECK)
HANDOFF_LIBERTY_CORNERS ?= $(HANDOFF_CORNERS)
handoff-check-liberty:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	for corner in $(HANDOFF_LIBERTY_CORNERS); do \
	  flat=$(abspath $(HANDOFF_FLAT_DIR))/timing_func_$$corner.txt; log=$(HANDOFF_CHECK)/liberty_$$corner.log; \
	  if [ ! $$flat -nt $(HANDOFF_NETLIST) ]; then \
	    echo "handoff-check-liberty: FAIL, no flat port slack of these views at $$corner: run handoff-check-timing"; \
	    failed=1; continue; fi; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_FLAT_RESULTS=$$flat \
	    HANDOFF_LIBERTY=$(abspath $(HANDOFF_LIBERTY_DIR))/$(DESIGN_NAME)_$$corner.lib \
	    HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) HANDOFF_MODE_SDC=$(abspath $(HANDOFF_DIR))/$(DESIGN_NAME)_func.sdc \
	    HANDOFF_PORT_TOLERANCE=$(HANDOFF_PORT_TOLERANCE) HANDOFF_LEF=$(abspath $(HANDOFF_DIR))/$(DESIGN_NAME).lef \
	    $(HANDOFF_TIMER) -exit flow/handoff_liberty_check.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(FAIL|      |Error)' $$log | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q 'largest difference' $$log; then \
	    failed=1; echo "handoff-check-liberty: FAIL at $$corner, see $$log"; fi; \
	done; \
	exit $$failed

# GDS against the DEF's outline and pin shapes, in KLayout
HANDOFF_GDS ?= $(HANDOFF_DIR)/$(DESIGN_NAME).gds
handoff-check-gds:
	@mkdir -p $(HANDOFF_CHECK)
	@test -f $(HANDOFF_GDS) || { echo "handoff-check-gds: FAIL, no $(HANDOFF_GDS)"; exit 1; }
	@$(KLAYOUT_EXE) -zz -r flow/handoff_gds_check.py -rd gds_file=$(HANDOFF_GDS) -rd def_file=$(HANDOFF_LAYOUT)/final.def \
	  > $(HANDOFF_CHECK)/gds.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|GDS|ERROR)' $(HANDOFF_CHECK)/gds.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^GDS READ-BACK PASS' $(HANDOFF_CHECK)/gds.log; then \
	    echo "handoff-check-gds: FAIL, see $(HANDOFF_CHECK)/gds.log"; exit 1; fi

# Ring register map against the ring run's answers
# The map gives the current release's values of fixed fields. An earlier release's own values are named
# in REGISTER_MAP_FIXED (for release 2.0's RTL: ID.revision=0x1).
REGISTER_MAP ?= doc/interface.rst
REGISTER_MAP_FIXED ?=
register-map-check:
	@$(MAKE) --no-print-directory $(REGISTER_MAP_RUN) DESIGN_JSON=$(HANDOFF_DESIGN_JSON) BENCH_DIR=$(HANDOFF_BENCH_DIR)
	@$(MAKE) --no-print-directory register-map-judge

register-map-judge:
	@mkdir -p $(HANDOFF_CHECK)
	@python3 scripts/register_map.py check $(REGISTER_MAP) $(RING_LOG) $(addprefix --fixed ,$(REGISTER_MAP_FIXED)) \
	  > $(HANDOFF_CHECK)/register_map.log 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECK)/register_map.log; \
	  if [ $$status -ne 0 ]; then echo "register-map-check: FAIL"; exit 1; fi

# Bad inputs
# Each check must fail on its own bad copy: a LEF pin moved by two M4 tracks, a functional SDC whose core
# clock is 20 ps shorter, a slow Liberty view with 50 ps more on every delay of viol_valid, a GDS with one
# pin shape moved by two tracks, and a register map with a register that the ring run never reaches.
HANDOFF_FAULTS := $(HANDOFF_CHECK)/faults
handoff-check-faults:
	@mkdir -p $(HANDOFF_FAULTS)
	@python3 scripts/handoff_faults.py lef-pin $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_FAULTS)/$(DESIGN_NAME).lef \
	  --name viol_valid --change 0.288
	@python3 scripts/handoff_faults.py sdc-period $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc \
	  $(HANDOFF_FAULTS)/$(DESIGN_NAME)_func.sdc --name clk_core --change -20
	@python3 scripts/handoff_faults.py liberty-arc $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib \
	  $(HANDOFF_FAULTS)/$(DESIGN_NAME)_slow.lib --name viol_valid --change 50
	@python3 scripts/handoff_faults.py gds-pin $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_FAULTS)/$(DESIGN_NAME).gds \
	  --name viol_valid --change 0.288
	@python3 scripts/handoff_faults.py map-register doc/interface.rst $(HANDOFF_FAULTS)/interface.rst
	@caught=0; \
	for fault in \
	  "handoff-check-lef HANDOFF_LEF=$(HANDOFF_FAULTS)/$(DESIGN_NAME).lef" \
	  "handoff-check-timing HANDOFF_SDC_DIR=$(HANDOFF_FAULTS) HANDOFF_TIMING_MODES=func HANDOFF_TIMING_CORNERS=slow HANDOFF_CHECK=$(HANDOFF_FAULTS)" \
	  "handoff-check-liberty HANDOFF_LIBERTY_DIR=$(HANDOFF_FAULTS) HANDOFF_LIBERTY_CORNERS=slow HANDOFF_CHECK=$(HANDOFF_FAULTS) HANDOFF_FLAT_DIR=$(HANDOFF_CHECK)" \
	  "handoff-check-gds HANDOFF_GDS=$(HANDOFF_FAULTS)/$(DESIGN_NAME).gds HANDOFF_CHECK=$(HANDOFF_FAULTS)" \
	  "register-map-judge REGISTER_MAP=$(HANDOFF_FAULTS)/interface.rst HANDOFF_CHECK=$(HANDOFF_FAULTS)"; do \
	  set -- $$fault; echo "== $$1 on its bad copy"; \
	  if $(MAKE) --no-print-directory $$fault; then echo "== $$1 passed a bad copy"; \
	  else caught=$$((caught + 1)); echo "== $$1 caught it"; fi; \
	done; \
	echo "handoff-check-faults: $$caught of 5 bad copies caught"; \
	test $$caught -eq 5

# Integration figures
# Every figure of the integration notes comes from this build's reports, through one generated table file.
# The clock and rules reports are made afresh, and the sign-off report must be of the same DEF.
integration-figures: $(HANDOFF_LAYOUT)/final.v $(SIGNOFF_REPORT) $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc
	$(MAKE) --no-print-directory clock-report rules-report LAYOUT_DIR=$(HANDOFF_LAYOUT)
	mkdir -p $(HANDOFF_CHECK)
	python3 scripts/scan_chains.py $(HANDOFF_LAYOUT)/final.v $(HANDOFF_CHECK)/scan_chains.svh > $(HANDOFF_CHECK)/scan_chains.txt
	python3 scripts/integration_figures.py --layout $(HANDOFF_LAYOUT)/final.def --config flow/config.mk \
	  --clock-report $(HANDOFF_LAYOUT)/clock.rpt --rules-report $(HANDOFF_LAYOUT)/rules.rpt --signoff-report $(SIGNOFF_REPORT) \
	  --scan-chains $(HANDOFF_CHECK)/scan_chains.txt --specification doc/specification.rst \
	  --constraints $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc --output doc/integration_figures.rst

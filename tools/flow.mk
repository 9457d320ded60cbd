# Synthesis with gatesyn, the physical flow with laypnr and the equivalence proof with eqcheck.
# The top Makefile includes this file from the project's root.

include flow/config.mk

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

FLOW_BUILD := build/flow
# The block that the checks below judge, the release's unless the caller names another layout folder
LAYOUT_DIR ?= $(FLOW_BUILD)
export FLOW_DIR := $(CURDIR)/flow
export RESULTS_DIR := $(CURDIR)/$(FLOW_BUILD)
export PLATFORM_DIR := $(CURDIR)/$(FLOW_BUILD)/platform
export SDC_FILE := $(CURDIR)/$(SDC_FILE)
export SHIFT_SDC_FILE := $(CURDIR)/$(SHIFT_SDC_FILE)
export VERILOG_FILES := $(abspath $(VERILOG_FILES))

.PHONY: synth floorplan place equivalence flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb
equivalence: $(FLOW_BUILD)/equivalence/report.json

# Content stamps
# A stage runs again only when the content of its inputs or the value of its settings changes, not when
# a file is merely touched. Each stamp holds the checksums and settings, and is rewritten only if they
# differ.
# Each make writes its own new copy and moves it in whole, so that makes which run side by side and look
# at the same stamps never read a half-written one.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Platform
$(FLOW_BUILD)/platform.stamp: FORCE
	$(call stamp,flow/platform.tcl $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl,FLOW_HOME)

$(FLOW_BUILD)/platform.done: $(FLOW_BUILD)/platform.stamp
	tclsh flow/platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	touch $@

# Synthesis
SYNTH_SETTINGS := DESIGN_NAME WINDOW DONT_USE_CELLS
$(FLOW_BUILD)/synth.stamp: $(FLOW_BUILD)/platform.done FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) /opt/signoff/sdc.tcl tools/synth.tcl $(FLOW_BUILD)/platform.stamp,$(SYNTH_SETTINGS))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	rm -rf $(FLOW_BUILD)/stages
	$(SYNTH_EXE) tools/synth.tcl > $(FLOW_BUILD)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(FLOW_BUILD)/synth.log || true

# Floorplan
FLOORPLAN_SCRIPTS := floorplan libraries macros clock_source pins pin_places scan_swap pdn
FLOORPLAN_SETTINGS := DESIGN_NAME CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER CORE_WIDTH CORE_HEIGHT STORE_CHANNEL REGFILE_CHANNEL REGFILE_STACK_GAP CHANNEL_MOUTH MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y TAP_CELL_NAME TAP_DISTANCE IO_PLACER_H IO_PLACER_V
$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v FORCE
	$(call stamp,$(FLOW_BUILD)/synth.v $(SDC_FILE) $(FLOORPLAN_SCRIPTS:%=flow/%.tcl),$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(PNR_EXE) -exit flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 || { tail -20 $(FLOW_BUILD)/floorplan.log; exit 1; }
	grep -E '^(Outline|Macro|Power grid|Scan)' $(FLOW_BUILD)/floorplan.log

# Placement
PLACE_SCRIPTS := place libraries padding clock_source spare_units spares revision_twins macro_gates scan_stitch pins pin_places matrix_array
PLACE_SETTINGS := MATRIX_X MATRIX_Y MATRIX_PITCH_X MATRIX_PITCH_Y WINDOW PLACE_DENSITY CELL_PAD_IN_SITES_GLOBAL_PLACEMENT DONT_USE_CELLS NUM_CORES IO_PLACER_H IO_PLACER_V \
  SPARE_RADIUS SPARE_GROUPS SPARE_VT CLOCK_PORTS
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call stamp,$(FLOW_BUILD)/floorplan.stamp $(SDC_FILE) $(PLACE_SCRIPTS:%=flow/%.tcl),$(PLACE_SETTINGS))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp
	$(PNR_EXE) -exit flow/place.tcl > $(FLOW_BUILD)/place.log 2>&1 || { tail -20 $(FLOW_BUILD)/place.log; exit 1; }
	grep -E '^(Scan|Padding)' $(FLOW_BUILD)/place.log
	cat $(FLOW_BUILD)/place_summary.rpt

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through the build folder's link and inputs beside its job, so it runs in the
# real folder with its inputs one level down. Scan enable is held low and the scan outputs, which the RTL
# ties low, are taken off both sides.
EQUIV_DIR = $(realpath $(FLOW_BUILD))/equivalence
EQUIV_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*)) \
  $(foreach macro,fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
$(FLOW_BUILD)/equivalence/report.json: $(FLOW_BUILD)/place.odb tools/eqcheck/netlist.tcl
	rm -rf $(FLOW_BUILD)/equivalence
	mkdir -p $(FLOW_BUILD)/equivalence/inputs
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) -G WINDOW=$(WINDOW) $(EQUIV_LIBS:%=--lib %) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(VERILOG_FILES) \
	  > $(FLOW_BUILD)/equivalence/reference.log 2>&1 || { tail -20 $(FLOW_BUILD)/equivalence/reference.log; exit 1; }
	EQUIV_NETLIST=$(EQUIV_DIR)/inputs/place.v $(PNR_EXE) -exit tools/eqcheck/netlist.tcl \
	  > $(FLOW_BUILD)/equivalence/netlist.log 2>&1 || { tail -20 $(FLOW_BUILD)/equivalence/netlist.log; exit 1; }
	cp -r $(FLOW_BUILD)/stages $(EQUIV_DIR)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/place.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_trace, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 5400"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > result.txt 2>&1; status=$$?; tail -5 result.txt; exit $$status

comma := ,
space := $(subst ,, )

flow-clean:
	rm -rf $(FLOW_BUILD)

# Clock tree
.PHONY: cts
cts: $(FLOW_BUILD)/cts.odb

CTS_SCRIPTS := cts corners padding reports scan_restitch macro_clocks
CTS_SETTINGS := DONT_USE_CELLS NUM_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  MAX_CLK_ROUTING_LAYER CTS_ROOT_BUF CTS_BUF_LIST CTS_MAX_SKEW CTS_SINK_SLEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SCAN_HOLD_MARGIN \
  SCAN_LEAF_BAND
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.odb FORCE
	$(call stamp,$(FLOW_BUILD)/place.stamp $(SDC_FILE) $(SHIFT_SDC_FILE) $(CTS_SCRIPTS:%=flow/%.tcl),$(CTS_SETTINGS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(PNR_EXE) -exit flow/cts.tcl > $(FLOW_BUILD)/cts.log 2>&1 || { tail -20 $(FLOW_BUILD)/cts.log; exit 1; }
	grep -E 'CTS-0901|CTS-0928' $(FLOW_BUILD)/cts.log
	cat $(FLOW_BUILD)/cts_summary.rpt

# Routing
.PHONY: route
route: $(FLOW_BUILD)/route.odb

ROUTE_SCRIPTS := route vt_recover route_keepouts corners padding reports macro_clocks
export PRE_GLOBAL_ROUTE_TCL := $(CURDIR)/tools/clock_trunk_layers.tcl
ROUTE_SETTINGS := DONT_USE_CELLS NUM_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  MAX_CLK_ROUTING_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN RESERVED_M7_OFFSET RESERVED_M7_PERIOD \
  DETAILED_ROUTE_END_ITERATION FILL_CELLS VT_RECOVER_FLOOR
$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/cts.odb FORCE
	$(call stamp,$(FLOW_BUILD)/cts.stamp $(SDC_FILE) $(ROUTE_SCRIPTS:%=flow/%.tcl) $(PRE_GLOBAL_ROUTE_TCL),$(ROUTE_SETTINGS))

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.stamp
	$(PNR_EXE) -exit flow/route.tcl > $(FLOW_BUILD)/route.log 2>&1 || { tail -20 $(FLOW_BUILD)/route.log; exit 1; }
	grep -E '^Total |GRT-9011|Clock trunks|Reserved tracks|DRT-0199|ANT-0002' $(FLOW_BUILD)/route.log || true
	cat $(FLOW_BUILD)/global_route_summary.rpt $(FLOW_BUILD)/global_route_repaired_summary.rpt

# Post-route ECO
# The stage fails when a violation remains, after writing its report. Only the summary above the result
# line is shown here; the report goes on with every cell that changed.
.PHONY: eco
eco: $(FLOW_BUILD)/eco.odb

ECO_SCRIPTS := eco route_keepouts corners padding
ECO_SETTINGS := DONT_USE_CELLS NUM_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  MAX_CLK_ROUTING_LAYER CLOCK_PORTS RESERVED_M7_OFFSET RESERVED_M7_PERIOD DETAILED_ROUTE_END_ITERATION FILL_CELLS \
  ECO_SETUP_MARGIN ECO_HOLD_MARGIN
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.odb FORCE
	$(call stamp,$(FLOW_BUILD)/route.stamp $(SDC_FILE) $(SHIFT_SDC_FILE) $(ECO_SCRIPTS:%=flow/%.tcl) $(PRE_GLOBAL_ROUTE_TCL),$(ECO_SETTINGS))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp
	rm -f $(FLOW_BUILD)/eco.rpt
	$(PNR_EXE) -exit flow/eco.tcl > $(FLOW_BUILD)/eco.log 2>&1; status=$$?; \
	  if [ -f $(FLOW_BUILD)/eco.rpt ]; then sed '/^Run time/q' $(FLOW_BUILD)/eco.rpt; else tail -20 $(FLOW_BUILD)/eco.log; fi; \
	  exit $$status

# The stage on two copies of the routed block, each with its six most loaded wide buffers cut to BUFx2.
# On the first it must mend the buffers and lift every hold slack to a margin of 12 ps, which makes it
# add hold buffers across the block. On the second, where those cells and their nets are held with
# dont-touch, it must fail.
# ECO_FAULT_DB is the database that the copies are made from, the routing stage's unless named.
ECO_FAULT_DIR = $(LAYOUT_DIR)/eco_fault
ECO_FAULT_DB ?= $(LAYOUT_DIR)/route.odb
ECO_FAULT_HOLD_MARGIN := 12
.PHONY: eco-fault
eco-fault: $(ECO_FAULT_DB)
	rm -rf $(ECO_FAULT_DIR)
	for fault in downsize downsize_held; do \
	  mkdir -p $(ECO_FAULT_DIR)/$$fault; \
	  FAULT=$$fault FAULT_DB=$(ECO_FAULT_DB) FAULT_OUT=$(ECO_FAULT_DIR)/$$fault/route.odb \
	    $(PNR_EXE) -exit tests/faults/eco_downsize.tcl > $(ECO_FAULT_DIR)/$$fault/fault.log 2>&1 \
	    || { tail -20 $(ECO_FAULT_DIR)/$$fault/fault.log; exit 1; }; \
	  grep '^Downsized' $(ECO_FAULT_DIR)/$$fault/fault.log; \
	done
	RESULTS_DIR=$(CURDIR)/$(ECO_FAULT_DIR)/downsize ECO_HOLD_MARGIN=$(ECO_FAULT_HOLD_MARGIN) \
	  $(PNR_EXE) -exit flow/eco.tcl > $(ECO_FAULT_DIR)/downsize/eco.log 2>&1 \
	  || { tail -20 $(ECO_FAULT_DIR)/downsize/eco.log; echo "The ECO left the downsized copy failing"; exit 1; }
	sed '/^Run time/q' $(ECO_FAULT_DIR)/downsize/eco.rpt
	grep -q '^Result: [1-9][0-9]* cells changed, no violation remains$$' $(ECO_FAULT_DIR)/downsize/eco.rpt
	awk '/ hold / && $$(NF-1) < $(ECO_FAULT_HOLD_MARGIN) { print "Hold left under the margin:", $$0; short = 1 } \
	  END { exit short }' $(ECO_FAULT_DIR)/downsize/eco.rpt
	if RESULTS_DIR=$(CURDIR)/$(ECO_FAULT_DIR)/downsize_held $(PNR_EXE) -exit flow/eco.tcl \
	  > $(ECO_FAULT_DIR)/downsize_held/eco.log 2>&1; then \
	  echo "The ECO passed with the held buffers still failing"; exit 1; fi
	grep '^Result: .* violations remain' $(ECO_FAULT_DIR)/downsize_held/eco.rpt
	echo "The ECO mended the downsized copy and failed on the held one, as it must"

# Final views
.PHONY: finish
finish: $(FLOW_BUILD)/final.def

$(FLOW_BUILD)/finish.stamp: $(FLOW_BUILD)/eco.odb FORCE
	$(call stamp,$(FLOW_BUILD)/eco.stamp $(SDC_FILE) $(SHIFT_SDC_FILE) flow/finish.tcl flow/corners.tcl flow/reports.tcl,NUM_CORES)

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/finish.stamp
	$(PNR_EXE) -exit flow/finish.tcl > $(FLOW_BUILD)/finish.log 2>&1 || { tail -20 $(FLOW_BUILD)/finish.log; exit 1; }
	cat $(FLOW_BUILD)/final_summary.rpt $(FLOW_BUILD)/final_shift_summary.rpt

# GDS
# KLayout streams the DEF and merges the cells' layouts. The kit ships no layout for its fake memories,
# which stay empty cells.
KLAYOUT_EXE ?= klayout
.PHONY: gds
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/merge_gds.py
	$(KLAYOUT_EXE) -zz -r flow/merge_gds.py -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(FLOW_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/gds.log; rm -f $@; exit 1; }
	grep '^GDS' $(FLOW_BUILD)/gds.log

# Yield rules and clock targets
# The rules report reads a DEF without remaking it, so that a damaged copy can be judged as it stands.
# Its DEF and report are passed to the script in its own command and not exported, since an exported value
# reaches every make below this one and would outrank the block that a later make names (release 1.2's
# first clean-checkout run judged the released DEF as the ECO block's, record 019).
OPENROAD_EXE ?= openroad
RULES_DEF ?= $(LAYOUT_DIR)/final.def
RULES_REPORT ?= $(LAYOUT_DIR)/rules.rpt
.PHONY: rules-report rules-report-fault clock-report
rules-report:
	test -f $(RULES_DEF)
	RULES_DEF=$(RULES_DEF) RULES_REPORT=$(RULES_REPORT) \
	  $(OPENROAD_EXE) -exit -no_init -threads 1 flow/rules_report.tcl > $(RULES_REPORT:.rpt=.log) 2>&1; \
	  status=$$?; sed -n '/^Clock trunks/,$$p' $(RULES_REPORT:.rpt=.log); exit $$status

# The same report on a copy of the final DEF with one M7 wire moved onto a reserved track must fail.
rules-report-fault: $(LAYOUT_DIR)/final.def
	mkdir -p $(LAYOUT_DIR)/fault
	tclsh tests/faults/reserved_track_wire.tcl $< $(LAYOUT_DIR)/fault/final.def
	if $(MAKE) -f tools/flow.mk rules-report RULES_DEF=$(LAYOUT_DIR)/fault/final.def \
	  RULES_REPORT=$(LAYOUT_DIR)/fault/rules.rpt; then \
	  echo "The rules report passed a wire on a reserved track"; exit 1; fi
	grep -q '^Reserved M7 tracks: .* FAIL$$' $(LAYOUT_DIR)/fault/rules.rpt
	echo "The rules report failed on the wire moved onto a reserved track, as it must"

clock-report: $(LAYOUT_DIR)/final.def
	RESULTS_DIR=$(abspath $(LAYOUT_DIR)) $(PNR_EXE) -exit flow/clock_report.tcl > $(LAYOUT_DIR)/clock.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/clock.rpt 2>/dev/null || tail -20 $(LAYOUT_DIR)/clock.log; exit $$status

# The same report on a copy of the routed database with one macro clock gate's enable on a high tie cell
# must fail, since the ports behave as before and only the power would show it.
.PHONY: clock-report-fault
clock-report-fault: $(LAYOUT_DIR)/final.def
	rm -rf $(LAYOUT_DIR)/fault/clock
	mkdir -p $(LAYOUT_DIR)/fault/clock
	FAULT_DB=$(abspath $(LAYOUT_DIR))/final.odb FAULT_OUT=$(abspath $(LAYOUT_DIR))/fault/clock/final.odb \
	  $(PNR_EXE) -exit tests/faults/macro_gate_open.tcl > $(LAYOUT_DIR)/fault/clock/fault.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/fault/clock/fault.log; exit 1; }
	cp $(LAYOUT_DIR)/final.spef $(LAYOUT_DIR)/fault/clock/final.spef
	if RESULTS_DIR=$(abspath $(LAYOUT_DIR))/fault/clock $(PNR_EXE) -exit flow/clock_report.tcl \
	  > $(LAYOUT_DIR)/fault/clock/clock.log 2>&1; then \
	  echo "The clock report passed a macro clock gate left open"; exit 1; fi
	grep -q "^Macro clock gates that do not take their port's enable and scan enable: 1$$" \
	  $(LAYOUT_DIR)/fault/clock/clock.rpt
	echo "The clock report failed on the macro clock gate left open, as it must"

# Layout picture
# The routed block, with the spare groups as red spots and, after a metal-only fix, the spare cells that
# the fix uses (from its stage report) as green rings, or without a fix the macro clock gates.
PICTURE_LAYOUT ?= $(FLOW_BUILD)
PICTURE_GDS ?= $(PICTURE_LAYOUT)/final.gds
PICTURE_DEF ?= $(PICTURE_LAYOUT)/final.def
PICTURE_MARKED ?= $(PICTURE_LAYOUT)/spare_cells.txt
PICTURE_LABEL ?= spares
PICTURE_GROUPS ?= ^(spare_[0-9]+)_
PICTURE_USED ?= $(PICTURE_LAYOUT)/spares_used.txt
PICTURE_USED_LABEL ?= $(if $(wildcard $(PICTURE_LAYOUT)/metal_eco.rpt),used by the fix,macro clock gates)
PICTURE_PNG ?= doc/layout.png
.PHONY: picture
picture: $(PICTURE_GDS) $(PICTURE_DEF)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$2 ~ /^spare_/ { print $$2 }' \
	  $(PICTURE_DEF) > $(PICTURE_MARKED)
	if [ -f $(PICTURE_LAYOUT)/metal_eco.rpt ]; then \
	  awk '$$1 == "spare" && $$2 !~ /^spare_revision/ { print $$2 }' $(PICTURE_LAYOUT)/metal_eco.rpt; \
	else awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } inside && $$3 == "ICGx8DC_ASAP7_75t_L" \
	  { print $$2 }' $(PICTURE_DEF); fi > $(PICTURE_USED)
	used=; if [ -s $(PICTURE_USED) ]; then used="-rd used=$(PICTURE_USED)"; fi; \
	$(KLAYOUT_EXE) -zz -r flow/picture.py -rd gds_file=$(PICTURE_GDS) -rd def_file=$(PICTURE_DEF) \
	  -rd platform=$(PLATFORM_DIR) -rd marked=$(PICTURE_MARKED) -rd marked_label='$(PICTURE_LABEL)' \
	  $$used -rd used_label='$(PICTURE_USED_LABEL)' \
	  -rd marked_groups='$(PICTURE_GROUPS)' -rd png_file=$(PICTURE_PNG)

# Margin budget
# The flow's final timing on its own extraction against sign-off's, endpoint by endpoint: setup at the
# slow corner and hold at the fast one, in the functional mode (scripts/margin_budget.py).
MARGIN_LAYOUT ?= $(FLOW_BUILD)
MARGIN_SIGNOFF ?= $(SIGNOFF_OUT)
.PHONY: margin-budget
margin-budget:
	RESULTS_DIR=$(abspath $(MARGIN_LAYOUT)) SLACK_FILE=$(abspath $(MARGIN_LAYOUT))/endpoint_slacks.tsv \
	  $(PNR_EXE) -exit flow/endpoint_slacks.tcl > $(MARGIN_LAYOUT)/endpoint_slacks.log 2>&1 \
	  || { tail -20 $(MARGIN_LAYOUT)/endpoint_slacks.log; exit 1; }
	python3 scripts/margin_budget.py $(MARGIN_LAYOUT)/endpoint_slacks.tsv \
	  $(MARGIN_SIGNOFF)/timing/func/SS/sta.tsv $(MARGIN_SIGNOFF)/timing/func/FF/sta.tsv

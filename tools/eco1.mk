# ECO 1, halt on the first violation: the patched copy of the RTL and testbench, its synthesis with gatesyn,
# and the edit, repair and final views of the released routed block with laypnr.
# Included from the project's root Makefile after flow.mk. Everything is written under build/eco1.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_PATCH := eco/eco1_halt.patch
ECO1_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tests/cases/*.svh))
ECO1_VERILOG := $(addprefix $(CURDIR)/$(ECO1_SRC)/,$(sort $(wildcard rtl/*.sv)))
ECO1_ENV = RESULTS_DIR=$(CURDIR)/$(ECO1_FLOW) ECO_START=$(CURDIR)/$(FLOW_BUILD)/final.odb

.PHONY: eco1 eco1-src eco1-synth eco1-edit eco1-repair eco1-finish eco1-gds

eco1: eco1-gds eco1-synth
eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_FLOW)/synth.v
eco1-edit: $(ECO1_FLOW)/route.odb
eco1-repair: $(ECO1_FLOW)/eco.odb
eco1-finish: $(ECO1_FLOW)/final.def
eco1-gds: $(ECO1_FLOW)/final.gds

# Patched copy
# The released files are copied and the patch is applied to the copy, so the release's own files stay
# as they are.
$(ECO1_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO1_PATCH) $(ECO1_COPIED),)

$(ECO1_SRC)/patched: $(ECO1_DIR)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	touch $@

# Synthesis of the patched RTL, with the release's script and settings
$(ECO1_FLOW)/synth.stamp: $(ECO1_SRC)/patched $(FLOW_BUILD)/platform.done FORCE
	$(call stamp,$(ECO1_VERILOG) $(SDC_FILE) /opt/signoff/sdc.tcl tools/synth.tcl $(FLOW_BUILD)/platform.stamp,$(SYNTH_SETTINGS))

$(ECO1_FLOW)/synth.v: $(ECO1_FLOW)/synth.stamp
	rm -rf $(ECO1_FLOW)/stages
	RESULTS_DIR=$(CURDIR)/$(ECO1_FLOW) VERILOG_FILES="$(ECO1_VERILOG)" \
	  $(SYNTH_EXE) tools/synth.tcl > $(ECO1_FLOW)/synth.log 2>&1 || { tail -20 $(ECO1_FLOW)/synth.log; exit 1; }
	grep -E 'FLOW-04[06]' $(ECO1_FLOW)/synth.log || true

# Edit of the released routed database
# The edit needs the patched synthesis only for its register names, which the script holds, so it follows
# the released layout and its own script.
ECO1_EDIT_SETTINGS := DONT_USE_CELLS NUM_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  MAX_CLK_ROUTING_LAYER CLOCK_PORTS RESERVED_M7_OFFSET RESERVED_M7_PERIOD DETAILED_ROUTE_END_ITERATION FILL_CELLS
$(ECO1_FLOW)/edit.stamp: $(FLOW_BUILD)/final.def FORCE
	$(call stamp,$(FLOW_BUILD)/final.def flow/eco1_edit.tcl flow/padding.tcl flow/route_keepouts.tcl \
	  $(PRE_GLOBAL_ROUTE_TCL),$(ECO1_EDIT_SETTINGS))

$(ECO1_FLOW)/route.odb: $(ECO1_FLOW)/edit.stamp
	rm -f $(ECO1_FLOW)/eco1_edit.rpt
	$(ECO1_ENV) $(PNR_EXE) -exit flow/eco1_edit.tcl > $(ECO1_FLOW)/eco1_edit.log 2>&1; status=$$?; \
	  if [ -f $(ECO1_FLOW)/eco1_edit.rpt ]; then sed '/^Run time/q' $(ECO1_FLOW)/eco1_edit.rpt; \
	  else tail -20 $(ECO1_FLOW)/eco1_edit.log; fi; \
	  exit $$status

# Repair on the extracted parasitics in both modes and at both corners, as in the release's ECO stage
$(ECO1_FLOW)/eco.stamp: $(ECO1_FLOW)/route.odb FORCE
	$(call stamp,$(ECO1_FLOW)/edit.stamp $(SDC_FILE) $(SHIFT_SDC_FILE) $(ECO_SCRIPTS:%=flow/%.tcl) \
	  $(PRE_GLOBAL_ROUTE_TCL),$(ECO_SETTINGS))

$(ECO1_FLOW)/eco.odb: $(ECO1_FLOW)/eco.stamp
	rm -f $(ECO1_FLOW)/eco.rpt
	$(ECO1_ENV) $(PNR_EXE) -exit flow/eco.tcl > $(ECO1_FLOW)/eco.log 2>&1; status=$$?; \
	  if [ -f $(ECO1_FLOW)/eco.rpt ]; then sed '/^Run time/q' $(ECO1_FLOW)/eco.rpt; else tail -20 $(ECO1_FLOW)/eco.log; fi; \
	  exit $$status

# Final views
$(ECO1_FLOW)/finish.stamp: $(ECO1_FLOW)/eco.odb FORCE
	$(call stamp,$(ECO1_FLOW)/eco.stamp $(SDC_FILE) $(SHIFT_SDC_FILE) flow/finish.tcl flow/corners.tcl flow/reports.tcl,NUM_CORES)

$(ECO1_FLOW)/final.def: $(ECO1_FLOW)/finish.stamp
	$(ECO1_ENV) $(PNR_EXE) -exit flow/finish.tcl > $(ECO1_FLOW)/finish.log 2>&1 || { tail -20 $(ECO1_FLOW)/finish.log; exit 1; }
	cat $(ECO1_FLOW)/final_summary.rpt $(ECO1_FLOW)/final_shift_summary.rpt

$(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/final.def

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def flow/merge_gds.py
	$(KLAYOUT_EXE) -zz -r flow/merge_gds.py -rd def_file=$(ECO1_FLOW)/final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO1_FLOW)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW)/gds.log; rm -f $@; exit 1; }
	grep '^GDS' $(ECO1_FLOW)/gds.log

# Layout picture of the ECO block, with the new cells marked
.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW)/final.gds
	$(MAKE) --no-print-directory picture PICTURE_GDS=$(ECO1_FLOW)/final.gds PICTURE_DEF=$(ECO1_FLOW)/final.def \
	  PICTURE_MARKED=$(ECO1_FLOW)/eco1_cells.txt

# Worst paths through the added cells, in both modes: setup at the slow corner and hold at the fast one
.PHONY: eco1-report
eco1-report: $(ECO1_FLOW)/final.def
	for mode in func shift; do \
	  ECO_REPORT_MODE=$$mode $(ECO1_ENV) $(PNR_EXE) -exit flow/eco1_report.tcl > $(ECO1_FLOW)/eco1_report_$$mode.log 2>&1 \
	    || { tail -20 $(ECO1_FLOW)/eco1_report_$$mode.log; exit 1; }; \
	  echo "== $$mode"; grep -E '^(Startpoint|Endpoint|Path Group|Corner)|slack \(' $(ECO1_FLOW)/eco1_paths_$$mode.rpt; \
	done

# The formal mutant proofs of make check-mutants on the patched copy: each mutation is applied to the
# patched sources and proven against them, with the same expected verdicts as on the released RTL.
.PHONY: eco1-check-mutants
eco1-check-mutants: $(ECO1_SRC)/patched
	@status=0; \
	for entry in $(MUTANT_PROOFS); do \
	  IFS=: read -r name top clock reset expect files <<< "$$entry"; \
	  ( cd $(ECO1_SRC) && $(CURDIR)/tools/eqcheck/mutant.sh $(CURDIR)/tests/cases/mutants/$$name.patch \
	    $$top $$clock $$reset $$expect $${files//,/ } ) || status=1; \
	done; \
	exit $$status

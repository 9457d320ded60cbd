# Metal-only ECO trial on the release's routed block: the patched copy of the RTL and testbench, its
# synthesis with gatesyn, the metal edit with laypnr, the GDS and the trial's sign-off.
# Included from the project's root Makefile after flow.mk. Everything is written under build/metal1.

METAL1_DIR := build/metal1
METAL1_SRC := $(METAL1_DIR)/src
METAL1_FLOW := $(METAL1_DIR)/flow
METAL1_PATCH := eco/metal1_revision.patch
METAL1_EDITS := eco/metal1_edits.tcl
METAL1_CONFIG := signoff/marlow_mcc_metal1.toml
METAL1_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.sv tests/cases/*.svh))
METAL1_VERILOG := $(addprefix $(CURDIR)/$(METAL1_SRC)/,$(sort $(wildcard rtl/*.sv)))

.PHONY: metal1 metal1-src metal1-synth metal1-edit metal1-signoff

metal1: $(METAL1_FLOW)/final.gds
metal1-src: $(METAL1_SRC)/patched
metal1-synth: $(METAL1_FLOW)/synth.v
metal1-edit: $(METAL1_FLOW)/final.def

# Patched copy
# The release's files are copied and the patch is applied to the copy, so the release's own files stay as
# they are.
$(METAL1_DIR)/src.stamp: FORCE
	$(call stamp,$(METAL1_PATCH) $(METAL1_COPIED),)

$(METAL1_SRC)/patched: $(METAL1_DIR)/src.stamp
	rm -rf $(METAL1_SRC)
	mkdir -p $(METAL1_SRC)
	cp --parents $(METAL1_COPIED) $(METAL1_SRC)/
	patch -d $(METAL1_SRC) -p1 --no-backup-if-mismatch --quiet < $(METAL1_PATCH)
	touch $@

# Synthesis of the patched RTL, with the release's script and settings
# The layout keeps the release's netlist. This netlist is what sign-off proves the edited layout equal to.
$(METAL1_FLOW)/synth.stamp: $(METAL1_SRC)/patched $(FLOW_BUILD)/platform.done FORCE
	$(call stamp,$(METAL1_VERILOG) $(SDC_FILE) /opt/signoff/sdc.tcl tools/synth.tcl $(FLOW_BUILD)/platform.stamp,$(SYNTH_SETTINGS))

$(METAL1_FLOW)/synth.v: $(METAL1_FLOW)/synth.stamp
	rm -rf $(METAL1_FLOW)/stages
	RESULTS_DIR=$(CURDIR)/$(METAL1_FLOW) VERILOG_FILES="$(METAL1_VERILOG)" \
	  $(SYNTH_EXE) tools/synth.tcl > $(METAL1_FLOW)/synth.log 2>&1 || { tail -20 $(METAL1_FLOW)/synth.log; exit 1; }
	grep -E 'FLOW-04[06]' $(METAL1_FLOW)/synth.log || true

# Metal edit of the release's routed database
# The start is the release's final database as it stands. No rule here remakes it, so that this target
# never starts a new layout of the release.
METAL1_START := $(FLOW_BUILD)/final.odb
METAL1_SETTINGS := NUM_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER \
  CLOCK_PORTS RESERVED_M7_OFFSET RESERVED_M7_PERIOD DETAILED_ROUTE_END_ITERATION
$(METAL1_FLOW)/edit.stamp: $(METAL1_START) FORCE
	$(call stamp,$(METAL1_START) $(METAL1_EDITS) flow/metal_eco.tcl flow/corners.tcl flow/route_keepouts.tcl \
	  $(PRE_GLOBAL_ROUTE_TCL) $(SDC_FILE) $(SHIFT_SDC_FILE),$(METAL1_SETTINGS))

$(METAL1_FLOW)/final.def: $(METAL1_FLOW)/edit.stamp
	rm -f $(METAL1_FLOW)/metal_eco.rpt
	RESULTS_DIR=$(CURDIR)/$(METAL1_FLOW) METAL_START=$(CURDIR)/$(METAL1_START) METAL_EDITS=$(CURDIR)/$(METAL1_EDITS) \
	  $(PNR_EXE) -exit flow/metal_eco.tcl > $(METAL1_FLOW)/metal_eco.log 2>&1; status=$$?; \
	  if [ -f $(METAL1_FLOW)/metal_eco.rpt ]; then sed '/^Run time/q' $(METAL1_FLOW)/metal_eco.rpt; \
	  else tail -20 $(METAL1_FLOW)/metal_eco.log; fi; \
	  exit $$status

$(METAL1_FLOW)/final.odb $(METAL1_FLOW)/final.v $(METAL1_FLOW)/final.spef: $(METAL1_FLOW)/final.def

$(METAL1_FLOW)/final.gds: $(METAL1_FLOW)/final.def flow/merge_gds.py
	$(KLAYOUT_EXE) -zz -r flow/merge_gds.py -rd def_file=$(METAL1_FLOW)/final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(METAL1_FLOW)/gds.log 2>&1 \
	  || { tail -20 $(METAL1_FLOW)/gds.log; rm -f $@; exit 1; }
	grep '^GDS' $(METAL1_FLOW)/gds.log

# Sign-off of the trial, against the patched copy and its synthesis
metal1-signoff: metal1 metal1-synth
	signoff run $(METAL1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/marlow_mcc_metal1

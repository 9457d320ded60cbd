# Release 2.1: a metal-only fix on release 2.0's routed block. The patched copy of the RTL and testbench,
# its synthesis with gatesyn, the metal edit with laypnr, the GDS and the release's sign-off.
# Included from the project's root Makefile after flow.mk. Everything is written under build/release-2.1.

R21_DIR := build/release-2.1
R21_SRC := $(R21_DIR)/src
R21_FLOW := $(R21_DIR)/flow
R21_PATCH := eco/release21_resume.patch
R21_EDITS := eco/release21_edits.tcl
R21_DESIGN := eco/release21_design.json
R21_CONFIG := signoff/marlow_mcc_2_1.toml
R21_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.sv tests/cases/*.svh))
R21_VERILOG := $(addprefix $(CURDIR)/$(R21_SRC)/,$(sort $(wildcard rtl/*.sv)))

# Release 2.0's routed DEF, which the edit starts from (record 021)
RELEASE20_MD5 := 95da6ace4f068dc1018e971b88caa762

.PHONY: release21 release21-src release21-synth release21-edit release21-signoff release20-def-check

release21: $(R21_FLOW)/final.gds
release21-src: $(R21_SRC)/patched
release21-synth: $(R21_FLOW)/synth.v
release21-edit: $(R21_FLOW)/final.def

# Patched copy
# The release's files are copied and the patch is applied to the copy, so that HEAD's RTL stays release
# 2.0's, whose base layers the fix keeps.
$(R21_DIR)/src.stamp: FORCE
	$(call stamp,$(R21_PATCH) $(R21_COPIED),)

$(R21_SRC)/patched: $(R21_DIR)/src.stamp
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp --parents $(R21_COPIED) $(R21_SRC)/
	patch -d $(R21_SRC) -p1 --no-backup-if-mismatch --quiet < $(R21_PATCH)
	touch $@

# Synthesis of the patched RTL, with the release's script and settings
# The layout keeps release 2.0's netlist. This netlist is what sign-off proves the edited layout equal to.
$(R21_FLOW)/synth.stamp: $(R21_SRC)/patched $(FLOW_BUILD)/platform.done FORCE
	$(call stamp,$(R21_VERILOG) $(SDC_FILE) /opt/signoff/sdc.tcl tools/synth.tcl $(FLOW_BUILD)/platform.stamp,$(SYNTH_SETTINGS))

$(R21_FLOW)/synth.v: $(R21_FLOW)/synth.stamp
	rm -rf $(R21_FLOW)/stages
	RESULTS_DIR=$(CURDIR)/$(R21_FLOW) VERILOG_FILES="$(R21_VERILOG)" \
	  $(SYNTH_EXE) tools/synth.tcl > $(R21_FLOW)/synth.log 2>&1 || { tail -20 $(R21_FLOW)/synth.log; exit 1; }
	grep -E 'FLOW-04[06]' $(R21_FLOW)/synth.log || true

# Release 2.0 as the edit's start
# A flow change that moves release 2.0's layout must stop the edit, so its routed DEF is checked first.
# No rule here remakes build/flow/final.odb, so that the edit never starts a new layout of release 2.0.
release20-def-check:
	echo "$(RELEASE20_MD5)  $(FLOW_BUILD)/final.def" | md5sum -c

# Metal edit of release 2.0's routed database
R21_START := $(FLOW_BUILD)/final.odb
R21_SETTINGS := NUM_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER \
  CLOCK_PORTS RESERVED_M7_OFFSET RESERVED_M7_PERIOD DETAILED_ROUTE_END_ITERATION
$(R21_FLOW)/edit.stamp: $(R21_START) FORCE
	$(call stamp,$(R21_START) $(R21_EDITS) flow/metal_eco.tcl flow/corners.tcl flow/route_keepouts.tcl \
	  $(PRE_GLOBAL_ROUTE_TCL) $(SDC_FILE) $(SHIFT_SDC_FILE),$(R21_SETTINGS))

$(R21_FLOW)/final.def: $(R21_FLOW)/edit.stamp
	$(MAKE) --no-print-directory release20-def-check
	rm -f $(R21_FLOW)/metal_eco.rpt
	RESULTS_DIR=$(CURDIR)/$(R21_FLOW) METAL_START=$(CURDIR)/$(R21_START) METAL_EDITS=$(CURDIR)/$(R21_EDITS) \
	  $(PNR_EXE) -exit flow/metal_eco.tcl > $(R21_FLOW)/metal_eco.log 2>&1; status=$$?; \
	  if [ -f $(R21_FLOW)/metal_eco.rpt ]; then sed '/^Run time/q' $(R21_FLOW)/metal_eco.rpt; \
	  else tail -20 $(R21_FLOW)/metal_eco.log; fi; \
	  exit $$status

$(R21_FLOW)/final.odb $(R21_FLOW)/final.v $(R21_FLOW)/final.spef: $(R21_FLOW)/final.def

$(R21_FLOW)/final.gds: $(R21_FLOW)/final.def flow/merge_gds.py
	$(KLAYOUT_EXE) -zz -r flow/merge_gds.py -rd def_file=$(R21_FLOW)/final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(R21_FLOW)/gds.log 2>&1 \
	  || { tail -20 $(R21_FLOW)/gds.log; rm -f $@; exit 1; }
	grep '^GDS' $(R21_FLOW)/gds.log

# Sign-off of release 2.1, against the patched copy and its synthesis
release21-signoff: release21 release21-synth
	signoff run $(R21_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/marlow_mcc_2_1

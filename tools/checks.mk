# The project's own checks beside sign-off: floorplan and scan targets, scan shift and four-state runs.
# Included from the project's root Makefile. Everything is written under build/checks.

CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_SEED ?= 1
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7

# Layouts and netlists under test
CHECK_DEF ?= build/flow/place.def
CHECK_SYNTH ?= build/flow/synth.v
SCAN_NETLIST ?= build/flow/place.v
XPROP_NETLIST ?= build/flow/synth.v

.PHONY: check-floorplan check-floorplan-faults check-scan check-xprop check-xprop-rtl check-xprop-gates

# Floorplan and scan targets
check-floorplan: $(CHECK_DEF) $(CHECK_SYNTH)
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SYNTH=$(CHECK_SYNTH) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(KIT_DIR) \
	  openroad -threads $(CHECKS_THREADS) -no_init -exit scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error)|check of' $(CHECKS_DIR)/floorplan.log; \
	  if [ $$status -ne 0 ]; then echo "check-floorplan: FAIL, see $(CHECKS_DIR)/floorplan.log"; exit 1; fi

# Each bad copy must be caught by the check named beside it.
FLOORPLAN_FAULTS := pin_side:pin-sides macro_rotated:log chain_broken:scan-chains

check-floorplan-faults: $(CHECK_DEF) $(CHECK_SYNTH)
	@mkdir -p $(CHECKS_DIR)/faults
	@for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; check=$${entry#*:}; copy=$(CHECKS_DIR)/faults/$$fault.def; \
	  FAULT=$$fault FAULT_DEF=$(CHECK_DEF) FAULT_OUT=$$copy PLATFORM_DIR=$(KIT_DIR) \
	    openroad -threads $(CHECKS_THREADS) -no_init -exit tests/faults/make_fault.tcl \
	    > $(CHECKS_DIR)/faults/$$fault.make.log 2>&1 || { echo "$$fault: the bad copy was not made"; exit 1; }; \
	  CHECK_DEF=$$copy CHECK_SYNTH=$(CHECK_SYNTH) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(KIT_DIR) \
	    openroad -threads $(CHECKS_THREADS) -no_init -exit scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/faults/$$fault.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  $$check " $(CHECKS_DIR)/faults/$$fault.log; then \
	    echo "$$fault: caught, $$(grep -c '^FAIL' $(CHECKS_DIR)/faults/$$fault.log) checks failed"; \
	    grep "^FAIL  $$check " $(CHECKS_DIR)/faults/$$fault.log; \
	  else \
	    echo "$$fault: NOT caught by $$check (exit $$status), see $(CHECKS_DIR)/faults/$$fault.log"; exit 1; \
	  fi; \
	done

# Kit cell models
# The kit's models cover RVT only, so the LVT and SLVT names are made from them at run time. Tap and
# filler cells come from the kit's empty modules.
$(CHECKS_DIR)/cells.v: $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT_DIR)/verilog/stdcell/empty.v
	@mkdir -p $(@D)
	@cat $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(KIT_DIR)/verilog/stdcell/empty.v > $@
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v >> $@
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v >> $@

DESIGN_JSON ?= design.json
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CHECK_MACRO_MODELS = $(foreach file,$(CHECK_RTL),$(if $(findstring rtl/models/,$(file)),$(file)))

# Scan shift through every chain, in Poppy
check-scan: $(SCAN_NETLIST) $(CHECKS_DIR)/cells.v scripts/scan_chains.py scripts/scan_shift_tb.sv
	@mkdir -p $(CHECKS_DIR)/scan
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan/scan_chains.svh
	@printf '%s\n' +incdir+$(CHECKS_DIR)/scan --timescale 1ns/1ps -nospecify -v $(CHECKS_DIR)/cells.v \
	  $(CHECK_MACRO_MODELS) $(SCAN_NETLIST) scripts/scan_shift_tb.sv > $(CHECKS_DIR)/scan/files.f
	@poppy sim -f $(CHECKS_DIR)/scan/files.f --top scan_shift_tb --seed $(CHECKS_SEED) --threads 1 \
	  --build-threads $(CHECKS_THREADS) --cache $(CHECKS_DIR)/scan/cache > $(CHECKS_DIR)/scan/run.log 2>&1; \
	  status=$$?; grep -E '^(chain|ERROR|SCAN)' $(CHECKS_DIR)/scan/run.log | head -n 30; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/run.log; then \
	    echo "check-scan: FAIL, see $(CHECKS_DIR)/scan/run.log"; exit 1; fi

# Four-state runs from unknown registers, in Poppy, on the RTL and on the synthesized netlist
check-xprop: check-xprop-rtl check-xprop-gates

check-xprop-rtl: scripts/xprop_tb.sv $(DESIGN_JSON) $(CHECK_RTL)
	@mkdir -p $(CHECKS_DIR)/xprop
	@printf '%s\n' --timescale 1ns/1ps tb/cells/icg_model.sv tb/cells/tie_model.sv rtl/models/icgx8dc.sv $(CHECK_RTL) scripts/xprop_tb.sv > $(CHECKS_DIR)/xprop/rtl.f
	@poppy sim -f $(CHECKS_DIR)/xprop/rtl.f --top xprop_tb --seed $(CHECKS_SEED) --threads 1 \
	  --build-threads $(CHECKS_THREADS) --cache $(CHECKS_DIR)/xprop/cache_rtl > $(CHECKS_DIR)/xprop/rtl.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|NOTE|XPROP)' $(CHECKS_DIR)/xprop/rtl.log | head -n 30; \
	  if [ $$status -ne 0 ] || ! grep -q '^XPROP PASS' $(CHECKS_DIR)/xprop/rtl.log; then \
	    echo "check-xprop-rtl: FAIL, see $(CHECKS_DIR)/xprop/rtl.log"; exit 1; fi

check-xprop-gates: $(XPROP_NETLIST) $(CHECKS_DIR)/cells.v scripts/xprop_tb.sv $(DESIGN_JSON)
	@mkdir -p $(CHECKS_DIR)/xprop
	@printf '%s\n' --timescale 1ns/1ps -nospecify -v $(CHECKS_DIR)/cells.v $(CHECK_MACRO_MODELS) $(XPROP_NETLIST) \
	  scripts/xprop_tb.sv > $(CHECKS_DIR)/xprop/gates.f
	@poppy sim -f $(CHECKS_DIR)/xprop/gates.f --top xprop_tb --seed $(CHECKS_SEED) --threads 1 \
	  --build-threads $(CHECKS_THREADS) --cache $(CHECKS_DIR)/xprop/cache_gates > $(CHECKS_DIR)/xprop/gates.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|NOTE|XPROP)' $(CHECKS_DIR)/xprop/gates.log | head -n 30; \
	  if [ $$status -ne 0 ] || ! grep -q '^XPROP PASS' $(CHECKS_DIR)/xprop/gates.log; then \
	    echo "check-xprop-gates: FAIL, see $(CHECKS_DIR)/xprop/gates.log"; exit 1; fi

# Surviving mutants against the RTL in eqcheck, each from its own reset: two proved equal, the ring
# side's request reset shown to differ, and a wrong mutation of the capture register that must be refused
MUTANT_PROOFS := \
  106_cfg_capture:ring_core_side:clk_core:core_reset:equivalent:rtl/sync_cell.sv,rtl/clock_gate.sv,rtl/ring_core_side.sv \
  fault_cfg_capture:ring_core_side:clk_core:core_reset:different:rtl/sync_cell.sv,rtl/clock_gate.sv,rtl/ring_core_side.sv \
  10_log_write_enable:violation_log:clk:reset:equivalent:rtl/models/fakeram_256x64.sv,rtl/clock_gate.sv,rtl/macro_clock_gate.sv,rtl/sram_256x64.sv,rtl/violation_log.sv \
  9_request_reset:ring_node:clk_ring,clk_core:ring_reset,core_reset:different:rtl/sync_cell.sv,rtl/clock_gate.sv,rtl/ring_core_side.sv,rtl/revision_tie.sv,rtl/ring_node.sv

.PHONY: check-mutants
check-mutants:
	@status=0; \
	for entry in $(MUTANT_PROOFS); do \
	  IFS=: read -r name top clock reset expect files <<< "$$entry"; \
	  tools/eqcheck/mutant.sh tests/cases/mutants/$$name.patch $$top $$clock $$reset $$expect $${files//,/ } || status=1; \
	done; \
	exit $$status

# Spare cells
# The DEF is named, not made, so that a report never starts a rebuild of the layout. A DEF named as
# CHECK_DEF on the command line is the one reported, otherwise the layout folder's routed DEF, and the
# report is written beside it.
SPARE_DEF ?= $(if $(filter command line,$(origin CHECK_DEF)),$(CHECK_DEF),$(LAYOUT_DIR)/final.def)
SPARE_REPORT ?= $(dir $(SPARE_DEF))spares.rpt
# Release 2.0's plan has 50 groups and 538 spare cells, the revision twins among them.
SPARE_MIN_GROUPS ?= 50
SPARE_MIN_CELLS ?= 538
# Release 2.0's room for a fix near each unit is a bar on 2.0 and a report on a release whose fix used spares.
SPARE_ROOM ?= bar
SPARE_RUN = PLATFORM_DIR=$(KIT_DIR) FLOW_DIR=$(CURDIR)/flow SPARE_MIN_GROUPS=$(SPARE_MIN_GROUPS) \
  SPARE_MIN_CELLS=$(SPARE_MIN_CELLS) SPARE_ROOM=$(SPARE_ROOM) openroad -exit -no_init -threads $(CHECKS_THREADS) scripts/spare_report.tcl

# Each bad copy must fail the check named beside it, which the DEF it is made from passes. The faults of
# used spares need a fix that used some, so they are made from the spare trial's routed DEF, the routed
# block with one register cloned into a spare flop by the metal-only stage (eco/spare_trial_edits.tcl).
SPARE_TRIAL_DIR := build/spare-trial
SPARE_TRIAL_START ?= $(FLOW_BUILD)/final.odb
SPARE_USED_DEF ?= $(SPARE_TRIAL_DIR)/final.def
SPARE_FAULTS := input_open:connections:$(SPARE_DEF) group_removed:groups:$(SPARE_DEF) \
  used_input_tied:used:$(SPARE_USED_DEF) used_clock_cut:used:$(SPARE_USED_DEF)

.PHONY: spare-report spare-report-faults spare-trial

# The trial's start is named, not made, so that it never starts a rebuild of the layout.
spare-trial:
	@test -f $(SPARE_TRIAL_START) || { echo "spare-trial: $(SPARE_TRIAL_START) does not exist"; exit 1; }
	@mkdir -p $(SPARE_TRIAL_DIR) && rm -f $(SPARE_TRIAL_DIR)/metal_eco.rpt
	@RESULTS_DIR=$(CURDIR)/$(SPARE_TRIAL_DIR) METAL_START=$(abspath $(SPARE_TRIAL_START)) \
	  METAL_EDITS=$(CURDIR)/eco/spare_trial_edits.tcl \
	  $(PNR_EXE) -exit flow/metal_eco.tcl > $(SPARE_TRIAL_DIR)/metal_eco.log 2>&1; status=$$?; \
	  if [ -f $(SPARE_TRIAL_DIR)/metal_eco.rpt ]; then sed '/^Run time/q' $(SPARE_TRIAL_DIR)/metal_eco.rpt; \
	  else tail -20 $(SPARE_TRIAL_DIR)/metal_eco.log; fi; \
	  exit $$status

spare-report:
	@test -f $(SPARE_DEF) || { echo "spare-report: $(SPARE_DEF) does not exist"; exit 1; }
	@mkdir -p $(dir $(SPARE_REPORT))
	@SPARE_DEF=$(SPARE_DEF) SPARE_REPORT=$(SPARE_REPORT) $(SPARE_RUN) > $(SPARE_REPORT:.rpt=.log) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|Spare report|Error)' $(SPARE_REPORT:.rpt=.log); exit $$status

spare-report-faults: spare-trial
	@for def in $(SPARE_DEF) $(SPARE_USED_DEF); do \
	  test -f $$def || { echo "spare-report-faults: $$def does not exist"; exit 1; }; done
	@mkdir -p $(CHECKS_DIR)/spare_faults && rm -f $(CHECKS_DIR)/spare_faults/*.rpt
	@faults=$(CHECKS_DIR)/spare_faults; \
	for entry in $(SPARE_FAULTS); do \
	  IFS=: read -r fault check def <<< "$$entry"; \
	  good=$$faults/good_$$(echo $$def | tr -c 'A-Za-z0-9.\n' '_').rpt; \
	  if [ ! -f $$good ]; then SPARE_DEF=$$def SPARE_REPORT=$$good $(SPARE_RUN) > $${good%.rpt}.log 2>&1; fi; \
	  grep -q "^PASS  $$check " $$good || { echo "$$fault: $$def fails $$check already"; exit 1; }; \
	  FAULT=$$fault FAULT_DEF=$$def FAULT_OUT=$$faults/$$fault.def PLATFORM_DIR=$(KIT_DIR) \
	    SPARE_MIN_GROUPS=$(SPARE_MIN_GROUPS) openroad -exit -no_init -threads $(CHECKS_THREADS) tests/faults/spare_faults.tcl \
	    > $$faults/$$fault.make.log 2>&1 || { echo "$$fault: the bad copy was not made"; exit 1; }; \
	  SPARE_DEF=$$faults/$$fault.def SPARE_REPORT=$$faults/$$fault.rpt $(SPARE_RUN) > $$faults/$$fault.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  $$check " $$faults/$$fault.rpt; then \
	    echo "$$fault: caught in a copy of $$def, $$(tail -n 1 $$faults/$$fault.rpt)"; \
	    grep "^Fault" $$faults/$$fault.make.log; grep "^FAIL  $$check " $$faults/$$fault.rpt; \
	  else \
	    echo "$$fault: NOT caught by $$check (exit $$status), see $$faults/$$fault.log"; exit 1; \
	  fi; \
	done

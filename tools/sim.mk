# Testbench runs: Verilator in two states, Poppy in four states, and Poppy on a gate netlist.
# Included from the project's root Makefile. Everything is written under build/bench.

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 2
BENCH_SEED ?= 1

# Files, runs and include folders come from the design file, as the sign-off bench reads them
DESIGN_JSON ?= design.json
design_list = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
BENCH_RTL := $(call design_list,d["files"])
BENCH_TB := $(call design_list,d["bench"]["files"])
BENCH_INC := $(call design_list,d["bench"]["inc"])
BENCH_TESTS := $(call design_list,a.split()[0].split("=")[1] for a in d["bench"]["plusargs"])
# The revision that every run of the design file expects in ID, the one value for every own run too. A
# design file whose runs differ, or that gives none, stops make here.
BENCH_REVISION := $(call design_list,sorted(set(w.split("=")[1] for a in d["bench"]["plusargs"] for w in a.split() if w.startswith("+revision="))) if all("+revision=" in a for a in d["bench"]["plusargs"]) else [])
ifneq ($(words $(BENCH_REVISION)),1)
$(error $(DESIGN_JSON): every bench run must give the same +revision=N, found "$(BENCH_REVISION)")
endif
BENCH_ARGS := +period_ns=1.111 +revision=$(BENCH_REVISION)

# The kit's clock gate cells are modelled by our own cell models outside sign-off
BENCH_CELLS := tb/cells/icg_model.sv tb/cells/tie_model.sv rtl/models/icgx8dc.sv

.PHONY: bench bench-verilator bench-poppy bench-gates

bench: bench-verilator

# Verilator, as the sign-off bench runs it
VERILATOR_BENCH := $(BENCH_DIR)/verilator/obj/bench

$(VERILATOR_BENCH): $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) $(wildcard tests/cases/*) $(DESIGN_JSON)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
	  --Mdir $(BENCH_DIR)/verilator/obj --top-module marlow_mcc_tb -o bench \
	  $(addprefix -I,$(BENCH_INC)) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(addprefix bench-verilator-,$(BENCH_TESTS))

bench-verilator-%: $(VERILATOR_BENCH)
	@mkdir -p $(BENCH_DIR)/verilator/logs
	@$(VERILATOR_BENCH) +verilator+seed+$(BENCH_SEED) +test=$* $(BENCH_ARGS) > $(BENCH_DIR)/verilator/logs/$*.log 2>&1; \
	  grep -h "^FIGURE\|^ERROR" $(BENCH_DIR)/verilator/logs/$*.log | head -n 12; \
	  grep -q "^BENCH PASS" $(BENCH_DIR)/verilator/logs/$*.log && echo "verilator $*: BENCH PASS" || \
	  { echo "verilator $*: BENCH FAIL, see $(BENCH_DIR)/verilator/logs/$*.log"; exit 1; }

# Poppy in four states, from unknown register contents
$(BENCH_DIR)/poppy/files.f: $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix +incdir+,$(BENCH_INC)) --timescale 1ns/1ps $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_TB) > $@

bench-poppy: $(addprefix bench-poppy-,$(BENCH_TESTS))

# Every run in four states, under the name that make signoff uses
.PHONY: bench-four-state

bench-four-state: bench-poppy

bench-poppy-%: $(BENCH_DIR)/poppy/files.f
	@mkdir -p $(BENCH_DIR)/poppy/logs
	@poppy sim -f $(BENCH_DIR)/poppy/files.f --top marlow_mcc_tb --seed $(BENCH_SEED) --threads 1 \
	  --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/poppy/cache +test=$* $(BENCH_ARGS) \
	  > $(BENCH_DIR)/poppy/logs/$*.log 2>&1; \
	  grep -h "^FIGURE\|^ERROR" $(BENCH_DIR)/poppy/logs/$*.log | head -n 12; \
	  grep -q "^BENCH PASS" $(BENCH_DIR)/poppy/logs/$*.log && echo "poppy $*: BENCH PASS" || \
	  { echo "poppy $*: BENCH FAIL, see $(BENCH_DIR)/poppy/logs/$*.log"; exit 1; }

# The halt and resume case of the specification's section "Going on after a halt", in four states. The
# bench's ring run calls the same case, since the sign-off bench allows twelve runs.
.PHONY: resume-case
resume-case: bench-poppy-halt_resume

# Poppy from chosen starts, for the power-up round of resets_together with the ring clock's first edge as
# late as a running clock allows: all unknown (x), or two states from a seed of the design's registers.
# The run fails on the first start that fails.
BENCH_STARTS ?= x 26 29 32 40
BENCH_START_PHASE := +ring_phase_ns=4.9
start_options = $(if $(filter x,$(1)),--cache $(BENCH_DIR)/starts/cache_x,\
  --cache $(BENCH_DIR)/starts/cache --two-state=random:$(1) --two-state-module marlow_mcc)

.PHONY: bench-starts

bench-starts: $(addprefix bench-start-,$(BENCH_STARTS))

bench-start-%: $(BENCH_DIR)/poppy/files.f
	@mkdir -p $(BENCH_DIR)/starts/logs
	@poppy sim -f $(BENCH_DIR)/poppy/files.f --top marlow_mcc_tb --seed $(BENCH_SEED) --threads 1 \
	  --build-threads $(BENCH_JOBS) $(call start_options,$*) \
	  +test=resets_together $(BENCH_ARGS) $(BENCH_START_PHASE) > $(BENCH_DIR)/starts/logs/$*.log 2>&1; \
	  grep -h "^ERROR" $(BENCH_DIR)/starts/logs/$*.log | head -n 12; \
	  grep -q "^BENCH PASS" $(BENCH_DIR)/starts/logs/$*.log && echo "start $*: BENCH PASS" || \
	  { echo "start $*: BENCH FAIL, see $(BENCH_DIR)/starts/logs/$*.log"; exit 1; }

# resets_together in Poppy from the same starts and ring phase, with every reset pin at its minimum length
BENCH_MINIMUM_LENGTHS := +core_reset_ns=21 +trace_reset_ns=11.2 +ring_reset_ns=20

.PHONY: bench-minimum-resets

bench-minimum-resets: $(addprefix bench-minimum-start-,$(BENCH_STARTS))

bench-minimum-start-%: $(BENCH_DIR)/poppy/files.f
	@mkdir -p $(BENCH_DIR)/minimum/logs
	@poppy sim -f $(BENCH_DIR)/poppy/files.f --top marlow_mcc_tb --seed $(BENCH_SEED) --threads 1 \
	  --build-threads $(BENCH_JOBS) $(call start_options,$*) \
	  +test=resets_together $(BENCH_ARGS) $(BENCH_START_PHASE) $(BENCH_MINIMUM_LENGTHS) \
	  > $(BENCH_DIR)/minimum/logs/$*.log 2>&1; \
	  grep -h "^ERROR" $(BENCH_DIR)/minimum/logs/$*.log | head -n 12; \
	  grep -q "^BENCH PASS" $(BENCH_DIR)/minimum/logs/$*.log && echo "minimum lengths, start $*: BENCH PASS" || \
	  { echo "minimum lengths, start $*: BENCH FAIL, see $(BENCH_DIR)/minimum/logs/$*.log"; exit 1; }

# Power-up order of the reset pins, in Poppy from the two-state starts that break a late ring reset. The
# ring clock's first edge comes at 9.9 ns and rst_ring_n falls just after it, at 10 ns. With the core reset
# held to 31 ns, rst_ring_n has been low for 21 ns when rst_core_n rises, and every start must pass. With
# the set 26 ns every start must fail on the STATUS read after power-up.
POWER_ORDER_STARTS ?= 26 29 32 40
POWER_ORDER_PINS := +test=power_orders $(BENCH_START_PHASE) +ring_fall_ns=10
POWER_ORDER_LEGAL := +core_reset_ns=31

.PHONY: bench-power-order

bench-power-order: $(BENCH_DIR)/poppy/files.f
	@mkdir -p $(BENCH_DIR)/power/logs
	@status=0; \
	for start in $(POWER_ORDER_STARTS); do \
	  for order in legal late; do \
	    log=$(BENCH_DIR)/power/logs/$$order-$$start.log; \
	    lengths=; if [ $$order = legal ]; then lengths="$(POWER_ORDER_LEGAL)"; fi; \
	    poppy sim -f $(BENCH_DIR)/poppy/files.f --top marlow_mcc_tb --seed $(BENCH_SEED) --threads 1 \
	      --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/power/cache \
	      --two-state=random:$$start --two-state-module marlow_mcc \
	      $(BENCH_ARGS) $(POWER_ORDER_PINS) $$lengths > $$log 2>&1; \
	    if [ $$order = legal ]; then \
	      if grep -q "^BENCH PASS" $$log; then echo "legal order, start $$start: BENCH PASS"; \
	      else grep -h "^ERROR" $$log | head -n 5; echo "legal order, start $$start: BENCH FAIL, see $$log"; status=1; fi; \
	    elif grep -q "^BENCH FAIL" $$log && grep -q "STATUS reads 0x[0-9a-f]* after power-up" $$log; then \
	      echo "late ring reset, start $$start: caught, $$(grep -m 1 'STATUS reads' $$log | sed 's/.*: //')"; \
	    else \
	      echo "late ring reset, start $$start: NOT caught, see $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# Poppy on a gate netlist, with the design's registers and memories from a random start.
# The kit's cell models cover RVT only, so the LVT and SLVT names are made from them at run time.
BENCH_NETLIST ?= build/flow/synth.v
KIT_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS := $(foreach file,$(BENCH_RTL),$(if $(findstring rtl/models/,$(file)),$(file)))

$(BENCH_DIR)/gates/cells.v: $(KIT_CELLS)
	@mkdir -p $(@D)
	@cat $(KIT_CELLS) > $@
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(KIT_CELLS) >> $@
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(KIT_CELLS) >> $@

$(BENCH_DIR)/gates/files.f: $(BENCH_DIR)/gates/cells.v $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_TB)
	@printf '%s\n' $(addprefix +incdir+,$(BENCH_INC)) --timescale 1ns/1ps -nospecify -v $(BENCH_DIR)/gates/cells.v \
	  $(MACRO_MODELS) $(BENCH_NETLIST) $(BENCH_TB) > $@

bench-gates: $(addprefix bench-gates-,$(BENCH_TESTS))

bench-gates-%: $(BENCH_DIR)/gates/files.f $(BENCH_NETLIST)
	@mkdir -p $(BENCH_DIR)/gates/logs
	@poppy sim -f $(BENCH_DIR)/gates/files.f --top marlow_mcc_tb --seed $(BENCH_SEED) --threads 1 \
	  --build-threads $(BENCH_JOBS) --cache $(BENCH_DIR)/gates/cache \
	  --two-state=random:$(BENCH_SEED) --two-state-module marlow_mcc +test=$* $(BENCH_ARGS) \
	  > $(BENCH_DIR)/gates/logs/$*.log 2>&1; \
	  grep -h "^FIGURE\|^ERROR" $(BENCH_DIR)/gates/logs/$*.log | head -n 12; \
	  grep -q "^BENCH PASS" $(BENCH_DIR)/gates/logs/$*.log && echo "gates $*: BENCH PASS" || \
	  { echo "gates $*: BENCH FAIL, see $(BENCH_DIR)/gates/logs/$*.log"; exit 1; }

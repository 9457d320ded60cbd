# Macro clock-pin duty, access check and power prediction of the macro clock gates

MACRO_POWER_DIR ?= build/macro_power
MACRO_POWER_JOBS ?= 4
RELEASE40_COMMIT ?= becf9a8f557b771552055923a0c0bd58dc4d04ac

# One testbench build with the monitor bound in for each tree, shared by the duty and the access check
MACRO_HEAD_WORK := $(MACRO_POWER_DIR)/head
MACRO_RELEASE40_WORK := $(MACRO_POWER_DIR)/release-4.0
MACRO_RELEASE40_TREE := $(MACRO_RELEASE40_WORK)/src

# Each traffic is a design file, one of its runs and the FIGURE lines that open and close its window
TRAFFIC ?= workload
TRAFFICS := workload idle stress
TRAFFIC_DESIGN_workload := design.json
TRAFFIC_DESIGN_idle := design_power.json
TRAFFIC_DESIGN_stress := design_power.json
MACRO_DUTY_DESIGN ?= $(TRAFFIC_DESIGN_$(TRAFFIC))
MACRO_DUTY_RUN ?= +test=$(TRAFFIC)
MACRO_DUTY_FROM ?= $(TRAFFIC)_start_ns
MACRO_DUTY_TO ?= $(TRAFFIC)_end_ns
ifeq ($(MACRO_DUTY_DESIGN),)
$(error TRAFFIC=$(TRAFFIC) is none of $(TRAFFICS); set MACRO_DUTY_DESIGN, MACRO_DUTY_RUN, MACRO_DUTY_FROM and MACRO_DUTY_TO)
endif

# The workload's duty is measured on release 4.0 by default, whose macros see every edge, for the power
# goal's derivation. Its enables are those that gate the macro clocks of release 5.0, so
# MACRO_DUTY_TREE=. measures the same duty on this checkout, where the other traffic runs.
MACRO_DUTY_TREE ?= $(if $(filter workload,$(TRAFFIC)),$(MACRO_RELEASE40_TREE),.)
MACRO_DUTY_WORK = $(if $(filter .,$(MACRO_DUTY_TREE)),$(MACRO_HEAD_WORK)$(if $(filter design.json,$(MACRO_DUTY_DESIGN)),,-$(basename $(MACRO_DUTY_DESIGN))),$(MACRO_RELEASE40_WORK))
MACRO_DUTY_TABLE ?= $(if $(filter .,$(MACRO_DUTY_TREE)),$(MACRO_POWER_DIR)/$(TRAFFIC)/duty.tsv,$(MACRO_DUTY_WORK)/duty.tsv)
# The stress run must enable every pin
MACRO_DUTY_FLAGS ?= $(if $(filter stress,$(TRAFFIC)),--all-enabled)

# Release 4.0's sign-off power results, from a power run of the sign-off in release 4.0's own tree, which
# make release40-def builds
RELEASE40_DIR ?= build/release-4.0
RELEASE40_SIGNOFF ?= $(RELEASE40_DIR)/power
RELEASE40_SPARES := 538
GATE_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
MACRO_LIMITS ?= signoff/marlow_mcc.limits.toml

.PHONY: macro-duty macro-duty-fault macro-prediction check-macro-access check-macro-access-fault

$(MACRO_RELEASE40_TREE)/design.json:
	rm -rf $(MACRO_RELEASE40_TREE)
	mkdir -p $(MACRO_RELEASE40_TREE)
	git archive $(RELEASE40_COMMIT) | tar -x -C $(MACRO_RELEASE40_TREE)

macro-duty: $(if $(filter .,$(MACRO_DUTY_TREE)),,$(MACRO_RELEASE40_TREE)/design.json)
	python3 scripts/macro_duty.py duty $(MACRO_DUTY_TREE) $(MACRO_DUTY_WORK) $(MACRO_DUTY_TABLE) \
	  --design $(MACRO_DUTY_DESIGN) --run "$(MACRO_DUTY_RUN)" --from $(MACRO_DUTY_FROM) --to $(MACRO_DUTY_TO) \
	  $(MACRO_DUTY_FLAGS) --cells $(BENCH_CELLS) --jobs $(MACRO_POWER_JOBS)

# The workload log with one pin's line taken out must fail the table
MACRO_FAULT_PIN := orders.way_memory\[2\].memory.u_macro/rclk

macro-duty-fault:
	grep -q "^MACRO_ACCESS .*$(MACRO_FAULT_PIN)" $(MACRO_DUTY_WORK)/workload.log || { echo "run make macro-duty first"; exit 1; }
	grep -v "^MACRO_ACCESS .*$(MACRO_FAULT_PIN)" $(MACRO_DUTY_WORK)/workload.log > $(MACRO_DUTY_WORK)/workload_fault.log
	if python3 scripts/macro_duty.py table $(MACRO_DUTY_WORK)/workload_fault.log $(MACRO_DUTY_WORK)/fault.tsv; then \
	  echo "The duty table passed a log without one pin"; exit 1; fi
	echo "The duty table failed on the log without one pin, as it must"

$(RELEASE40_SIGNOFF)/report.json: $(RELEASE40_DIR)/final.def
	cd $(RELEASE40_DIR)/src && signoff run signoff/marlow_mcc_compact.toml --only power \
	  -D spares=$(RELEASE40_SPARES) -j $(SIGNOFF_JOBS) --out $(abspath $(RELEASE40_SIGNOFF)) \
	  > $(abspath $(RELEASE40_DIR))/power.log 2>&1 || { tail -20 $(RELEASE40_DIR)/power.log; exit 1; }
	grep -q "power_mw=68.79" $(RELEASE40_DIR)/power.log

# On release 4.0's workload duty this derives the power goal. On this checkout's duty in a traffic it
# compares each macro with this release's sign-off power run in that traffic (make power-traffic) and
# gives the bound with every macro clocked on every edge.
MACRO_PREDICTION = $(if $(filter .,$(MACRO_DUTY_TREE)),$(MACRO_POWER_DIR)/$(TRAFFIC)/prediction.tsv,$(MACRO_POWER_DIR)/prediction.tsv)
MACRO_MEASURED = $(if $(filter .,$(MACRO_DUTY_TREE)),$(POWER_SIGNOFF_DIR)-$(TRAFFIC))

macro-prediction: $(RELEASE40_SIGNOFF)/report.json $(if $(MACRO_MEASURED),$(MACRO_MEASURED)/report.json)
	test -f $(MACRO_DUTY_TABLE) || { echo "run make macro-duty first"; exit 1; }
	python3 scripts/macro_power_prediction.py $(MACRO_DUTY_TABLE) $(RELEASE40_SIGNOFF) $(GATE_LIBERTY) \
	  $(MACRO_LIMITS) $(MACRO_PREDICTION) $(if $(MACRO_MEASURED),--measured $(MACRO_MEASURED),--goal)

# Every bench run of both design files on this checkout, where no access may be added or lost
check-macro-access:
	python3 scripts/macro_duty.py check . $(MACRO_HEAD_WORK) --cells $(BENCH_CELLS) --jobs $(MACRO_POWER_JOBS)
	python3 scripts/macro_duty.py check . $(MACRO_HEAD_WORK)-design_power --design design_power.json \
	  --cells $(BENCH_CELLS) --jobs $(MACRO_POWER_JOBS)

# Release 4.0 clocks every macro on every edge, so the check must find added accesses there
check-macro-access-fault: $(MACRO_RELEASE40_TREE)/design.json
	if python3 scripts/macro_duty.py check $(MACRO_RELEASE40_TREE) $(MACRO_RELEASE40_WORK) --cells $(BENCH_CELLS) \
	  --jobs $(MACRO_POWER_JOBS) > $(MACRO_RELEASE40_WORK)/access.log 2>&1; then \
	  echo "The access check passed release 4.0"; exit 1; fi
	grep -q " lost of " $(MACRO_RELEASE40_WORK)/access.log || { tail -n 5 $(MACRO_RELEASE40_WORK)/access.log; exit 1; }
	grep "^workload: \|^macro_duty: " $(MACRO_RELEASE40_WORK)/access.log
	echo "The access check failed on release 4.0, as it must"

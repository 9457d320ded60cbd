# Power and static drop of the routed block in other traffic than the workload
#
# Sign-off measures them itself: each traffic has a configuration of its own, with the locked limits and
# the sign-off settings, that names the run and its window, and runs only its power and drop checks
# (SIGNOFF PARTIAL). The workload's run under the configuration of record gives the same figures as the
# sign-off of record, and the hot run is the workload at the slow corner, for the cells' leakage at 100 C.

POWER_SIGNOFF_DIR ?= build/signoff/power
POWER_JOBS ?= 4
POWER_RUNS := workload idle stress hot
POWER_CONFIG_workload := signoff/marlow_mcc.toml
POWER_CONFIG_idle := signoff/marlow_mcc_idle.toml
POWER_CONFIG_stress := signoff/marlow_mcc_stress.toml
POWER_CONFIG_hot := signoff/marlow_mcc_hot.toml
POWER_BENCH := design_power.json tests/power/marlow_mcc_power_tb.sv tests/power/stress_traffic.sv
POWER_TABLE := doc/traffic_power.rst
# Release 4.0's workload power run, the reference of every prediction (scripts/macro_power.mk builds it)
RELEASE40_DIR ?= build/release-4.0
RELEASE40_SIGNOFF ?= $(RELEASE40_DIR)/power

.PHONY: power-traffic power-faults power-bench-check power-runs power-duties power-predictions power-table check-power-design \
  check-power-design-fault power-bench-fault power-duty-fault power-window-fault $(addprefix power-,$(POWER_RUNS))

power-traffic: power-runs power-duties power-predictions power-table power-faults

power-faults: power-runs power-duties check-power-design-fault power-bench-fault
	$(MAKE) --no-print-directory power-duty-fault power-window-fault

# The power runs' testbench under sign-off's bench rules, also in CI
power-bench-check: check-power-design
	signoff run $(POWER_CONFIG_stress) --only design,bench -j $(POWER_JOBS) --out $(POWER_SIGNOFF_DIR)-bench

power-runs: $(addprefix power-,$(POWER_RUNS))

$(addprefix power-,$(POWER_RUNS)): power-%: $(POWER_SIGNOFF_DIR)-%/report.json

# A run passes when both checks pass; its verdict is PARTIAL, since it runs no other check
$(POWER_SIGNOFF_DIR)-%/report.json: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds design.json $(POWER_BENCH) \
    signoff/settings/marlow_mcc.toml signoff/marlow_mcc.limits.toml | check-power-design
	@test -n "$(POWER_CONFIG_$*)" || { echo "no power run named $*"; exit 1; }
	@mkdir -p $(dir $(POWER_SIGNOFF_DIR))
	signoff run $(POWER_CONFIG_$*) --only power,ir -j $(POWER_JOBS) --out $(POWER_SIGNOFF_DIR)-$* \
	  > $(POWER_SIGNOFF_DIR)-$*.log 2>&1 || { tail -n 20 $(POWER_SIGNOFF_DIR)-$*.log; exit 1; }
	grep -q "^SIGNOFF PARTIAL" $(POWER_SIGNOFF_DIR)-$*.log || { tail -n 5 $(POWER_SIGNOFF_DIR)-$*.log; exit 1; }
	python3 scripts/traffic_power.py passed $@ power ir
	grep -v "^ *note:" $(POWER_SIGNOFF_DIR)-$*.log

# Duty and prediction of each traffic on this checkout
power-duties:
	$(MAKE) --no-print-directory macro-duty TRAFFIC=workload MACRO_DUTY_TREE=.
	$(MAKE) --no-print-directory macro-duty TRAFFIC=idle
	$(MAKE) --no-print-directory macro-duty TRAFFIC=stress

power-predictions: power-runs power-duties
	$(MAKE) --no-print-directory macro-prediction TRAFFIC=workload MACRO_DUTY_TREE=.
	$(MAKE) --no-print-directory macro-prediction TRAFFIC=idle
	$(MAKE) --no-print-directory macro-prediction TRAFFIC=stress

# The integration notes' table, generated from the runs' reports and the stress prediction's bound
power-table: power-runs power-predictions
	python3 scripts/traffic_power.py table $(POWER_TABLE) \
	  --run workload=$(POWER_SIGNOFF_DIR)-workload --run idle=$(POWER_SIGNOFF_DIR)-idle \
	  --run stress=$(POWER_SIGNOFF_DIR)-stress --hot $(POWER_SIGNOFF_DIR)-hot \
	  --bound $(MACRO_POWER_DIR)/stress/prediction.tsv --workload-bound $(MACRO_POWER_DIR)/workload/prediction.tsv \
	  --limits $(MACRO_LIMITS)

# The power runs' design file must describe design.json's design and RTL, with only its bench its own
check-power-design:
	python3 scripts/traffic_power.py same-design design.json design_power.json

POWER_FAULT_DIR := build/power-faults

check-power-design-fault:
	mkdir -p $(POWER_FAULT_DIR)
	python3 -c 'import json, sys; d = json.load(open("design_power.json")); d["files"].remove("rtl/violation_log.sv"); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(POWER_FAULT_DIR)/design_power.json
	if python3 scripts/traffic_power.py same-design design.json $(POWER_FAULT_DIR)/design_power.json \
	  > $(POWER_FAULT_DIR)/design.log 2>&1; then echo "The design comparison passed a design file without one RTL file"; exit 1; fi
	grep "differs from design.json in files" $(POWER_FAULT_DIR)/design.log
	echo "The design comparison failed on a design file without one RTL file, as it must"

# The stress run on a copy whose log is never read must fail: it sees too few records, and the log
# holds them past the window.
POWER_FAULT_TREE := $(POWER_FAULT_DIR)/log-never-read

power-bench-fault:
	rm -rf $(POWER_FAULT_TREE)
	mkdir -p $(POWER_FAULT_TREE)
	cp -r design_power.json rtl tb tests $(POWER_FAULT_TREE)/
	patch -d $(POWER_FAULT_TREE) -p1 --quiet < tests/faults/log_never_read.patch
	if python3 scripts/macro_duty.py duty $(POWER_FAULT_TREE) $(POWER_FAULT_TREE)/work $(POWER_FAULT_TREE)/duty.tsv \
	  --design design_power.json --run +test=stress --from stress_start_ns --to stress_end_ns \
	  --cells $(BENCH_CELLS) --jobs $(MACRO_POWER_JOBS) > $(POWER_FAULT_TREE)/duty.log 2>&1; then \
	  echo "The stress run passed with the log never read"; exit 1; fi
	grep -m 3 "^ERROR.*violation records seen, the model gives" $(POWER_FAULT_TREE)/work/stress.log
	echo "The stress run failed with the log never read, as it must"

# The stress table must refuse a run in which a pin is never enabled, as every pin is in the idle run
power-duty-fault:
	test -f $(MACRO_POWER_DIR)/head-design_power/idle.log || { echo "run make macro-duty TRAFFIC=idle first"; exit 1; }
	if python3 scripts/macro_duty.py table $(MACRO_POWER_DIR)/head-design_power/idle.log \
	  $(POWER_FAULT_DIR)/idle_all_enabled.tsv --design design_power.json --from idle_start_ns --to idle_end_ns \
	  --all-enabled > $(POWER_FAULT_DIR)/idle_all_enabled.log 2>&1; then \
	  echo "The stress table passed a run with pins never enabled"; exit 1; fi
	grep "14 of the 14 macro clock pins never enabled" $(POWER_FAULT_DIR)/idle_all_enabled.log | cut -c1-120
	echo "The stress table failed on a run with pins never enabled, as it must"

# The prediction must refuse a power run counted over another window than its duty table's
power-window-fault: $(POWER_SIGNOFF_DIR)-stress/report.json $(RELEASE40_SIGNOFF)/report.json
	test -f $(MACRO_POWER_DIR)/idle/duty.tsv || { echo "run make macro-duty TRAFFIC=idle first"; exit 1; }
	mkdir -p $(POWER_FAULT_DIR)
	if python3 scripts/macro_power_prediction.py $(MACRO_POWER_DIR)/idle/duty.tsv $(RELEASE40_SIGNOFF) $(GATE_LIBERTY) \
	  $(MACRO_LIMITS) $(POWER_FAULT_DIR)/window.tsv --measured $(POWER_SIGNOFF_DIR)-stress \
	  > $(POWER_FAULT_DIR)/window.log 2>&1; then echo "The prediction took the stress run with the idle window"; exit 1; fi
	grep "the power run counted from 256.5 to 19687.4 ns, the duty table from 296.5" $(POWER_FAULT_DIR)/window.log
	echo "The prediction failed on the stress run with the idle window, as it must"

# Release 2.1's resume case in Poppy, on the patched copy and on release 2.0's RTL.
# Included from the project's root Makefile after metal_eco.mk. Everything is written under build/release-2.1.

.PHONY: release21-resume-case release20-resume-weakness

# Patched copy, four states
release21-resume-case: $(R21_SRC)/patched
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory bench-poppy-halt_resume DESIGN_JSON=$(R21_DESIGN) BENCH_DIR=$(R21_DIR)/bench; \
	status=$$?; echo "release 2.1, halt_resume: $$(( $$(date +%s) - start )) s"; exit $$status

# Release 2.0's RTL with the patched copy's testbench
# Release 2.0 keeps the checker halted when halt is written 0 and back to 1 before a transfer samples the 0, so
# this run must fail with that message. The target passes only when it does, and fails on a pass, on any
# other failure and on a run that cannot start.
R21_DESIGN_LIST = $(shell python3 -c 'import json; d = json.load(open("$(R21_DESIGN)")); print(" ".join($(1)))')
R20_RESUME_RTL ?= $(patsubst $(R21_SRC)/%,%,$(call R21_DESIGN_LIST,d["files"]))
R20_RESUME_DIR := $(R21_DIR)/weakness
R20_RESUME_LOG := $(R20_RESUME_DIR)/halt_resume.log
R20_RESUME_MESSAGE := the checker stays halted

release20-resume-weakness: $(R21_SRC)/patched
	@mkdir -p $(R20_RESUME_DIR)
	@printf '%s\n' $(addprefix +incdir+,$(call R21_DESIGN_LIST,d["bench"]["inc"])) --timescale 1ns/1ps \
	  $(BENCH_CELLS) $(R20_RESUME_RTL) $(call R21_DESIGN_LIST,d["bench"]["files"]) > $(R20_RESUME_DIR)/files.f
	@poppy sim -f $(R20_RESUME_DIR)/files.f --top marlow_mcc_tb --seed $(BENCH_SEED) --threads 1 \
	  --build-threads $(BENCH_JOBS) --cache $(R20_RESUME_DIR)/cache +test=halt_resume $(BENCH_PERIOD) +revision=1 \
	  > $(R20_RESUME_LOG) 2>&1; \
	  if grep -q "^BENCH FAIL" $(R20_RESUME_LOG) && grep -q "$(R20_RESUME_MESSAGE)" $(R20_RESUME_LOG); then \
	    grep -h "$(R20_RESUME_MESSAGE)" $(R20_RESUME_LOG); \
	    echo "release 2.0, halt_resume: fails as it must, $(R20_RESUME_MESSAGE)"; \
	  else \
	    grep -h "^ERROR" $(R20_RESUME_LOG) | head -n 5; \
	    echo "release 2.0, halt_resume: no failure with '$(R20_RESUME_MESSAGE)', see $(R20_RESUME_LOG)"; exit 1; \
	  fi

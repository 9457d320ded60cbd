# Murphi models of the checking rules and the order-table pipeline, run outside CI

MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_DIR := build/model
MODELS := event_rules order_pipeline

# The RTL's window of 73 is not a power of two, so each model also runs with a
# window of 3, where slot numbers wrap short of a power of two as they do there.
ODD_WINDOW := 3

# Executions in the event model end when their records run out, so those
# end states are not deadlocks.
MODEL_FLAGS_event_rules := --deadlock-detection off
MODEL_FLAGS_order_pipeline := --deadlock-detection stuttering

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
model: $(MODELS:%=$(MODEL_DIR)/%.log) $(MODELS:%=$(MODEL_DIR)/%_odd_window.log)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%_odd_window.m: model/%.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  WINDOW: 4;$$/  WINDOW: $(ODD_WINDOW);/' $< > $@
	grep -q '^  WINDOW: $(ODD_WINDOW);$$' $@

$(MODEL_DIR)/%_odd_window.c: $(MODEL_DIR)/%_odd_window.m
	rumur --threads $(MODEL_THREADS) --colour off $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits non-zero on an error or an unhit cover, and the time
# limit turns a run that outgrew the model's size into a failure too. The
# output of a failed run stays in the .run file for its counterexample.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.run 2>&1; \
	status=$$?; \
	grep -v '^	 thread' $(MODEL_DIR)/$*.run | tail -n 20; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(MODEL_TIME_LIMIT) s"; fi; \
	test $$status -eq 0 && mv $(MODEL_DIR)/$*.run $@

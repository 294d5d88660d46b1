# MURPHI MODELS OF BANK ORDERING

MODEL_DIR := build/model
MODEL_TIMEOUT := 300
MODEL_RUNS := bank_msgs_1bank bank_msgs_2bank bank_pipe_1bank bank_pipe_2bank

.PHONY: model rumur
.PRECIOUS: $(MODEL_DIR)/%_1bank.m $(MODEL_DIR)/%_2bank.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.log)

rumur:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# SIZED COPIES
# Each model runs with its blocks in one bank and in two. Only the bank count is changed.
$(MODEL_DIR)/%_1bank.m: model/%.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  BANKS: [0-9]*;/  BANKS: 1;/' $< > $@
	grep -q '^  BANKS: 1;' $@

$(MODEL_DIR)/%_2bank.m: model/%.m
	mkdir -p $(MODEL_DIR)
	sed 's/^  BANKS: [0-9]*;/  BANKS: 2;/' $< > $@
	grep -q '^  BANKS: 2;' $@

# VERIFIERS
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | rumur
	rumur --threads 4 --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# The log is kept only for a run that ends in "No error found" within the time limit.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.out; status=$$?; \
	grep -h 'states, .* rules fired' $(MODEL_DIR)/$*.out | sed 's/^\s*/$*: /'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.out; then \
		grep -h -A2 'error trace for the error' $(MODEL_DIR)/$*.out; \
		echo "$*: FAIL (exit $$status), trace in $(MODEL_DIR)/$*.out"; \
		exit 1; \
	fi; \
	echo "$*: PASS"
	@mv $(MODEL_DIR)/$*.out $@

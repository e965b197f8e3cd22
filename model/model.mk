# Protocol models

MODEL_SOURCES ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_NAMES := harq_messages harq_pipeline

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# Check for rumur only, because the target installs nothing
$(addprefix model-,$(MODEL_NAMES)): model-%:
	@command -v rumur > /dev/null || { echo "model: rumur is missing, install it with: apt-get update && apt-get install -y rumur"; exit 1; }
	@test -f $(MODEL_SOURCES)/$*.m || { echo "model: $(MODEL_SOURCES)/$*.m is missing"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $*: generating the verifier"
	@rumur --threads $(MODEL_THREADS) --deadlock-detection stuck -o $(MODEL_BUILD)/$*.c $(MODEL_SOURCES)/$*.m
	@echo "model: $*: compiling"
	@cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$*.verifier $(MODEL_BUILD)/$*.c
	@echo "model: $*: checking, at most $(MODEL_SECONDS) s, log in $(MODEL_BUILD)/$*.log"
	@timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$*.verifier > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "cover .* (hit|not hit)|error trace|violated|failed|states, " $(MODEL_BUILD)/$*.log | grep -v "^ *thread"; \
	if [ $$status -eq 124 ]; then echo "model: $*: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then echo "model: $*: FAIL (exit $$status)"; exit 1; fi; \
	echo "model: $*: PASS"

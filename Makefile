# Adapazari-HARQ receiver, block harq_rx

SHELL := /bin/bash
PROJECT := $(abspath .)
BUILD := build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/harq_rx.toml
# Extra options of the sign-off run, such as --record after a change that moves its figures
SIGNOFF_FLAGS ?=

export PROJECT BUILD THREADS
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci test signoff signoff-run clean-signoff own-checks

all: final views

include flow/flow.mk
include flow/backend.mk
include tests/tests.mk
-include model/model.mk
include scripts/checks.mk

# CI: lock, design and bench, then the flow through global placement
ci: test

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function
	$(MAKE) ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out $(BUILD)/signoff/early
	python3 scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/harq_rx/setup.tcl

# sign-off: every stage from a clean checkout to GDS, then the command and the project's own checks side by side
# Both run to the end even when one fails, and make fails if either did.
signoff: final
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MAKE) -k own-checks > $(BUILD)/signoff/own-checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D flow_build=$(FLOW_BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/harq_rx || status=1; \
	wait $$checks || status=1; \
	echo "signoff: the project's own checks, from $(BUILD)/signoff/own-checks.log:"; \
	grep "PASS\|FAIL\|Error\|ESTIMATE" $(BUILD)/signoff/own-checks.log; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed, see above"; fi; \
	exit $$status

# Scone-KDT build

THREADS ?= 8
SIGNOFF_CONFIG := signoff/scone_kdt.toml
PYTHON ?= python3

.PHONY: all ci bench model-test signoff-function signoff-early signoff clean-signoff help handoff

all: layout

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tools/own_checks.mk
include flow/handoff.mk

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/model

# Testbench on the RTL, outside sign-off
bench:
	tests/run_bench.sh

# Sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/function --only lock,design,bench,coverage,mutants

# Constraints and taps on the placed design
signoff-early: $(LAYOUT_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/early --early $(LAYOUT_DIR)/5_place.def

# Every landing
ci: model-test signoff-function layout-ci equiv-layout signoff-early

# Whole sign-off from a clean checkout, then the checks that sign-off does not make
signoff: layout-final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=$$?; \
	$(MAKE) own-checks || status=$$?; \
	exit $${status:-0}

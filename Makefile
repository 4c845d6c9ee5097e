# Scone-KDT build

THREADS ?= 8
SIGNOFF_CONFIG := signoff/scone_kdt.toml
PYTHON ?= python3

.PHONY: all ci bench bench-merger bench-broken model-test signoff-function signoff-early signoff signoff-release clean-signoff help handoff

all: layout

# The memory list of the flow settings, for the make rules and the tool scripts
FLOW_MACROS := $(shell sed -n -E 's/^set (point|node)_macro +([A-Za-z0-9_]+) *$$/\2/p' flow/settings.tcl)
ifneq ($(words $(FLOW_MACROS)),2)
$(error flow/settings.tcl names no point and node macro)
endif
export FLOW_MACROS

include eco/releases.mk
include tools/tools.mk
include flow/flow.mk
include flow/recovery.mk
include flow/spares.mk
include model/model.mk
include tools/own_checks.mk
include flow/handoff.mk
include tests/point_ram.mk

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/model

# Testbench on the RTL, outside sign-off, and the merger's unit testbench
bench: bench-merger
	tests/run_bench.sh

bench-merger:
	tests/run_merger_bench.sh

# Broken copies of the RTL's ignored-write logic, each of which the ignored-write runs must fail
bench-broken:
	$(PYTHON) tests/run_broken_rtl.py --rtl rtl --tb tb --cases tests/cases/ignored_write_broken.txt \
		--build build/bench_broken ignored

# Sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/function --only lock,design,bench,coverage,mutants

# Constraints and taps on the placed design
signoff-early: $(LAYOUT_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/early --early $(LAYOUT_DIR)/5_place.def

# Every landing
ci: model-test bench-merger bench-broken bench-point-ram bench-point-ram-broken signoff-function layout-ci equiv-layout signoff-early

# Whole sign-off from a clean checkout: release 4.0's closed layout and its leakage recovery,
# the variant's shipped layout, each followed by the checks that sign-off does not make. The
# closed layout's frozen check starts from release 3.0's shipped layout, rebuilt from its release
# commit. The whole sign-offs of releases 3.0 and 2.3 run in checkouts of their release commits
# (README). SIGNOFF_FLAGS=--record renews runs/signoff.csv, and SIGNOFF_FLAGS=--release applies
# the release bars, which compare the figures with that record, so the two go in separate runs.
SIGNOFF_FLAGS ?=
RECOVERY_CONFIG := signoff/scone_kdt_recovery.toml
RECOVERY_OWN := OWN_DIR=build/ownchecks_recovery OWN_NETLIST=$(RECOVERY_DIR)/scone_kdt.v \
	OWN_DEF=$(RECOVERY_DIR)/scone_kdt.def OWN_SPEF=$(RECOVERY_DIR)/scone_kdt.spef OWN_RVT="$(OWN_RVT_RECOVERED)"

signoff: layout-final layout-recovery release-3-0 $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/scone_kdt $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks || status=$$?; \
	$(MAKE) layout-check-final || status=$$?; \
	signoff run $(RECOVERY_CONFIG) -j $(THREADS) --out build/signoff/scone_kdt_recovery $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks $(RECOVERY_OWN) || status=$$?; \
	$(MAKE) layout-check-final LAYOUT_CHECK_DEF=$(RECOVERY_DIR)/scone_kdt.def || status=$$?; \
	exit $${status:-0}

# Release bars on every configuration
signoff-release: layout-final layout-recovery release-3-0 $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/release --release || status=$$?; \
	signoff run $(RECOVERY_CONFIG) -j $(THREADS) --out build/signoff/release_recovery --release || status=$$?; \
	exit $${status:-0}

# Scone-KDT build

THREADS ?= 8
SIGNOFF_CONFIG := signoff/scone_kdt.toml
PYTHON ?= python3

.PHONY: all ci bench bench-merger bench-broken model-test signoff-function signoff-early signoff signoff-release clean-signoff help handoff

all: layout

include eco/release_2_3.mk
include tools/tools.mk
include flow/flow.mk
include flow/recovery.mk
include flow/metal_eco.mk
include model/model.mk
include tools/own_checks.mk
include flow/handoff.mk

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
ci: model-test bench-merger bench-broken signoff-function layout-ci equiv-layout signoff-early

# Whole sign-off from a clean checkout: release 3.0's closed layout and its leakage recovery,
# which is the second chip's shipped layout, and release 2.3's metal-only change on release
# 2.2's recovery, rebuilt from its release commit, which is the first chip's, each followed by
# the checks that sign-off does not make. SIGNOFF_FLAGS=--record renews runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars, which compare the figures with that record,
# so the two go in separate runs.
SIGNOFF_FLAGS ?=
RECOVERY_CONFIG := signoff/scone_kdt_recovery.toml
RECOVERY_OWN := OWN_DIR=build/ownchecks_recovery OWN_NETLIST=$(RECOVERY_DIR)/scone_kdt.v \
	OWN_DEF=$(RECOVERY_DIR)/scone_kdt.def OWN_SPEF=$(RECOVERY_DIR)/scone_kdt.spef OWN_RVT="$(OWN_RVT_RECOVERED)"
METAL_ECO_OWN := OWN_DIR=build/ownchecks_2_3 OWN_NETLIST=$(ECO_2_3_LAYOUT)/scone_kdt.v \
	OWN_DEF=$(ECO_2_3_LAYOUT)/scone_kdt.def OWN_SPEF=$(ECO_2_3_LAYOUT)/scone_kdt.spef OWN_RVT="$(OWN_RVT_RECOVERED)"

signoff: layout-final layout-recovery layout-2-3 $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/scone_kdt $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks || status=$$?; \
	$(MAKE) layout-check-final || status=$$?; \
	signoff run $(RECOVERY_CONFIG) -j $(THREADS) --out build/signoff/scone_kdt_recovery $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks $(RECOVERY_OWN) || status=$$?; \
	$(MAKE) layout-check-final LAYOUT_CHECK_DEF=$(RECOVERY_DIR)/scone_kdt.def || status=$$?; \
	signoff run $(ECO_2_3_CONFIG) -j $(THREADS) --out build/signoff/scone_kdt_metal_eco $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks $(METAL_ECO_OWN) || status=$$?; \
	exit $${status:-0}

# Release bars on every configuration
signoff-release: layout-final layout-recovery layout-2-3 $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/release --release || status=$$?; \
	signoff run $(RECOVERY_CONFIG) -j $(THREADS) --out build/signoff/release_recovery --release || status=$$?; \
	signoff run $(ECO_2_3_CONFIG) -j $(THREADS) --out build/signoff/release_metal_eco --release || status=$$?; \
	exit $${status:-0}

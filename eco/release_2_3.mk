# Release 2.3: the ignored-write flag in STATUS and ID version 0x03, as a metal-only ECO on the
# shipped layout of release 2.2 (section Release 2.3 of the specification)
#
# rtl/ and tb/ stay as release 2.2's. The change of function is a patch on a copy of each, and
# the layout change is a list of spares and connections that the metal-only stage applies.

ECO_2_3_DIR := build/release_2_3
ECO_2_3_RTL := $(ECO_2_3_DIR)/rtl
ECO_2_3_TB := $(ECO_2_3_DIR)/tb
ECO_2_3_RTL_PATCH := eco/release_2_3_rtl.patch
ECO_2_3_TB_PATCH := eco/release_2_3_tb.patch
ECO_2_3_CHANGES := eco/release_2_3_changes.txt
ECO_2_3_LAYOUT := build/layout_2_3
ECO_2_3_DESIGN := $(ECO_2_3_DIR)/design.json
ECO_2_3_CONFIG := signoff/scone_kdt_metal_eco.toml

# Bench runs that the patched testbench adds to the design's list
define ECO_2_3_RUNS
+test=ignored +seed=9
+test=ignored +seed=19
endef
export ECO_2_3_RUNS

.PHONY: release-2-3-sources bench-2-3 signoff-2-3-function layout-2-3 signoff-2-3

release-2-3-sources: $(ECO_2_3_RTL)/.patched $(ECO_2_3_TB)/.patched $(ECO_2_3_DESIGN)

# Copies of rtl/ and tb/ with the patches applied, refused if a hunk does not apply exactly
$(ECO_2_3_RTL)/.patched: $(wildcard rtl/*.sv) $(ECO_2_3_RTL_PATCH)
	@rm -rf $(ECO_2_3_RTL) && mkdir -p $(ECO_2_3_RTL)
	cp rtl/*.sv $(ECO_2_3_RTL)/
	patch --no-backup-if-mismatch --fuzz=0 -p1 -d $(ECO_2_3_DIR) < $(ECO_2_3_RTL_PATCH)
	@touch $@

$(ECO_2_3_TB)/.patched: $(shell find tb -type f) $(ECO_2_3_TB_PATCH)
	@rm -rf $(ECO_2_3_TB) && mkdir -p $(ECO_2_3_DIR)
	cp -r tb $(ECO_2_3_TB)
	patch --no-backup-if-mismatch --fuzz=0 -p1 -d $(ECO_2_3_DIR) < $(ECO_2_3_TB_PATCH)
	@touch $@

# The design file of the copies, written by scripts/eco_design.py from design.json
$(ECO_2_3_DESIGN): design.json scripts/eco_design.py eco/release_2_3.mk
	@mkdir -p $(ECO_2_3_DIR)
	$(PYTHON) scripts/eco_design.py design.json --rtl $(ECO_2_3_RTL) --tb $(ECO_2_3_TB) \
		--runs "$$ECO_2_3_RUNS" --output $@

# The patched testbench on the patched RTL, outside sign-off
bench-2-3: release-2-3-sources
	BENCH_RTL=$(ECO_2_3_RTL) BENCH_TB=$(ECO_2_3_TB) BENCH_BUILD=$(ECO_2_3_DIR)/tb_obj \
		BENCH_EXTRA_RUNS="$$ECO_2_3_RUNS" tests/run_bench.sh $(BENCH_PICK)

# Sign-off groups that need only the patched sources
signoff-2-3-function: release-2-3-sources
	signoff run $(ECO_2_3_CONFIG) -j $(THREADS) --out build/signoff/release_2_3_function \
		--only design,bench,coverage,mutants

# The change on release 2.2's shipped layout, by the metal-only stage
layout-2-3: $(ECO_2_3_CHANGES)
	$(MAKE) --no-print-directory layout-metal-eco METAL_ECO_CHANGES=$(ECO_2_3_CHANGES) METAL_ECO_DIR=$(ECO_2_3_LAYOUT)

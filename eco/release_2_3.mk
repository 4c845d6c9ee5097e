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

.PHONY: release-2-3-sources bench-2-3 bench-2-3-broken signoff-2-3-function layout-2-3 picture-2-3 cost-2-3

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

# The change on release 2.2's shipped layout, by the metal-only stage (flow/metal_eco.mk)
layout-2-3: layout-metal-eco

# Picture of the changed layout with each spare that the change uses ringed, for the README
# (committed, made by this rule)
picture-2-3: $(ECO_2_3_LAYOUT)/scone_kdt.def scripts/layout_picture.tcl
	@mkdir -p $(ECO_2_3_LAYOUT)/reports
	awk '$$1 == "used" {print $$2}' $(ECO_2_3_LAYOUT)/reports/metal_eco_changes.txt > $(ECO_2_3_LAYOUT)/reports/used_spares.txt
	@test -s $(ECO_2_3_LAYOUT)/reports/used_spares.txt || { echo "picture-2-3: no used spare listed"; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $(ECO_2_3_LAYOUT)/scone_kdt.def) \
		PICTURE_IMAGE=$(abspath $(ECO_2_3_LAYOUT))/used_spares_full.png PICTURE_SIGNALS=0 \
		PICTURE_HIGHLIGHT=$(abspath $(ECO_2_3_LAYOUT))/reports/used_spares.txt PICTURE_RING_RADIUS=8 \
		$(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(ECO_2_3_LAYOUT)/logs/picture.log 2>&1
	convert $(ECO_2_3_LAYOUT)/used_spares_full.png -resize 800x -colors 64 doc/images/scone_kdt_2_3_layout.png

# Cost of the change: spares by cell and cluster, spares left in the ring clusters, rerouted
# wire by layer and slack on the changed pins
cost-2-3: $(ECO_2_3_LAYOUT)/scone_kdt.def scripts/metal_eco_cost.py
	$(PYTHON) scripts/metal_eco_cost.py --start $(RECOVERY_DIR)/scone_kdt.def --changed $(ECO_2_3_LAYOUT)/scone_kdt.def \
		--changes $(ECO_2_3_LAYOUT)/reports/metal_eco_changes.txt --clusters 0,1 \
		--output $(ECO_2_3_LAYOUT)/reports/metal_eco_cost.txt

# Broken copies of the patched RTL, each of which the patched testbench's new runs must fail
bench-2-3-broken: release-2-3-sources
	BENCH_EXTRA_RUNS="$$ECO_2_3_RUNS" $(PYTHON) tests/run_broken_rtl.py --rtl $(ECO_2_3_RTL) --tb $(ECO_2_3_TB) \
		--cases tests/cases/release_2_3_broken.txt --build $(ECO_2_3_DIR)/broken ignored

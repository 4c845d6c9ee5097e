# Release 2.3: the ignored-write flag in STATUS and ID version 0x03, as a metal-only ECO on the
# shipped layout of release 2.2 (section Release 2.3 of the specification)
#
# rtl/, tb/ and design.json hold release 2.3's function, which the two patches below made from
# release 2.2's; they stay as the record of that change. The layout change is a list of spares
# and connections that the metal-only stage applies.

ECO_2_3_RTL_PATCH := eco/release_2_3_rtl.patch
ECO_2_3_TB_PATCH := eco/release_2_3_tb.patch
ECO_2_3_CHANGES := eco/release_2_3_changes.txt
ECO_2_3_LAYOUT := build/layout_2_3
ECO_2_3_CONFIG := signoff/scone_kdt_metal_eco.toml

# The start of the change: release 2.2's shipped layout (its leakage recovery), rebuilt from its
# release commit, since trunk's own layout is the next release's
ECO_2_3_BASE_COMMIT := f5c67a9
ECO_2_3_BASE_DIR := build/release_2_2
ECO_2_3_BASE_LAYOUT := $(ECO_2_3_BASE_DIR)/build/layout_recovery

.PHONY: layout-2-3 picture-2-3 cost-2-3 release-2-2

release-2-2: $(ECO_2_3_BASE_LAYOUT)/10_final.odb

# Rebuild release 2.2's shipped layout with that commit's own files, flow and defaults. Neither
# this make's options nor the variables set on its command line reach the inner make, which runs
# serially as that release did; the metal-only stage checks the database's digest. The inner make
# is named through a variable so that make -n prints it instead of starting the rebuild.
ECO_2_3_BASE_MAKE = $(MAKE)
ECO_2_3_BASE_UNSET := $(foreach word,$(MAKEOVERRIDES),$(if $(findstring =,$(word)),$(firstword $(subst =, ,$(subst :=,=,$(word))))))
$(ECO_2_3_BASE_LAYOUT)/10_final.odb $(ECO_2_3_BASE_LAYOUT)/scone_kdt.def $(ECO_2_3_BASE_LAYOUT)/scone_kdt.v &:
	rm -rf $(ECO_2_3_BASE_DIR)
	mkdir -p $(ECO_2_3_BASE_DIR)
	git archive $(ECO_2_3_BASE_COMMIT) | tar -x -C $(ECO_2_3_BASE_DIR)
	@echo "release 2.2: rebuilding from $(ECO_2_3_BASE_COMMIT) (log in $(ECO_2_3_BASE_DIR)/rebuild.log)"
	env $(addprefix -u ,$(ECO_2_3_BASE_UNSET)) MAKEFLAGS= $(ECO_2_3_BASE_MAKE) -C $(ECO_2_3_BASE_DIR) layout-recovery \
		> $(ECO_2_3_BASE_DIR)/rebuild.log 2>&1 || { tail -20 $(ECO_2_3_BASE_DIR)/rebuild.log; exit 1; }
	sha256sum $(ECO_2_3_BASE_LAYOUT)/10_final.odb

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

# Cost of the change against release 2.2's rebuilt layout: spares by cell and cluster, spares left in the ring clusters, rerouted
# wire by layer and slack on the changed pins
cost-2-3: $(ECO_2_3_LAYOUT)/scone_kdt.def scripts/metal_eco_cost.py
	$(PYTHON) scripts/metal_eco_cost.py --start $(ECO_2_3_BASE_LAYOUT)/scone_kdt.def --changed $(ECO_2_3_LAYOUT)/scone_kdt.def \
		--changes $(ECO_2_3_LAYOUT)/reports/metal_eco_changes.txt --clusters 0,1 \
		--output $(ECO_2_3_LAYOUT)/reports/metal_eco_cost.txt

# The two patches record how rtl/ and tb/ took release 2.3's function from release 2.2's: each
# must still reverse-apply exactly. Once trunk edits the lines that they touch, this stops
# holding, and the patches are history only (git show of release 2.3's commit).
.PHONY: eco-2-3-patches
eco-2-3-patches:
	patch -R --dry-run --fuzz=0 -p1 < $(ECO_2_3_RTL_PATCH)
	patch -R --dry-run --fuzz=0 -p1 < $(ECO_2_3_TB_PATCH)
	@echo "release 2.3 patches: both reverse-apply to rtl/ and tb/"

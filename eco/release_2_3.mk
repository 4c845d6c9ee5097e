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

.PHONY: layout-2-3 picture-2-3 cost-2-3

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

# Functional ECO of release 2.1 on the shipped layout of release 2.0

ECO_BASE_COMMIT := c99e0fc
ECO_BASE_DIR ?= build/release_2_0
ECO_BASE_LAYOUT := $(ECO_BASE_DIR)/build/layout_recovery
ECO_START ?= $(ECO_BASE_LAYOUT)/10_final.odb
ECO_START_NETLIST ?= $(ECO_BASE_LAYOUT)/scone_kdt.v
ECO_DIR ?= build/layout_eco
ECO_SCRIPTS := flow/function_eco.tcl flow/function_eco_settings.tcl flow/recovery_settings.tcl $(LAYOUT_COMMON)
ECO_ENV := $(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(ECO_DIR)) ECO_START=$(abspath $(ECO_START)) \
	ECO_PATCH=$(abspath $(ECO_DIR))/patch.tcl

# Registers of release 2.0 whose next state the change alters: the ring answer's data bits
# that carry NODES (address 0x015), among them bits 9:8 of ID's version
ECO_CHANGED := 'u_ring\.u_station\.ring_out_data\\\[([0-9]|10)\\\]\$$_DFF_P_'

.PHONY: eco-start layout-eco eco-except-check eco-picture eco-cost

eco-start: $(ECO_START)
layout-eco: $(ECO_DIR)/scone_kdt.gds eco-except-check

# Hold the frozen check's exceptions to what the ECO stage changed
eco-except-check: $(ECO_DIR)/10_final.odb scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(ECO_DIR)/reports/eco_changes.txt --config signoff/scone_kdt_eco.toml

# Rebuild the shipped layout of release 2.0 with that commit's own files and flow
# Options given to this make are kept from the inner one, which runs as that release did.
$(ECO_START) $(ECO_START_NETLIST):
	rm -rf $(ECO_BASE_DIR)
	mkdir -p $(ECO_BASE_DIR)
	git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_DIR)
	@echo "eco: rebuilding release 2.0 from $(ECO_BASE_COMMIT) (log in $(ECO_BASE_DIR)/rebuild.log)"
	MAKEFLAGS= $(MAKE) -C $(ECO_BASE_DIR) layout-recovery > $(ECO_BASE_DIR)/rebuild.log 2>&1 \
		|| { tail -20 $(ECO_BASE_DIR)/rebuild.log; exit 1; }
	sha256sum $(ECO_START)

# Cones of the new and changed registers, from the netlist of the new RTL
$(ECO_DIR)/patch.tcl: scripts/eco_patch.py $(SYNTH_NETLIST) $(ECO_START_NETLIST)
	@mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/eco_patch.py --new $(SYNTH_NETLIST) --start $(ECO_START_NETLIST) \
		--changed $(ECO_CHANGED) --output $@

$(ECO_DIR)/10_final.odb: $(ECO_SCRIPTS) $(ECO_DIR)/patch.tcl $(ECO_START) $(LAYOUT_SDC_FILES)
	@mkdir -p $(ECO_DIR)/logs
	@echo "layout: 12_eco (log in $(ECO_DIR)/logs/12_eco.log)"
	@start=$$(date +%s); \
	$(ECO_ENV) $(LAYOUT_TOOL) flow/function_eco.tcl > $(ECO_DIR)/logs/12_eco.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/12_eco.log; exit 1; }; \
	echo "12_eco $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt; \
	grep -E '^eco: |^eco_final: ' $(ECO_DIR)/logs/12_eco.log

# Written by the stage itself
$(ECO_DIR)/scone_kdt.def $(ECO_DIR)/scone_kdt.v $(ECO_DIR)/scone_kdt.spef: $(ECO_DIR)/10_final.odb
	@:

$(ECO_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p $(ECO_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $(abspath $(ECO_DIR)) \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

$(ECO_DIR)/scone_kdt.gds: $(ECO_DIR)/scone_kdt.def $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=scone_kdt \
		-rd in_def=$(abspath $(ECO_DIR)/scone_kdt.def) \
		-rd in_files="$(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)" \
		-rd seal_file="" -rd layer_map="" \
		-rd out_file=$(abspath $@) -rd tech_file=$(abspath $(ECO_DIR)/klayout.lyt) \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

# Picture of the ECO layout with its new cells ringed, for the run record (committed, made by this rule)
eco-picture: $(ECO_DIR)/scone_kdt.def scripts/layout_picture.tcl
	awk '$$1 == "added" {print $$2}' $(ECO_DIR)/reports/eco_changes.txt > $(ECO_DIR)/reports/eco_added.txt
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $(ECO_DIR)/scone_kdt.def) \
		PICTURE_IMAGE=$(abspath $(ECO_DIR))/eco_full.png PICTURE_SIGNALS=0 \
		PICTURE_HIGHLIGHT=$(abspath $(ECO_DIR))/reports/eco_added.txt \
		$(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(ECO_DIR)/logs/picture_eco.log 2>&1
	convert $(ECO_DIR)/eco_full.png -resize 800x -colors 64 doc/images/scone_kdt_eco_layout.png

# What the ECO changed against its start, cell by cell and wire by wire
eco-cost: $(ECO_DIR)/scone_kdt.def scripts/eco_cost.py
	$(PYTHON) scripts/eco_cost.py --start $(ECO_BASE_LAYOUT)/scone_kdt.def --final $(ECO_DIR)/scone_kdt.def \
		--changes $(ECO_DIR)/reports/eco_changes.txt --patch $(ECO_DIR)/patch.tcl \
		--signoff build/signoff/scone_kdt_eco --registers $(ECO_DIR)/reports/eco_endpoints.txt \
		--output $(ECO_DIR)/reports/eco_cost.txt

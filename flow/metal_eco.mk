# Metal-only ECO on the shipped layout of release 2.2

# The change list of release 2.3 on release 2.2's shipped layout, rebuilt from its release commit
# (eco/release_2_3.mk), is the default, and the stage's trial runs with its own list
METAL_ECO_START ?= $(ECO_2_3_BASE_LAYOUT)/10_final.odb
METAL_ECO_CHANGES ?= $(ECO_2_3_CHANGES)
METAL_ECO_DIR ?= $(ECO_2_3_LAYOUT)
METAL_TRIAL_CHANGES := tests/cases/metal_eco_trial.txt
METAL_TRIAL_DIR := build/layout_metal_trial
# The stage reads release 2.2's layout setup and settings from the rebuilt tree, which comes with
# the start database, so that trunk's own (release 3.0's floorplan) cannot move the change
METAL_ECO_SETUP ?= $(ECO_2_3_BASE_DIR)/flow/setup.tcl
METAL_ECO_SCRIPTS := flow/metal_eco.tcl flow/metal_eco_settings.tcl
METAL_ECO_ENV := $(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(METAL_ECO_DIR)) METAL_ECO_START=$(abspath $(METAL_ECO_START)) \
	METAL_ECO_CHANGES=$(abspath $(METAL_ECO_CHANGES)) METAL_ECO_SETUP=$(abspath $(METAL_ECO_SETUP))
METAL_TRIAL_CONFIG := signoff/scone_kdt_metal_trial.toml

.PHONY: layout-metal-eco signoff-metal-trial

layout-metal-eco: $(METAL_ECO_DIR)/scone_kdt.gds

# Apply the change list with spares alone
$(METAL_ECO_DIR)/10_final.odb: $(METAL_ECO_SCRIPTS) $(METAL_ECO_CHANGES) $(METAL_ECO_START) $(LAYOUT_SDC_FILES)
	@mkdir -p $(METAL_ECO_DIR)/logs
	@echo "layout: 13_metal_eco (log in $(METAL_ECO_DIR)/logs/13_metal_eco.log)"
	@start=$$(date +%s); \
	$(METAL_ECO_ENV) $(LAYOUT_TOOL) flow/metal_eco.tcl > $(METAL_ECO_DIR)/logs/13_metal_eco.log 2>&1 \
		|| { tail -20 $(METAL_ECO_DIR)/logs/13_metal_eco.log; exit 1; }; \
	echo "13_metal_eco $$(( $$(date +%s) - start )) s" >> $(METAL_ECO_DIR)/logs/times.txt; \
	grep -E '^metal eco: |^metal_eco_final: ' $(METAL_ECO_DIR)/logs/13_metal_eco.log

# Written by the stage itself
$(METAL_ECO_DIR)/scone_kdt.def $(METAL_ECO_DIR)/scone_kdt.v $(METAL_ECO_DIR)/scone_kdt.spef: $(METAL_ECO_DIR)/10_final.odb
	@:

$(METAL_ECO_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p $(METAL_ECO_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $(abspath $(METAL_ECO_DIR)) \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

$(METAL_ECO_DIR)/scone_kdt.gds: $(METAL_ECO_DIR)/scone_kdt.def $(METAL_ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=scone_kdt \
		-rd in_def=$(abspath $(METAL_ECO_DIR)/scone_kdt.def) \
		-rd in_files="$(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)" \
		-rd seal_file="" -rd layer_map="" \
		-rd out_file=$(abspath $@) -rd tech_file=$(abspath $(METAL_ECO_DIR)/klayout.lyt) \
		-r $(FLOW_HOME)/util/def2stream.py > $(METAL_ECO_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(METAL_ECO_DIR)/logs/gds.log; exit 1; }

# Sign-off of the trial change, on a scratch build that is not shipped, and the project's own
# checks on it. The project group is left out: the trial has no row in the record, and its
# goals are the shipped layout's. The trial adds one flop to one core chain. The function group is
# left out too: the trial starts from release 2.2's layout, and trunk's bench is release 2.3's.
METAL_TRIAL_OWN = OWN_DIR=build/ownchecks_metal_trial OWN_NETLIST=$(METAL_TRIAL_DIR)/scone_kdt.v \
	OWN_DEF=$(METAL_TRIAL_DIR)/scone_kdt.def OWN_SPEF=$(METAL_TRIAL_DIR)/scone_kdt.spef OWN_RVT="$(OWN_RVT_RECOVERED)" \
	OWN_SCAN_SPREAD=2

.PHONY: layout-metal-trial
layout-metal-trial:
	$(MAKE) --no-print-directory layout-metal-eco METAL_ECO_CHANGES=$(METAL_TRIAL_CHANGES) METAL_ECO_DIR=$(METAL_TRIAL_DIR)

signoff-metal-trial: layout-metal-trial
	signoff run $(METAL_TRIAL_CONFIG) -j $(THREADS) --out build/signoff/scone_kdt_metal_trial \
		--only logic,timing,layout,decks || status=$$?; \
	$(MAKE) own-checks $(METAL_TRIAL_OWN) || status=$$?; \
	exit $${status:-0}

# Spare cells of the shipped layout: population, area, power with and without them, and reach.
# The power figures are sign-off's, by instance, so the recovery's sign-off comes first.
SPARE_REPORT_LEF = $(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
# Both default to release 3.0's recovered layout and its sign-off. Release 2.2's come from
# SPARE_REPORT_LAYOUT=$(ECO_2_3_BASE_LAYOUT) with that commit's own sign-off of its recovery, run
# in the rebuilt tree (SPARE_REPORT_SIGNOFF=$(ECO_2_3_BASE_DIR)/build/signoff/scone_kdt_recovery).
# The report also gives the nearest spare of each kind from a register of each place where a
# change is likeliest: the ring's core-side registers, the ring station, the bank arbiter, a
# context's loop and the merger.
SPARE_REPORT_SIGNOFF ?= build/signoff/scone_kdt_recovery
SPARE_REPORT_LAYOUT ?= $(RECOVERY_DIR)
SPARE_REPORT_NEAR ?= 'u_ring.done$$_SDFFE_PP0P_' 'u_ring.u_station.ring_out_data[0]$$_DFF_P_' \
	'u_core.u_bank_arbiter.pointer_q[0]$$_SDFFE_PP0P_' 'u_core.g_context[0].u_context.drop_q$$_DFF_P_' \
	'u_core.u_merger.g_slot[0].slot_q[0]$$_DFF_P_' 'u_core.u_front_end.active_q[0]$$_SDFF_PP0_'

.PHONY: spare-report spare-picture
spare-report: scripts/spare_report.py
	$(PYTHON) scripts/spare_report.py --def $(SPARE_REPORT_LAYOUT)/scone_kdt.def --lef $(SPARE_REPORT_LEF) \
		--power $(SPARE_REPORT_SIGNOFF)/power/instances.tsv --near $(SPARE_REPORT_NEAR) \
		--output $(SPARE_REPORT_LAYOUT)/reports/spare_report.txt

# Picture of the shipped layout with each spare cluster ringed at its first tie cell, for the
# README (committed, made by this rule)
spare-picture: $(RECOVERY_DIR)/scone_kdt.def scripts/layout_picture.tcl
	@mkdir -p $(RECOVERY_DIR)/reports
	grep -o -E '^ +- spare_c[0-9]+_tie_0 ' $(RECOVERY_DIR)/scone_kdt.def | awk '{print $$2}' > $(RECOVERY_DIR)/reports/spare_clusters.txt
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $(RECOVERY_DIR)/scone_kdt.def) \
		PICTURE_IMAGE=$(abspath $(RECOVERY_DIR))/spare_full.png PICTURE_SIGNALS=0 \
		PICTURE_HIGHLIGHT=$(abspath $(RECOVERY_DIR))/reports/spare_clusters.txt PICTURE_RING_RADIUS=14 \
		$(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(RECOVERY_DIR)/logs/picture_spares.log 2>&1
	convert $(RECOVERY_DIR)/spare_full.png -resize 800x -colors 64 doc/images/scone_kdt_spare_layout.png

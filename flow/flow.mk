# Layout flow for scone_kdt

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/scone_kdt.v
LAYOUT_SDC ?= constraints/scone_kdt_func.sdc
LAYOUT_SHIFT_SDC ?= constraints/scone_kdt_shift.sdc
LAYOUT_SDC_FILES ?= $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) constraints/scone_kdt_common.sdc
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
FLOW_HOME ?= /opt/orfs/flow

LAYOUT_ENV := FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
	NETLIST=$(abspath $(LAYOUT_NETLIST)) SDC=$(abspath $(LAYOUT_SDC)) \
	SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) \
	LAYOUT_THREADS=$(LAYOUT_THREADS)

# Run one stage script, with its log and run time kept in the layout folder
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1) (log in $(LAYOUT_DIR)/logs/$(1).log)"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(LAYOUT_TOOL) flow/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LAYOUT_DIR)/logs/times.txt; \
	cat $(LAYOUT_DIR)/reports/$(1).summary 2>/dev/null || true
endef

.PHONY: timing-correlation layout layout-floorplan layout-place layout-cts layout-groute layout-route layout-final layout-ci layout-check layout-picture

layout: layout-final
layout-floorplan: $(LAYOUT_DIR)/2_pdn.odb
layout-place: $(LAYOUT_DIR)/5_place.odb
layout-cts: $(LAYOUT_DIR)/6_cts.odb
layout-groute: $(LAYOUT_DIR)/7_groute.odb
layout-route: $(LAYOUT_DIR)/9_eco.odb
layout-final: $(LAYOUT_DIR)/scone_kdt.gds $(LAYOUT_DIR)/scone_kdt.png

# Run through placement and hold the placed design to the floorplan and scan targets
layout-ci: layout-check

layout-check: $(LAYOUT_DIR)/5_place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/5_place.def --settings flow/settings.tcl

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/pins_3_0.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_SDC_FILES)
	$(call layout_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,2_pdn,pdn)

$(LAYOUT_DIR)/2_spares.odb: flow/spares.tcl $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,2_spares,spares)

$(LAYOUT_DIR)/3_scan.odb: flow/scan_replace.tcl $(LAYOUT_DIR)/2_spares.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,3_scan,scan_replace)

$(LAYOUT_DIR)/4_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,4_stitch,scan_stitch)

$(LAYOUT_DIR)/5_place.odb: flow/place.tcl $(LAYOUT_DIR)/4_stitch.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,5_place,place)

# Written by the stage itself; the empty recipe makes make look at their dates again
$(LAYOUT_DIR)/5_place.def $(LAYOUT_DIR)/5_place.v: $(LAYOUT_DIR)/5_place.odb
	@:

$(LAYOUT_DIR)/6_cts.odb: flow/cts.tcl $(LAYOUT_DIR)/5_place.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,6_cts,cts)

$(LAYOUT_DIR)/7_groute.odb: flow/route_global.tcl $(LAYOUT_DIR)/6_cts.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,7_groute,route_global)

$(LAYOUT_DIR)/8_route.odb: flow/route_detail.tcl $(LAYOUT_DIR)/7_groute.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,8_route,route_detail)

$(LAYOUT_DIR)/9_eco.odb: flow/eco.tcl $(LAYOUT_DIR)/8_route.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,9_eco,eco)

$(LAYOUT_DIR)/10_final.odb: flow/final.tcl $(LAYOUT_DIR)/9_eco.odb $(LAYOUT_COMMON) $(LAYOUT_SDC_FILES)
	$(call layout_stage,10_final,final)

$(LAYOUT_DIR)/scone_kdt.def $(LAYOUT_DIR)/scone_kdt.v $(LAYOUT_DIR)/scone_kdt.spef: $(LAYOUT_DIR)/10_final.odb
	@:

# Merge the cell layouts into the routed design
# The memories have no layout in the kit, so their cells stay empty.
$(LAYOUT_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $(abspath $(LAYOUT_DIR)) \
		--lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		$(FLOW_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef)

$(LAYOUT_DIR)/scone_kdt.gds: $(LAYOUT_DIR)/scone_kdt.def $(LAYOUT_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=scone_kdt \
		-rd in_def=$(abspath $(LAYOUT_DIR)/scone_kdt.def) \
		-rd in_files="$(foreach flavor,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)" \
		-rd seal_file="" -rd layer_map="" \
		-rd out_file=$(abspath $@) -rd tech_file=$(abspath $(LAYOUT_DIR)/klayout.lyt) \
		-r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# Draw the layout
layout-picture: $(LAYOUT_DIR)/5_place.png

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< PICTURE_IMAGE=$@ \
		$(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture_$*.log 2>&1


# Flow timing against a sign-off run of the same layout
CORRELATION_SIGNOFF ?= build/signoff/scone_kdt
CORRELATION_DIR ?= build/correlation

timing-correlation: scripts/timing_correlation.py scripts/timing_correlation.tcl
	$(PYTHON) scripts/timing_correlation.py --signoff $(CORRELATION_SIGNOFF) --work $(CORRELATION_DIR) \
		--output $(CORRELATION_DIR)/correlation.rst \
		-- env $(LAYOUT_ENV) $(LAYOUT_TOOL) scripts/timing_correlation.tcl

# Hold-repair buffers, standard-cell area and standard-cell power by cell group, against the
# layout of an earlier release. REFERENCE_BUILD is that release's build folder after its
# make signoff, and the power of each layout is sign-off's figure per instance.
REFERENCE_BUILD ?=
FIGURES_DIR ?= build/figures
FIGURES_SIGNOFF ?= build/signoff/scone_kdt
FIGURES_MAX_HOLD_BUFFERS ?= 4700
FIGURES_POWER_CUT ?= 5
GROUPS_RUN = FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) scripts/cell_groups.tcl

.PHONY: cell-figures hold-correlation closed-picture

cell-figures: scripts/cell_groups.tcl scripts/cell_figures.py
	@test -n "$(REFERENCE_BUILD)" || { echo "cell figures: give REFERENCE_BUILD, the build folder of the earlier release"; exit 1; }
	@mkdir -p $(FIGURES_DIR)
	GROUPS_DEF=$(REFERENCE_BUILD)/layout/scone_kdt.def GROUPS_OUT=$(abspath $(FIGURES_DIR))/reference_groups.tsv \
		$(GROUPS_RUN) > $(FIGURES_DIR)/reference_groups.log 2>&1 || { tail -5 $(FIGURES_DIR)/reference_groups.log; exit 1; }
	@grep '^cell groups:' $(FIGURES_DIR)/reference_groups.log
	GROUPS_DEF=$(LAYOUT_DIR)/scone_kdt.def GROUPS_OUT=$(abspath $(FIGURES_DIR))/groups.tsv \
		$(GROUPS_RUN) > $(FIGURES_DIR)/groups.log 2>&1 || { tail -5 $(FIGURES_DIR)/groups.log; exit 1; }
	@grep '^cell groups:' $(FIGURES_DIR)/groups.log
	$(PYTHON) scripts/cell_figures.py --output $(FIGURES_DIR)/cell_figures.rst \
		--layout reference $(FIGURES_DIR)/reference_groups.tsv $(REFERENCE_BUILD)/signoff/scone_kdt/power/instances.tsv \
		--layout this $(FIGURES_DIR)/groups.tsv $(FIGURES_SIGNOFF)/power/instances.tsv \
		--max-hold-buffers $(FIGURES_MAX_HOLD_BUFFERS) --power-cut $(FIGURES_POWER_CUT)

# Flow hold slack against sign-off's at every endpoint, both modes, SS and FF
# CORRELATION_REGISTERS names a file of registers whose endpoints alone are compared.
CORRELATION_REGISTERS ?=
hold-correlation: scripts/hold_correlation.py scripts/hold_correlation.tcl
	$(PYTHON) scripts/hold_correlation.py --signoff $(CORRELATION_SIGNOFF) --work $(CORRELATION_DIR) \
		$(if $(CORRELATION_REGISTERS),--registers $(CORRELATION_REGISTERS)) \
		--output $(CORRELATION_DIR)/hold_correlation.rst \
		-- env $(LAYOUT_ENV) $(LAYOUT_TOOL) scripts/hold_correlation.tcl

# Small picture of the closed layout for the run records (committed, made by this rule)
closed-picture: $(LAYOUT_DIR)/scone_kdt.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(abspath $(LAYOUT_DIR)/scone_kdt.def) \
		PICTURE_IMAGE=$(abspath $(LAYOUT_DIR))/closed_full.png PICTURE_SIGNALS=0 \
		$(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture_closed.log 2>&1
	convert $(LAYOUT_DIR)/closed_full.png -resize 800x -colors 64 doc/images/scone_kdt_closed_layout.png

# Figures of two releases side by side, the closed design and the leakage recovery of each.
# REFERENCE_BUILD is the earlier release's build folder after its make signoff, timed with the
# constraints of REFERENCE_COMMIT, and RELEASE_BUILD this release's, timed with RELEASE_SDC.
REFERENCE_COMMIT ?=
REFERENCE_LABEL ?= 1.1
RELEASE_LABEL ?= 2.0
RELEASE_BUILD ?= build
RELEASE_SDC ?= $(LAYOUT_SDC)
RELEASE_FIGURES_DIR ?= build/release_figures
REFERENCE_SDC_DIR = $(RELEASE_FIGURES_DIR)/reference_constraints

.PHONY: release-figures

release-figures: scripts/release_figures.py scripts/def_figures.py scripts/clock_arrivals.tcl scripts/cell_groups.tcl scripts/path_nets.tcl
	@test -n "$(REFERENCE_BUILD)" -a -n "$(REFERENCE_COMMIT)" || { echo "release figures: give REFERENCE_BUILD and REFERENCE_COMMIT, the build folder and commit of the earlier release"; exit 1; }
	@mkdir -p $(REFERENCE_SDC_DIR)
	git show $(REFERENCE_COMMIT):constraints/scone_kdt_func.sdc > $(REFERENCE_SDC_DIR)/scone_kdt_func.sdc
	git show $(REFERENCE_COMMIT):constraints/scone_kdt_common.sdc > $(REFERENCE_SDC_DIR)/scone_kdt_common.sdc
	git show $(REFERENCE_COMMIT):signoff/scone_kdt.limits.toml > $(REFERENCE_SDC_DIR)/scone_kdt.limits.toml
	$(PYTHON) scripts/release_figures.py --work $(RELEASE_FIGURES_DIR) --output $(RELEASE_FIGURES_DIR)/release_figures.rst \
		--limits signoff/scone_kdt.limits.toml --limits $(REFERENCE_SDC_DIR)/scone_kdt.limits.toml \
		--layout "$(REFERENCE_LABEL) closed" $(REFERENCE_BUILD)/layout/scone_kdt.def \
			$(REFERENCE_BUILD)/signoff/scone_kdt $(REFERENCE_SDC_DIR)/scone_kdt_func.sdc \
		--layout "$(REFERENCE_LABEL) recovery" $(REFERENCE_BUILD)/layout_recovery/scone_kdt.def \
			$(REFERENCE_BUILD)/signoff/scone_kdt_recovery $(REFERENCE_SDC_DIR)/scone_kdt_func.sdc \
		--layout "$(RELEASE_LABEL) closed" $(RELEASE_BUILD)/layout/scone_kdt.def \
			$(RELEASE_BUILD)/signoff/scone_kdt $(RELEASE_SDC) \
		--layout "$(RELEASE_LABEL) recovery" $(RELEASE_BUILD)/layout_recovery/scone_kdt.def \
			$(RELEASE_BUILD)/signoff/scone_kdt_recovery $(RELEASE_SDC) \
		-- env $(LAYOUT_ENV) $(LAYOUT_TOOL)

# Figures of release 3.0 as shipped and release 4.0 closed and recovered, all timed with this
# release's functional constraints, each macro's power estimate from the limits of its release.
# Release 3.0's column needs a sign-off of its shipped layout, run in its own checkout (README).
SHIPPED_3_0_LABEL ?= 3.0 shipped
SHIPPED_3_0_DEF ?= $(RELEASE_3_0_LAYOUT)/scone_kdt.def
SHIPPED_3_0_SIGNOFF ?= $(RELEASE_3_0_DIR)/build/signoff/scone_kdt_recovery
SHIPPED_3_0_LIMITS ?= $(RELEASE_3_0_DIR)/signoff/scone_kdt.limits.toml
CLOSED_4_0_LABEL ?= 4.0 closed
CLOSED_4_0_DEF ?= $(LAYOUT_DIR)/scone_kdt.def
CLOSED_4_0_SIGNOFF ?= build/signoff/scone_kdt
RECOVERED_4_0_LABEL ?= 4.0 recovered
RECOVERED_4_0_DEF ?= $(RECOVERY_DIR)/scone_kdt.def
RECOVERED_4_0_SIGNOFF ?= build/signoff/scone_kdt_recovery
FIGURES_SDC ?= constraints/scone_kdt_func.sdc
FIGURES_DIR ?= build/release_figures_4_0

.PHONY: release-figures-4-0

release-figures-4-0: scripts/release_figures.py scripts/def_figures.py scripts/clock_arrivals.tcl scripts/cell_groups.tcl scripts/path_nets.tcl
	@mkdir -p $(FIGURES_DIR)
	$(PYTHON) scripts/release_figures.py --work $(FIGURES_DIR) --output $(FIGURES_DIR)/release_figures.rst \
		--limits signoff/scone_kdt.limits.toml --limits $(SHIPPED_3_0_LIMITS) \
		--layout "$(SHIPPED_3_0_LABEL)" $(SHIPPED_3_0_DEF) $(SHIPPED_3_0_SIGNOFF) $(FIGURES_SDC) \
		--layout "$(CLOSED_4_0_LABEL)" $(CLOSED_4_0_DEF) $(CLOSED_4_0_SIGNOFF) $(FIGURES_SDC) \
		--layout "$(RECOVERED_4_0_LABEL)" $(RECOVERED_4_0_DEF) $(RECOVERED_4_0_SIGNOFF) $(FIGURES_SDC) \
		-- env $(LAYOUT_ENV) $(LAYOUT_TOOL)

# Sign-off's failing endpoints by path class, with each class's worst path traced on the layout.
# CLASSES_MARGIN lists endpoints below that slack instead, to follow classes that passed.
CLASSES_SIGNOFF ?= build/signoff/scone_kdt
CLASSES_DEF ?= $(LAYOUT_DIR)/scone_kdt.def
CLASSES_DIR ?= build/classes
CLASSES_MARGIN ?= 0

.PHONY: failing-classes
failing-classes: scripts/failing_classes.py scripts/failing_paths.tcl
	$(PYTHON) scripts/failing_classes.py --signoff $(CLASSES_SIGNOFF) --def $(CLASSES_DEF) --work $(CLASSES_DIR) \
		--sdc $(LAYOUT_SDC) --margin $(CLASSES_MARGIN) --output $(CLASSES_DIR)/classes.rst \
		-- env $(LAYOUT_ENV) $(LAYOUT_TOOL) scripts/failing_paths.tcl

# Worst placed paths by class, against an earlier layout's placement
PLACED_EARLIER ?= $(RELEASE_3_0_DIR)/build/layout
PLACED_DIR ?= build/placed_classes

.PHONY: placed-classes
placed-classes: $(LAYOUT_DIR)/5_place.odb scripts/placed_paths.tcl scripts/placed_classes.py
	@mkdir -p $(PLACED_DIR)
	$(LAYOUT_ENV) LAYOUT_DIR=$(abspath $(PLACED_EARLIER)) PATHS_STAGE=5_place PATHS_OUT=$(abspath $(PLACED_DIR))/earlier.tsv \
		$(LAYOUT_TOOL) scripts/placed_paths.tcl > $(PLACED_DIR)/earlier.log 2>&1 || { tail -5 $(PLACED_DIR)/earlier.log; exit 1; }
	$(LAYOUT_ENV) PATHS_STAGE=5_place PATHS_OUT=$(abspath $(PLACED_DIR))/new.tsv \
		$(LAYOUT_TOOL) scripts/placed_paths.tcl > $(PLACED_DIR)/new.log 2>&1 || { tail -5 $(PLACED_DIR)/new.log; exit 1; }
	$(PYTHON) scripts/placed_classes.py --old $(PLACED_DIR)/earlier.tsv --new $(PLACED_DIR)/new.tsv \
		--labels 3.0,4.0 --output $(PLACED_DIR)/classes.rst

# Where each unit's cells sit, and the wires of the descent loop between them
UNIT_PLACES_DEF ?= $(LAYOUT_DIR)/5_place.def

.PHONY: unit-places
unit-places: $(UNIT_PLACES_DEF) scripts/unit_places.py
	$(PYTHON) scripts/unit_places.py $(UNIT_PLACES_DEF) \
		--lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef)

# Hold the routed layout to the floorplan targets: nothing in the notch, pins on their edges,
# utilization within the own checks' 5 points, and show the check failing on a wire in the notch
LAYOUT_CHECK_DEF ?= $(LAYOUT_DIR)/scone_kdt.def

.PHONY: layout-check-final
layout-check-final: scripts/check_floorplan.py scripts/bad_inputs.py
	@test -f $(LAYOUT_CHECK_DEF) || { echo "layout check: missing $(LAYOUT_CHECK_DEF)"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_CHECK_DEF) --settings flow/settings.tcl --utilization-tolerance 5
	@mkdir -p build/layout_check
	$(PYTHON) scripts/bad_inputs.py wire-at --x 200 --y 20 $(LAYOUT_CHECK_DEF) build/layout_check/wire_in_notch.def
	@if $(PYTHON) scripts/check_floorplan.py --def build/layout_check/wire_in_notch.def --settings flow/settings.tcl \
		--utilization-tolerance 5 > build/layout_check/wire_in_notch.log 2>&1; then \
		echo "layout check: passed a wire in the notch"; exit 1; fi
	@grep 'FAIL no routing in the notch' build/layout_check/wire_in_notch.log
	@echo "layout check: fails on a wire in the notch, as it must"

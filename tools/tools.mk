# Tool commands for scone_kdt

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/scone_kdt.v
SYNTH_INPUTS := $(wildcard rtl/*.sv) constraints/scone_kdt_func.sdc constraints/scone_kdt_common.sdc tools/synth.tcl

# Layout
# The router takes OpenROAD scripts. It exits with 1 at the first error.
LAYOUT_EXE := laypnr
LAYOUT_THREADS := 4
LAYOUT_DIR ?= build/layout
LAYOUT_TOOL := $(LAYOUT_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# Simulation
SIM_TOOL := poppy
SIM_RUN := $(SIM_TOOL) sim
SIM_VERILATE := $(SIM_TOOL) verilate

# Equivalence
EQUIV_TOOL := eqcheck
EQUIV_JOB := tools/equiv.sh
EQUIV_LAYOUT_NETLIST ?= $(LAYOUT_DIR)/5_place.v

.PHONY: synth equiv-synth equiv-layout equiv-modules

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-04[0-4]\]|^Synthesis:' $(SYNTH_DIR)/synth.log

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_JOB) synth $(SYNTH_NETLIST) $(SYNTH_DIR)/stages

# The layout netlist holds the scan chains: scan_en is held low and scan_out leaves both designs.
equiv-layout: $(EQUIV_LAYOUT_NETLIST)
	EQUIV_SCAN=1 $(EQUIV_JOB) layout $(EQUIV_LAYOUT_NETLIST)

# Modules that an earlier release shares, each proved equal to that release's module. The default
# is every module but those that release 2.1 changes for the NODES register.
EQUIV_EARLIER ?= c99e0fc
EQUIV_CHANGED ?= scone_pkg scone_kdt scone_core scone_command scone_command_port scone_ring
EQUIV_MODULES ?= $(filter-out $(EQUIV_CHANGED),$(basename $(notdir $(wildcard rtl/*.sv))))

equiv-modules:
	@for module in $(EQUIV_MODULES); do tools/equiv_module.sh $$module $(EQUIV_EARLIER) || exit 1; done

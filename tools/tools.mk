# Tool commands for the top-level Makefile
# Every command, option and path that names a tool stands here, so that a
# change of tools touches only this folder.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

# Synthesis: tools/synth.tcl reads its settings from these variables
SYNTH_EFFORT ?= medium
define synth_command
	@echo "synth: gatesyn tools/synth.tcl, $(THREADS) threads"
	@SYNTH_TOP=$(DESIGN) \
	SYNTH_PARAMETERS="SLOTS=$(SLOTS)" \
	SYNTH_RTL="$(abspath $(RTL))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(abspath $(SDC_FUNC)) \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	SYNTH_REPORTS=$(abspath $(SYNTH_DIR)/reports) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_EXE) tools/synth.tcl
endef

# Place and route: the stock flow, driven by flow/config.mk, with the
# layout tool in place of openroad
PNR_FLOW_VARIABLES = OPENROAD_EXE=$(PNR_EXE)

# Simulation of netlists by the project's own scripts
SIM ?= poppy sim -nospecify

# A script of the layout's own commands, run in the layout tool
pnr_script = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# Versions for tools/README.rst
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@poppy --version
	@eqcheck --version

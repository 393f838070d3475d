# Equivalence check commands

EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_DIR := $(BUILD)/equiv
EQUIV_SYNTH_DIR := $(EQUIV_DIR)/synth
EQUIV_STAGES := $(EQUIV_SYNTH_DIR)/stages
EQUIV_REFERENCE := $(EQUIV_DIR)/reference/$(DESIGN).v

# Hash the inputs of the reference and the stages
$(EQUIV_DIR)/equiv.inputs: FORCE
	$(call hash_inputs,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/equiv_synth.tcl,SLOTS SYNTH_DONT_USE SYNTH_LIBS SYNTH_EFFORT EQUIV_REMOVED_OUTPUTS)

# Synthesize again with stages, which guide the checker
# The run writes into build/equiv alone, so the flow's netlist and stage hashes
# stay as they are. The same inputs give the same netlist at any thread count.
$(EQUIV_SYNTH_DIR)/$(DESIGN).v: $(EQUIV_DIR)/equiv.inputs
	@echo "equiv: synthesis with stages, $(EQUIV_THREADS) threads"
	@rm -rf $(EQUIV_SYNTH_DIR) && mkdir -p $(EQUIV_SYNTH_DIR)
	@SYNTH_TOP=$(DESIGN) \
	SYNTH_PARAMETERS="SLOTS=$(SLOTS)" \
	SYNTH_RTL="$(abspath $(RTL))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(abspath $(SDC_FUNC)) \
	SYNTH_NETLIST=$(abspath $@) \
	SYNTH_REPORTS=$(abspath $(EQUIV_SYNTH_DIR)/reports) \
	SYNTH_THREADS=$(EQUIV_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	EQUIV_STAGES=$(abspath $(EQUIV_STAGES)) \
	$(SYNTH_EXE) tools/equiv_synth.tcl > $(EQUIV_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_SYNTH_DIR)/synth.log; exit 1; }
	@if cmp -s $@ $(SYNTH_NETLIST); then echo "equiv: netlist with stages matches $(SYNTH_NETLIST)"; \
	 else echo "equiv: note, netlist with stages differs from $(SYNTH_NETLIST)"; fi

# Write the RTL as a flat reference
$(EQUIV_REFERENCE): $(EQUIV_DIR)/equiv.inputs
	@echo "equiv: reference from $(words $(RTL)) sources"
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top $(DESIGN) -G SLOTS=$(SLOTS) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --ignore-assertions $(foreach port,$(EQUIV_REMOVED_OUTPUTS),--remove-port $(port)) --findings $(@D)/findings.txt -o $@ $(RTL) \
	  > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }

equiv_inputs := $(EQUIV_SYNTH_DIR)/$(DESIGN).v $(EQUIV_REFERENCE)

# Export the settings of the check script
EQUIV_TOP := $(DESIGN)
EQUIV_LIBS = $(SYNTH_LIBS)
export EQUIV_EXE EQUIV_TOP EQUIV_LIBS EQUIV_REFERENCE EQUIV_STAGES EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_RESETS \
       EQUIV_RESET_CYCLES EQUIV_REMOVED_OUTPUTS EQUIV_THREADS EQUIV_WALL_S
equiv_check := tools/equiv.sh

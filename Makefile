# Ecossaise-PFE build
#
#   make synth       netlist in build/synth/
#   make floorplan   macros, pins, taps and power grid, build/floorplan.{odb,def}
#   make place       placed and repaired design, build/place.{odb,def,rpt}
#   make test        the function checks, the flow through placement and the
#                    checks of the placed design, as CI runs them
#
# Each stage keeps a hash of its inputs in build/STAGE.inputs and runs again
# only when that hash changes, so an edit reruns the stage it touches and those
# after it, whatever the file dates say. FLOW_ARGS passes further variables to
# the stock flow, for a trial that should not change the stage hashes.

SHELL := /bin/bash

DESIGN := pfe
SLOTS ?= 6
THREADS ?= 8

BUILD := build
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base

RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/pfe_func.sdc
SDC_SHIFT := constraints/pfe_shift.sdc
FLOW_CONFIG := flow/config.mk
FLOORPLAN_SCRIPTS := flow/config.mk flow/columns.tcl flow/pins.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/dont_use.tcl flow/synchronizers.tcl \
                     flow/post_floorplan.tcl $(wildcard flow/scan/swap.tcl)
PLACE_SCRIPTS := flow/place.mk flow/post_global_place.tcl flow/synchronizers.tcl flow/report_place.tcl $(wildcard flow/scan/stitch.tcl)

# Cells that neither synthesis nor the flow may use
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the scan swap
# replaces with SDFH. The rest is the platform's own list.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT alone. RVT and SLVT are read for the cells that the RTL
# and the constraints name, and the flow swaps flavours where timing asks.
SYNTH_DONT_USE := $(DONT_USE_CELLS) *_ASAP7_75t_R *_ASAP7_75t_SL

# Slow-corner libraries for synthesis, LVT first, the SRAMs last
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
                $(LIB_DIR)/asap7sc7p5t_$(group))) \
              $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib

include tools/tools.mk

# The stock flow, in build/flow
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
       DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) \
       $(PNR_FLOW_VARIABLES) $(FLOW_ARGS)
FLOW_KEEP = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place clean FORCE
all: place
synth: $(BUILD)/synth.done
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done

# Hash files and variables into $@, and touch it only when the hash changes
# $(1): files, $(2): names of variables. The lines run under make -n too, so
# that a dry run shows only the stages that would run.
define hash_inputs
	+@mkdir -p $(@D)
	+@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): changed"; fi
endef

# Synthesis
$(BUILD)/synth.inputs: FORCE
	$(call hash_inputs,$(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,SLOTS SYNTH_DONT_USE SYNTH_LIBS SYNTH_EFFORT)

$(BUILD)/synth.done: $(BUILD)/synth.inputs
	@echo "synth: $(words $(RTL)) sources, SLOTS=$(SLOTS)"
	@mkdir -p $(SYNTH_DIR)
	$(synth_command) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	cp $< $@

# Floorplan: outline, pins, macros, taps and power grid
$(BUILD)/floorplan.inputs: FORCE | $(BUILD)/synth.done
	$(call hash_inputs,$(SYNTH_NETLIST) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS) tools/tools.mk,DONT_USE_CELLS)

$(BUILD)/floorplan.done: $(BUILD)/floorplan.inputs
	@echo "floorplan: starting from the netlist"
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	$(FLOW) floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	DATABASE=$(BUILD)/floorplan.odb DEF=$(BUILD)/floorplan.def $(pnr_script) flow/write_def.tcl
	cp $< $@

# Placement, then setup repair at both corners
# The clock tree stage reads 3_place.odb, which is replaced by the repaired one.
$(BUILD)/place.inputs: FORCE | $(BUILD)/floorplan.done
	$(call hash_inputs,$(BUILD)/floorplan.inputs $(PLACE_SCRIPTS),)

$(BUILD)/place.done: $(BUILD)/place.inputs
	@echo "place: starting from the floorplan"
	$(FLOW) clean_place
	$(FLOW) $(FLOW_KEEP) place
	$(FLOW) $(FLOW_KEEP) place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_place.odb $(BUILD)/place.odb
	DATABASE=$(BUILD)/place.odb DEF=$(BUILD)/place.def $(pnr_script) flow/write_def.tcl
	DATABASE=$(BUILD)/place.odb SDC=$(FLOW_RESULTS)/3_place.sdc LIBS="$(SYNTH_LIBS)" \
	  $(pnr_script) flow/report_place.tcl 2>&1 | tee $(BUILD)/place.rpt
	cp $< $@

# Placed netlist
$(BUILD)/place.v: $(BUILD)/place.done
	DATABASE=$(BUILD)/place.odb NETLIST=$@ $(pnr_script) flow/write_netlist.tcl

# Checks of the placed design, each with its test on a bad input
.PHONY: check-place check-place-fail check-floorplan check-floorplan-fail scan-shift scan-shift-fail
check-place: $(BUILD)/place.done
	DATABASE=$(BUILD)/place.odb $(pnr_script) flow/check_place.tcl 2>&1 | grep '^check:'; test $${PIPESTATUS[0]} -eq 0

check-place-fail: $(BUILD)/place.done
	PNR="$(pnr_script)" WORK=$(BUILD)/tests/macro_overlap tests/cases/macro_overlap/run.sh $(BUILD)/place.odb

check-floorplan: $(BUILD)/place.done
	python3 scripts/check_floorplan.py $(BUILD)/floorplan.def $(BUILD)/place.def --chains $(FLOW_RESULTS)/scan_chains.txt

check-floorplan-fail: $(BUILD)/place.done
	WORK=$(BUILD)/tests/floorplan_flipped_macro tests/cases/floorplan_flipped_macro/run.sh $(BUILD)/floorplan.def $(BUILD)/place.def

scan-shift: $(BUILD)/place.v
	SIM="$(SIM)" scripts/scan_shift.sh $(BUILD)/place.v $(FLOW_RESULTS)/scan_chains.txt $(BUILD)/scan_shift

scan-shift-fail: $(BUILD)/place.v
	SIM="$(SIM)" WORK=$(BUILD)/tests/scan_shift_broken tests/cases/scan_shift_broken/run.sh $(BUILD)/place.v $(FLOW_RESULTS)/scan_chains.txt

# Sign-off groups that CI runs
.PHONY: signoff-function signoff-early test
signoff-function:
	signoff run signoff/pfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-function

signoff-early: $(BUILD)/place.done
	signoff run signoff/pfe.toml --early $(BUILD)/place.def -j $(THREADS) --out $(BUILD)/signoff-early

# The test command of CI
test: signoff-function place check-place check-place-fail check-floorplan check-floorplan-fail \
      scan-shift scan-shift-fail signoff-early

FORCE:

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)
	rm -f $(foreach stage,synth floorplan place,$(BUILD)/$(stage).inputs $(BUILD)/$(stage).done)
	rm -f $(BUILD)/floorplan.odb $(BUILD)/floorplan.def $(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.rpt

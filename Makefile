# Ecossaise-PFE build
#
#   make synth       netlist in build/synth/
#   make floorplan   macros, pins, taps and power grid, build/floorplan.{odb,def}
#   make place       placed and repaired design, build/place.{odb,def,rpt}
#   make cts         clock trees with the skew schedule, repaired at both
#                    corners, build/cts.{odb,def,rpt}
#   make route       routed design with fill cells, build/route.{odb,def,rpt}
#   make eco         schedule buffers sized on the routed parasitics, build/eco.{odb,def,log}
#   make final       extracted timing and the layout, build/final.{odb,def,gds,v,rpt}
#   make handoff     GDS, LEF, Liberty and SPEF of each corner, netlist and SDCs
#                    in build/handoff/
#   make test        the function checks, the checks of the placed design, the flow
#                    through routing with its sign-off checks, and equivalence, as
#                    CI runs them
#   make signoff     the whole sign-off run, the own measurements, scan shift,
#                    equivalence and the hand-off views; fails unless all pass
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
PLACE_SCRIPTS := flow/place.mk flow/post_global_place.tcl flow/channel_strays.tcl flow/columns.tcl flow/scan/enable_tree.tcl flow/synchronizers.tcl flow/report_place.tcl $(wildcard flow/scan/stitch.tcl)
CTS_SCRIPTS := flow/cts.mk flow/skew_schedule.tcl flow/clock_arrival.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/shift_mode.tcl
ROUTE_SCRIPTS := flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/check_enable_tree.tcl flow/shift_mode.tcl
ECO_SCRIPTS := flow/eco_schedule.tcl flow/check_enable_tree.tcl flow/skew_schedule.tcl flow/clock_arrival.tcl $(SDC_FUNC) $(SDC_SHIFT)
FINAL_SCRIPTS := flow/final.mk flow/pre_final_report.tcl
REPORT_SCRIPTS := flow/report_timing.tcl flow/skew_schedule.tcl flow/clock_arrival.tcl $(SDC_SHIFT)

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

# Fast-corner libraries for the reports
FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS))

include tools/tools.mk

# The stock flow, in build/flow
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
       DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) \
       $(PNR_FLOW_VARIABLES) $(FLOW_ARGS)
FLOW_KEEP = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place cts route eco final handoff clean FORCE
all: final
synth: $(BUILD)/synth.done
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done
cts: $(BUILD)/cts.done
route: $(BUILD)/route.done
eco: $(BUILD)/eco.done
final: $(BUILD)/final.done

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
	DATABASE=$(FLOW_RESULTS)/3_place.odb $(pnr_script) flow/channel_strays.tcl
	cp $(FLOW_RESULTS)/3_place.odb $(BUILD)/place.odb
	DATABASE=$(BUILD)/place.odb DEF=$(BUILD)/place.def $(pnr_script) flow/write_def.tcl
	DATABASE=$(BUILD)/place.odb SDC=$(FLOW_RESULTS)/3_place.sdc LIBS="$(SYNTH_LIBS)" \
	  $(pnr_script) flow/report_place.tcl 2>&1 | tee $(BUILD)/place.rpt
	cp $< $@

# Timing of a stage's database in both modes at both corners
# $(1): stage, $(2): parasitics (placement, extract, or a SPEF file)
define report_timing
	for mode in func shift; do \
	  DATABASE=$(BUILD)/$(1).odb STAGE=$(1) MODE=$$mode SDC=constraints/pfe_$$mode.sdc \
	  PARASITICS=$(2) SPEF=$(BUILD)/$(1).spef SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(pnr_script) flow/report_timing.tcl || exit 1; \
	done 2>&1 | tee $(BUILD)/$(1).rpt; test $${PIPESTATUS[0]} -eq 0
endef

# Clock trees with the skew schedule, then setup and hold repair at both corners
$(BUILD)/cts.inputs: FORCE | $(BUILD)/place.done
	$(call hash_inputs,$(BUILD)/place.inputs $(CTS_SCRIPTS) $(REPORT_SCRIPTS),)

$(BUILD)/cts.done: $(BUILD)/cts.inputs
	@echo "cts: starting from the placed design"
	$(FLOW) clean_cts
	$(FLOW) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $(BUILD)/cts.odb
	DATABASE=$(BUILD)/cts.odb DEF=$(BUILD)/cts.def $(pnr_script) flow/write_def.tcl
	$(call report_timing,cts,placement)
	cp $< $@

# Global and detailed routing on M2 to M7, then fill cells
$(BUILD)/route.inputs: FORCE | $(BUILD)/cts.done
	$(call hash_inputs,$(BUILD)/cts.inputs $(ROUTE_SCRIPTS),)

$(BUILD)/route.done: $(BUILD)/route.inputs
	@echo "route: starting from the clock trees"
	$(FLOW) clean_route
	$(FLOW) do-route
	cp $(FLOW_RESULTS)/5_route.odb $(BUILD)/route.odb
	DATABASE=$(BUILD)/route.odb DEF=$(BUILD)/route.def $(pnr_script) flow/write_def.tcl
	$(call report_timing,route,extract)
	cp $< $@

# Schedule buffers sized again on the extracted routing
# The stage reads the routing's own copy and SPEF, and its result replaces
# the flow's 5_route.odb, from which the final stage starts.
$(BUILD)/eco.inputs: FORCE | $(BUILD)/route.done
	$(call hash_inputs,$(BUILD)/route.inputs $(ECO_SCRIPTS),)

$(BUILD)/eco.done: $(BUILD)/eco.inputs
	@echo "eco: starting from the routed design"
	DATABASE=$(BUILD)/route.odb SPEF=$(BUILD)/route.spef SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT) OUTPUT=$(BUILD)/eco.odb \
	  ECO_DRC=$(BUILD)/eco_drc.rpt ECO_SPEF=$(BUILD)/eco.spef SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(pnr_script) flow/eco_schedule.tcl 2>&1 | tee $(BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0
	cp $(BUILD)/eco.odb $(FLOW_RESULTS)/5_route.odb
	DATABASE=$(BUILD)/eco.odb DEF=$(BUILD)/eco.def $(pnr_script) flow/write_def.tcl
	cp $< $@

# Extraction, final timing, netlist and GDS
$(BUILD)/final.inputs: FORCE | $(BUILD)/eco.done
	$(call hash_inputs,$(BUILD)/eco.inputs $(FINAL_SCRIPTS),)

$(BUILD)/final.done: $(BUILD)/final.inputs
	@echo "final: starting from the routed design after the ECO"
	$(FLOW) clean_finish
	$(FLOW) do-finish
	$(FLOW) do-gds
	for suffix in odb def v gds; do cp $(FLOW_RESULTS)/6_final.$$suffix $(BUILD)/final.$$suffix; done
	$(call report_timing,final,$(FLOW_RESULTS)/6_final.spef)
	cp $< $@

# Hand-off views from the final database
# Each corner has a session of its own, because with both loaded the fast
# view takes the slow clock-to-output. The timing models are written from a
# copy of the mode func constraints without set_driving_cell, which would
# otherwise add the input driver's delay to every arc. Each session also
# records the flat timing of the ports, against which the read back compares
# the models.
HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := $(HANDOFF)/check/model_func.sdc
.PHONY: handoff-fail
handoff: $(BUILD)/final.done
	@echo "handoff: views of $(BUILD)/final.odb in $(HANDOFF)"
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/check
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(DESIGN).v
	cp $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF)/
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_SDC)
	DATABASE=$(BUILD)/final.odb SDC=$(HANDOFF_SDC) CORNER=slow LIBS="$(SYNTH_LIBS)" OUT=$(HANDOFF) \
	  FLAT=$(HANDOFF)/check/flat_slow.txt $(pnr_script) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/check/slow.log; \
	  test $${PIPESTATUS[0]} -eq 0
	DATABASE=$(BUILD)/final.odb SDC=$(HANDOFF_SDC) CORNER=fast LIBS="$(FAST_LIBS)" OUT=$(HANDOFF) \
	  FLAT=$(HANDOFF)/check/flat_fast.txt $(pnr_script) flow/handoff.tcl 2>&1 | tee $(HANDOFF)/check/fast.log; \
	  test $${PIPESTATUS[0]} -eq 0
	scripts/handoff_check.sh $(HANDOFF) $(BUILD)/final.v $(HANDOFF_SDC)
	@ls -l $(HANDOFF)

# Read back of a cut abstract and a model without a port, from the views above
handoff-fail:
	$(if $(wildcard $(HANDOFF)/pfe.lef),,$(error no hand-off views in $(HANDOFF), run make handoff first))
	WORK=$(BUILD)/tests/handoff_bad_views tests/cases/handoff_bad_views/run.sh $(HANDOFF) $(BUILD)/final.v

# Placed netlist
$(BUILD)/place.v: $(BUILD)/place.done
	DATABASE=$(BUILD)/place.odb NETLIST=$@ $(pnr_script) flow/write_netlist.tcl

# Checks of the placed design, each with its test on a bad input
.PHONY: check-place check-place-fail check-floorplan check-floorplan-fail scan-shift scan-shift-fail parity-check parity-check-fail
check-place: $(BUILD)/place.done
	DATABASE=$(BUILD)/place.odb $(pnr_script) flow/check_place.tcl 2>&1 | grep '^check:'; test $${PIPESTATUS[0]} -eq 0

check-place-fail: $(BUILD)/place.done
	PNR="$(pnr_script)" WORK=$(BUILD)/tests/macro_overlap tests/cases/macro_overlap/run.sh $(BUILD)/place.odb

check-floorplan: $(BUILD)/place.done
	python3 scripts/check_floorplan.py $(BUILD)/floorplan.def $(BUILD)/place.def --chains $(FLOW_RESULTS)/scan_chains.txt

check-floorplan-fail: $(BUILD)/place.done
	WORK=$(BUILD)/tests/floorplan_flipped_macro tests/cases/floorplan_flipped_macro/run.sh $(BUILD)/floorplan.def $(BUILD)/place.def
	WORK=$(BUILD)/tests/floorplan_unit_outside tests/cases/floorplan_unit_outside/run.sh $(BUILD)/floorplan.def $(BUILD)/place.def

# Both run on the final netlist, with the hold and schedule buffers of the
# last stages.
scan-shift: $(BUILD)/final.done
	SIM="$(SIM)" scripts/scan_shift.sh $(BUILD)/final.v $(FLOW_RESULTS)/scan_chains.txt $(BUILD)/scan_shift

# Parity turn, port, issue and spacing checks in every bench run and the parity
# unit testbench, and their tests on RTL copies that read a pair twice, write
# late, read a completed pair late or drop slots_read after a short stripe
parity-check:
	SIM="$(SIM)" scripts/parity_check.sh rtl $(BUILD)/parity_check

parity-check-fail:
	SIM="$(SIM)" WORK=$(BUILD)/tests/parity_read_hazard tests/cases/parity_read_hazard/run.sh rtl
	SIM="$(SIM)" WORK=$(BUILD)/tests/parity_turn_late tests/cases/parity_turn_late/run.sh rtl
	SIM="$(SIM)" WORK=$(BUILD)/tests/parity_issue_late tests/cases/parity_issue_late/run.sh rtl
	SIM="$(SIM)" WORK=$(BUILD)/tests/parity_slots_read tests/cases/parity_slots_read/run.sh rtl

scan-shift-fail: $(BUILD)/final.done
	SIM="$(SIM)" WORK=$(BUILD)/tests/scan_shift_broken tests/cases/scan_shift_broken/run.sh $(BUILD)/final.v $(FLOW_RESULTS)/scan_chains.txt

# Sign-off groups that CI runs
.PHONY: signoff-function signoff-early test
signoff-function:
	signoff run signoff/pfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-function

signoff-early: $(BUILD)/place.done
	signoff run signoff/pfe.toml --early $(BUILD)/place.def -j $(THREADS) --out $(BUILD)/signoff-early

# Layout checks of sign-off that CI runs on the routed design
.PHONY: signoff-layout open-item-fail equiv-open signoff
signoff-layout: $(BUILD)/final.done
	signoff run signoff/pfe.toml --only routing,slack -j $(THREADS) --out $(BUILD)/signoff-layout

# Own checks that may stand open in signoff/pending
open-item-fail:
	tests/cases/open_item_unlisted/run.sh

equiv-open: $(BUILD)/final.done
	scripts/open_item.sh equiv $(MAKE) --no-print-directory equiv EQUIV_WALL_S=1800

# The test command of CI
test: signoff-function parity-check parity-check-fail place check-place check-place-fail check-floorplan check-floorplan-fail \
      scan-shift scan-shift-fail signoff-early open-item-fail final signoff-layout equiv-open

# Layout picture of the README, drawn by OpenROAD's viewer without a display
.PHONY: picture
picture: $(BUILD)/final.done
	DEF=$(BUILD)/final.def PICTURE=doc/layout.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl

# Floorplan picture of the README, with the cells coloured by unit
# Highlighting works only with the viewer's window, so OpenROAD starts it on
# the offscreen platform. The colours are then reduced to keep the file small.
.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/final.done
	DEF=$(BUILD)/final.def PICTURE=doc/floorplan.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init scripts/floorplan_picture.tcl
	magick doc/floorplan.png -colors 24 doc/floorplan.png

# The whole sign-off, from a clean checkout to GDS, and the own checks
# Every part runs, and the target fails unless sign-off's verdict is SIGNOFF
# PASS and each own part passes. The sign-off run records its figures in
# runs/signoff.csv. SIGNOFF_COMMAND replaces the sign-off run.
SIGNOFF_COMMAND ?= signoff run signoff/pfe.toml -j 4 --record
signoff: final
	SIGNOFF_COMMAND="$(SIGNOFF_COMMAND)" MAKE_COMMAND="$(MAKE) --no-print-directory THREADS=$(THREADS)" \
	  LOGS=$(BUILD)/signoff-all scripts/signoff_all.sh

# Measurements of the targets that sign-off does not judge
# Each runs on what is already built, the layout ones on the newest database of
# the flow, and each has a test that shows it failing on a bad input.
MEASURE_DATABASE ?= $(lastword $(wildcard $(BUILD)/place.odb $(BUILD)/cts.odb $(BUILD)/route.odb $(BUILD)/final.odb))
# Extraction refuses the unrouted delay cells of the clock test, so it runs on
# the newest database before routing.
CLOCK_TEST_DATABASE ?= $(lastword $(wildcard $(BUILD)/place.odb $(BUILD)/cts.odb))
SKEW_SCHEDULE ?= flow/skew_schedule.tcl
MEASURE_DIR := $(BUILD)/measure
need_database = $(if $(MEASURE_DATABASE),,$(error no layout database in $(BUILD) to measure))

.PHONY: measure measure-fail check-clocks check-clocks-fail check-cells check-cells-fail \
        check-outline check-outline-fail known-outputs known-outputs-fail
measure: check-clocks check-cells check-outline known-outputs
measure-fail: check-clocks-fail check-cells-fail check-outline-fail known-outputs-fail

# Insertion and skew are judged at SS and reported at FF.
check-clocks:
	$(need_database)
	@mkdir -p $(MEASURE_DIR)
	@status=0; for corner in ss ff; do \
	  DATABASE=$(MEASURE_DATABASE) SDC=$(SDC_FUNC) SCHEDULE=$(SKEW_SCHEDULE) CORNER=$$corner \
	    $(pnr_script) scripts/check_clocks.tcl > $(MEASURE_DIR)/clocks_$$corner.log 2>&1 || status=1; \
	  grep '^clocks:' $(MEASURE_DIR)/clocks_$$corner.log; \
	done; exit $$status

check-clocks-fail:
	$(need_database)
	PNR="$(pnr_script)" SDC=$(SDC_FUNC) SCHEDULE=$(SKEW_SCHEDULE) WORK=$(BUILD)/tests/clock_delayed_register \
	  tests/cases/clock_delayed_register/run.sh $(CLOCK_TEST_DATABASE)

check-cells:
	$(need_database)
	DATABASE=$(MEASURE_DATABASE) $(pnr_script) scripts/check_cells.tcl 2>&1 | grep '^cells:'; test $${PIPESTATUS[0]} -eq 0

check-cells-fail:
	$(need_database)
	PNR="$(pnr_script)" WORK=$(BUILD)/tests/cells_over_budget tests/cases/cells_over_budget/run.sh $(MEASURE_DATABASE)

check-outline:
	python3 scripts/check_outline.py $(BUILD)/floorplan.def

check-outline-fail:
	WORK=$(BUILD)/tests/outline_short_core tests/cases/outline_short_core/run.sh $(BUILD)/floorplan.def

known-outputs:
	SIM="$(SIM)" scripts/known_outputs.sh rtl $(BUILD)/known_outputs

known-outputs-fail:
	SIM="$(SIM)" WORK=$(BUILD)/tests/known_outputs_unreset tests/cases/known_outputs_unreset/run.sh rtl

FORCE:

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK)
	rm -f $(foreach stage,synth floorplan place cts route final,$(BUILD)/$(stage).inputs $(BUILD)/$(stage).done)
	rm -f $(BUILD)/floorplan.odb $(BUILD)/floorplan.def $(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.rpt
	rm -f $(foreach stage,cts route eco final,$(BUILD)/$(stage).odb $(BUILD)/$(stage).def $(BUILD)/$(stage).rpt)
	rm -f $(BUILD)/eco.inputs $(BUILD)/eco.done $(BUILD)/eco.log $(BUILD)/eco_drc.rpt
	rm -rf $(BUILD)/handoff
	rm -f $(BUILD)/final.gds $(BUILD)/final.v

# Equivalence of the final netlist with the RTL
# The check runs in mode func, so test_mode and scan_en are held at 0. scan_out
# is tied to 0 in the RTL and driven by the chains after stitching, so it is
# taken off both designs. After 16 ticks of reset no further register is set.
NETLIST ?= $(BUILD)/final.v
EQUIV_CLOCKS := clk_core clk_csr clk_fab scan_clk
EQUIV_CONSTANTS := test_mode=0 scan_en=0
EQUIV_RESETS := rst_core_n=0 rst_csr_n=0 rst_fab_n=0
EQUIV_RESET_CYCLES := 16
EQUIV_REMOVED_OUTPUTS := scan_out
include tools/equiv.mk

.PHONY: equiv equiv-fail
equiv: $(equiv_inputs)
	$(equiv_check) $(NETLIST) $(EQUIV_DIR)/check

equiv-fail: $(equiv_inputs)
	EQUIV=$(equiv_check) WORK=$(BUILD)/tests/equiv_broken tests/cases/equiv_broken/run.sh $(NETLIST)

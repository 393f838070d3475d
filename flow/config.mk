# Ecossaise-PFE flow settings
# Read by the stock flow as DESIGN_CONFIG. The top-level Makefile gives the
# netlist (SYNTH_NETLIST_FILES) and the cells that no step may use
# (DONT_USE_CELLS, which the platform would otherwise overwrite).

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = pfe
export DESIGN_NICKNAME = pfe
export PLATFORM = asap7

# Netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/pfe_func.sdc

# Libraries
# Synthesis maps to LVT, and the flow's repair swaps cells to RVT or SLVT by
# slack. The SRAMs have one typical view, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Floorplan
# The outline is derived from the synthesized area in the specification's
# floorplan section: 62% starting utilization at an aspect near 1.27. The core
# is a whole number of sites wide, and its lower and upper edges lie on a
# 2.16 um grid, a multiple of both the row height and the M4 track pitch, so
# that the rows fill it and macros flush with it have their pins on tracks.
export DIE_AREA = 0 0 348.354 274.32
export CORE_AREA = 2.16 2.16 346.194 272.16
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Cells that no step may use
# The floorplan's first timing repair and the repair after placement read no
# list of their own, so both get it from a hook.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl

# Scan
# The flops are swapped for scan flops once the floorplan stands, and the
# chains are stitched by location after the first global placement.
export SCAN_SWAP_TCL = $(FLOW_DIR)/scan/swap.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/scan/stitch.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# Routing layers
# Signals use M2 to M7 and M1 only inside cells. M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Stages after the floorplan
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
include $(FLOW_DIR)/final.mk

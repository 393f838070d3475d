# Clock tree settings

# Tree
# Buffers only, so that every tree net carries the clock upright and a
# scheduled pin can hang on any of them. Useful skew is off: the only skew on
# purpose is the schedule in skew_schedule.tcl. The clock muxes keep one copy
# each, so that a delay after a mux reaches its whole tree.
# No BUFx4: with it, one placement got 632 BUFx4 leaves of about 23 registers
# each, 871 leaves in all and a clk_core latency of 360 to 376 ps from the
# tree builder; with BUFx8 and BUFx12f the same placement got 514 leaves and
# 296 to 320 ps, and release 1.1's placement 288 to 315 ps (287 to 305 with
# BUFx4). runs/route-13.rst has the trials.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                  -root_buf BUFx16f_ASAP7_75t_SL -no_inverters -no_gate_clones \
                  -max_skew 30 -useful_skew 0 -max_slew 60

# Schedule, then repair against the built tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Constraints of both modes, read again once the tree stands
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/pfe_shift.sdc

# Hold margin of the repair after the tree
# Scan shift paths and port inputs make up most hold ends, and a margin of
# 20 ps, as at placement, padded 16,000 of them.
export CTS_HOLD_SLACK_MARGIN = 5

# Mode shift beside mode func

# Read mode func again against the built tree
# Its port budgets then count from the tree.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Add mode shift at both corners
# Repair then keeps hold on the scan shift paths, which mode func leaves out,
# across all three clock trees and at the scan ports.
set_mode shift
lassign $::env(CORNERS) slow fast
define_scene shift_$slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_$fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func

# After global routing

# Check the scan enable tree
source [file join [file dirname [info script]] check_enable_tree.tcl]

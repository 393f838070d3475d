# After the floorplan

# Swap the flops for scan flops
if {[file exists $::env(SCAN_SWAP_TCL)]} {
    source $::env(SCAN_SWAP_TCL)
} else {
    puts "post floorplan: no [file tail $::env(SCAN_SWAP_TCL)] yet, flops stay as synthesized"
}

# Keep the synchronizer chains short
source [file join [file dirname [info script]] synchronizers.tcl]
keep_synchronizer_nets 1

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

# Keep scan_en unbuffered until its own tree is built after global placement
# Held at 0 by the SDC, the net shows repair no slew, and the buffering of the
# placement steps left chains of small inverters on it. The tree script frees
# the net again.
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
$scan_enable_net setDoNotTouch 1
puts "post floorplan: scan_en ([llength [$scan_enable_net getITerms]] pins) kept from buffering"

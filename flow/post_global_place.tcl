# After global placement

# Stitch the scan chains by location
# The stitch adds each second stage's scan input to its first stage's net, so
# the synchronizer nets are freed for it and kept again after.
if {[file exists $::env(SCAN_STITCH_TCL)]} {
    source [file join [file dirname [info script]] synchronizers.tcl]
    keep_synchronizer_nets 0
    source $::env(SCAN_STITCH_TCL)
    keep_synchronizer_nets 1
} else {
    puts "post global placement: no [file tail $::env(SCAN_STITCH_TCL)] yet, chains stay open"
}

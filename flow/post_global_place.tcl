# After global placement

source [file join [file dirname [info script]] synchronizers.tcl]

# Keep each synchronizer chain together
place_synchronizers

# Stitch the scan chains by location
# The stitch adds each second stage's scan input to its first stage's net, so
# the synchronizer nets are freed for it and kept again after.
if {[file exists $::env(SCAN_STITCH_TCL)]} {
    keep_synchronizer_nets 0
    source $::env(SCAN_STITCH_TCL)
    keep_synchronizer_nets 1
} else {
    puts "post global placement: no [file tail $::env(SCAN_STITCH_TCL)] yet, chains stay open"
}

# Buffer every scan output
# The ports were still tied when the port buffers went in, so the stitch
# leaves the last flop of each chain driving its pin together with its
# functional loads, and repair buffered only some of them. Each scan_out gets
# a buffer of its own beside the pin, which repair may neither remove nor
# resize.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach port [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$port getName]] || [$port getNet] eq "NULL"} {
        continue
    }
    set net [$port getNet]
    set driver [$net getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 1} {
        set index [string trim [string range [$port getName] 8 end] {[]}]
        set inst [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
        set output [odb::dbNet_create $block scan_out_net_$index]
        $port disconnect
        $port connect $output
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        set box [$port getBBox]
        $inst setLocation [$box xMin] [expr {max([$box yMax], round(2.16 * $dbu))}]
        $inst setPlacementStatus PLACED
        incr added
    }
    $inst setDoNotTouch 1
    [$port getNet] setDoNotTouch 1
}
puts "post global placement: $added scan output buffers added, every scan_out buffer kept from repair"

# Connect the new buffers' supply pins
global_connect

# Before clock tree synthesis

# Estimate clock wires on M5
# The platform's clock wire value (51 ohm/um) is far above M5's, where the
# trunks are routed, and would size the tree for twice its real delay.
set_wire_rc -clock -layer M5

# Swap the clock muxes to SLVT
# Each mux stands ahead of its whole tree, where RVT cost 30 ps of insertion.
set block [ord::get_db_block]
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
foreach domain {core csr fab} {
    set mux [$block findInst u_mux_$domain.u_mux]
    if {$mux eq "NULL"} {
        error "pre cts: no clock mux u_mux_$domain.u_mux"
    }
    $mux swapMaster $mux_master
}

# Drive scan_clk to the muxes with a strong buffer
# In mode shift scan_clk reaches all three trees through the port buffer,
# which is too weak for the wire to the muxes. The hook after global placement
# already sized it and keeps it from repair; this checks that it stands.
set scan_driver [[[[$block findInst u_mux_core.u_mux] findITerm B1] getNet] getFirstOutput]
if {$scan_driver eq "NULL" || [[[$scan_driver getInst] getMaster] getName] ne "BUFx16f_ASAP7_75t_SL"} {
    error "pre cts: scan_clk reaches the clock muxes through no BUFx16f_ASAP7_75t_SL"
}

# Take the scheduled clock pins off the tree
# The tree builder would give the SRAMs a tree of their own and put the loop
# flops on the balanced leaves. post_cts.tcl hangs each pin at its offset.
source [file join [file dirname [info script]] skew_schedule.tcl]
set ::skew_detached {}
foreach {group settings} $skew_schedule {
    set pattern [dict get $settings instances]
    set pin [dict get $settings pin]
    set pins {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pre cts: [$inst getName]/$pin has no clock net"
        }
        $iterm disconnect
        lappend pins [list $iterm $net]
    }
    if {![llength $pins]} {
        error "pre cts: group $group matches no instance"
    }
    dict set ::skew_detached $group $pins
    puts "pre cts: $group, [llength $pins] clock pins taken off [lsort -unique [lmap entry $pins {[lindex $entry 1] getName}]]"
}

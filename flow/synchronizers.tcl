# Synchronizer chains
# The wire from each synchronizer stage to the next must stay one short net:
# repeaters there add delay to the settling time, and the scan stitch expects
# each first stage to feed its own second stage. The nets from a first stage
# (meta, stage1) or a middle stage (stage2) to the next flop, through the
# inverter that the QN-only flops need, are kept from buffering.

proc keep_synchronizer_nets {keep} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(.*(u_rst_[^.]*|sync[^.]*)\.)(meta|stage1|stage2)[\\\[$]} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm QN] getNet]
        for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
            $net setDoNotTouch $keep
            incr count
            set next "NULL"
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && ![[$load getMaster] isSequential]} {
                    set next [[$load findITerm Y] getNet]
                }
            }
            set net $next
        }
    }
    puts "synchronizers: $count nets [expr {$keep ? {kept from} : {freed for}}] buffering"
}

# Place each synchronizer's later stages beside its first stage
# Global placement pulls a last stage towards the logic that it feeds, which
# left u_rst_csr's stage2 230 um from stage1 on a net that no repair may
# buffer. Each chain is moved to its first stage, or to a member that a port
# region holds, and the detailed placement legalizes it there. The output of
# the last stage is free and gets repeaters like any other net.
proc place_synchronizers {} {
    set block [ord::get_db_block]
    set chains 0
    set spread 0.0
    foreach inst [$block getInsts] {
        if {![regexp {^(.*(u_rst_[^.]*|sync[^.]*)\.)(meta|stage1)[\\\[$]} [$inst getName]]} {
            continue
        }

        # Follow the kept nets to the flops and inverters of the chain
        set members [list $inst]
        set flop $inst
        for {set level 0} {$level < 4} {incr level} {
            set net [[$flop findITerm QN] getNet]
            set next "NULL"
            for {set hop 0} {$hop < 2 && $net ne "NULL" && [$net isDoNotTouch]} {incr hop} {
                set gate "NULL"
                foreach iterm [$net getITerms] {
                    set load [$iterm getInst]
                    if {![$iterm isInputSignal] || $load eq $flop} {
                        continue
                    }
                    if {[[$load getMaster] isSequential]} {
                        if {[[$iterm getMTerm] getName] eq "D"} {
                            set next $load
                        }
                    } elseif {[$load findITerm Y] ne "NULL"} {
                        set gate $load
                    }
                }
                if {$next ne "NULL" || $gate eq "NULL"} {
                    break
                }
                lappend members $gate
                set net [[$gate findITerm Y] getNet]
            }
            if {$next eq "NULL"} {
                break
            }
            lappend members $next
            set flop $next
        }
        if {[llength $members] < 2} {
            continue
        }

        # Anchor on a member that a region holds, else the first stage
        set anchor $inst
        foreach member $members {
            if {[$member getGroup] ne "NULL"} {
                set anchor $member
                break
            }
        }
        lassign [$anchor getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        foreach member $members {
            if {$member eq $anchor} {
                continue
            }
            lassign [$member getLocation] member_x member_y
            set spread [expr {max($spread, double(abs($member_x - $x) + abs($member_y - $y)) / $dbu)}]
            $member setLocation $x $y
        }
        incr chains
    }
    puts [format "synchronizers: %d chains placed at their first stage, farthest stage was %.1f um away" $chains $spread]
}

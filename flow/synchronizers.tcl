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

# Scan chain stitching

set block [ord::get_db_block]
set chain_count 16
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

# Return the output pin that drives a net, or NULL
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the single signal input of a buffer, inverter or clock gate, or NULL
proc scan_single_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock net back to the clock mux of its domain
proc scan_domain {net} {
  set start [$net getName]
  if {[info exists ::scan_domain_of($start)]} {
    return $::scan_domain_of($start)
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^u_mux_(core|csr|fab)\.} [$inst getName] -> domain]} {
      set ::scan_domain_of($start) clk_$domain
      return clk_$domain
    }
    set input [scan_single_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan stitch: clock net $start reaches no clock mux"
}

# Return the net on an output pin, made if the pin has none
proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock domain
array unset ::scan_domain_of
set flops [dict create clk_core {} clk_csr {} clk_fab {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  dict lappend flops [scan_domain $clock_net] $inst
}
dict for {domain members} $flops {
  puts [format "scan stitch: %-8s %6d flops" $domain [llength $members]]
}

# Share the chains among the domains by flop count, at least one each
# Each further chain goes to the domain whose chains are longest, which keeps
# the shift as short as the domains allow.
set shares [dict create clk_core 1 clk_csr 1 clk_fab 1]
for {set given 3} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length 0
  dict for {domain members} $flops {
    set length [expr {double([llength $members]) / [dict get $shares $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Pair each synchronizer first stage with the flop that it feeds
# The second stage follows its first stage in the chain, so that a first
# stage drives only its own second stage and never ends a chain.
set follower [dict create]
set followed [dict create]
dict for {domain members} $flops {
  foreach inst $members {
    set name [$inst getName]
    if {![regexp {^(.*(u_rst_[^.]*|sync[^.]*)\.)(meta|stage1)[\\\[$]} $name -> prefix]} {
      continue
    }
    # Walk through repeaters freely and through at most two other gates
    set pending [list [list [scan_output_net [$inst findITerm QN]] 0]]
    set visited [dict create]
    set reached {}
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] net gates
      set pending [lrange $pending 1 end]
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDF* $master]} {
          if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$load getName]] == 0} {
            lappend reached $load
          }
          continue
        }
        set level [expr {[regexp {^(BUF|HB|INV)} $master] ? $gates : $gates + 1}]
        if {$level > 2} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $level]
          }
        }
      }
    }
    set reached [lsort -unique $reached]
    if {[llength $reached] != 1} {
      error "scan stitch: first stage $name feeds [llength $reached] flops of its synchronizer"
    }
    dict set follower $inst [lindex $reached 0]
    dict set followed [lindex $reached 0] 1
  }
}
puts "scan stitch: [dict size $follower] synchronizer first stages, each followed by its second stage"

# Order each domain in strips of equal length, one strip a chain
# Each strip runs north on its west half and back south on its east half,
# so that both ends lie near the scan ports on the south edge.
set chains {}
dict for {domain members} $flops {
  set points {}
  set weight 0
  foreach inst $members {
    if {[dict exists $followed $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set size [expr {1 + [dict exists $follower $inst]}]
    lappend points [list $inst $x $y $size]
    incr weight $size
  }
  set points [lsort -integer -index 1 $points]
  set strips [dict get $shares $domain]
  set strip {}
  set filled 0
  set index 1
  foreach point $points {
    lappend strip $point
    incr filled [lindex $point 3]
    if {$filled >= $index * $weight / double($strips) || $point eq [lindex $points end]} {
      lappend chains [list $domain $strip]
      set strip {}
      incr index
    }
  }
}

# Turn each strip into its chain order
set ordered {}
foreach chain $chains {
  lassign $chain domain strip
  set count [llength $strip]
  set half [expr {$count / 2}]
  set ys [lsort -integer [lmap point $strip {lindex $point 2}]]
  set xs [lmap point $strip {lindex $point 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  # Size the bins for a short serpentine at the strip's flop density
  set bin [expr {max(1, int(sqrt(3.0 * $width * $height / max(1, $count))))}]
  set bottom [lindex $ys 0]
  set keyed {}
  foreach point [lrange $strip 0 [expr {$half - 1}]] {
    lassign $point inst x y
    set row [expr {($y - $bottom) / $bin}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set west [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set keyed {}
  foreach point [lrange $strip $half end] {
    lassign $point inst x y
    set row [expr {($y - $bottom) / $bin}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set east [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $keyed]]
  set members {}
  foreach entry [concat $west $east] {
    set inst [lindex $entry 0]
    lappend members $inst
    if {[dict exists $follower $inst]} {
      lappend members [dict get $follower $inst]
    }
  }
  lassign [[lindex $members 0] getLocation] start_x
  lappend ordered [list $start_x $domain $members]
}
set ordered [lsort -integer -index 0 $ordered]

# Pair the chains with the scan ports from west to east
proc scan_port_x {port} {
  foreach bpin [$port getBPins] {
    return [[$bpin getBBox] xMin]
  }
  return 0
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: port scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  lappend ports [list $index [scan_port_x $scan_in] $scan_in $scan_out]
}
if {[llength $ordered] != $chain_count} {
  error "scan stitch: [llength $ordered] chains for $chain_count port pairs"
}
set paired {}
foreach chain $ordered port [lsort -integer -index 1 $ports] {
  lappend paired [concat $port [lrange $chain 1 2]]
}

# Find the net behind a scan input port, past its port buffer
proc scan_input_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$port getBlock] [$port getName]]
    $port connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [scan_output_net $iterm]
        }
      }
    }
  }
  return $net
}

# Drive a scan output port from a flop output in place of its tie cell
proc scan_drive_output {port qn} {
  set sink $port
  set net [$port getNet]
  set driver NULL
  if {$net ne "NULL"} {
    set driver [scan_driver $net]
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [scan_single_input [$driver getInst]]
    set net [$sink getNet]
    set driver [scan_driver $net]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan stitch: [$port getName] is driven by [$tie getName], not a tie cell"
    }
    $sink disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  $sink connect [scan_output_net $qn]
}

# Stitch the chains and write their order
set channel [open $chain_file w]
puts $channel "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out"
foreach chain [lsort -integer -index 0 $paired] {
  lassign $chain index port_x scan_in scan_out domain members
  set previous [scan_input_net $scan_in]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [scan_output_net [$inst findITerm QN]]
  }
  scan_drive_output $scan_out [[lindex $members end] findITerm QN]
  set length [llength $members]
  puts [format "scan stitch: chain %2d %-8s %6d flops" $index $domain $length]
  puts $channel "chain $index $domain $length [$scan_in getName] [$scan_out getName]"
  foreach inst $members {
    puts $channel "  [$inst getName]"
  }
}
close $channel
puts "scan stitch: wrote $chain_file"

# After global placement

source [file join [file dirname [info script]] synchronizers.tcl]

# Release the channel A region
# Global placement has drawn its members into the channel. Left in place, the
# region would keep the clock tree's leaf buffers and every repair buffer out
# of the channel, and legalize them far from their loads.
set channel_group [[ord::get_db_block] findGroup channel_a]
if {$channel_group ne "NULL"} {
    set channel_region [$channel_group getRegion]
    set channel_members [llength [$channel_group getInsts]]
    odb::dbGroup_destroy $channel_group
    odb::dbRegion_destroy $channel_region
    puts "post global placement: channel A region released, $channel_members members placed"
}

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

# Buffer the scan inputs that hang on kept synchronizer nets
# The stitch may take a synchronizer stage's output to the scan input of a far
# flop, on a net that repair may not buffer: u_rst_csr's stage2 drove the
# scan input of u_csr.done_seen 140 um away with a 648 ps slew at SS. Each
# such scan input moves to its own net behind a buffer beside the stage, and
# repair may buffer that net further.
set sync_scan_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set sync_scan_count 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set scan_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    # A later stage of the same synchronizer (the same instance path up to
    # its last part) keeps its scan input here, so that nothing stands between
    # the stages.
    regsub {\.[^.]*$} [[$iterm getInst] getName] {} load_path
    regsub {\.[^.]*$} [[$driver getInst] getName] {} driver_path
    if {$load_path eq $driver_path} {
      continue
    }
    lappend scan_loads $iterm
  }
  if {![llength $scan_loads]} {
    continue
  }
  set buffer [odb::dbInst_create $block $sync_scan_master sync_scan_buffer_$sync_scan_count]
  set output [odb::dbNet_create $block sync_scan_net_$sync_scan_count]
  $net setDoNotTouch 0
  foreach iterm $scan_loads {
    set load [$iterm getInst]
    set load_kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $load_kept
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $net setDoNotTouch 1
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "post global placement: scan input of [[[lindex $scan_loads 0] getInst] getName] behind [$buffer getName] beside [[$driver getInst] getName]"
  incr sync_scan_count
}

# Move each clock gate to the centre of its registers
# Global placement puts a gate beside its enable logic, since the clock net
# does not pull it, and the tree builder then moves it to its registers: the
# gate of slot 1 moved 165 um, which left its scan enable input at the end of a
# tree leaf in column pair C with 399 ps of slew. Placed here first, the gates
# join the enable tree where they will stand.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    error "post global placement: clock gate [$inst getName] drives no net"
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$gated getITerms] {
    if {[$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK"} {
      if {[$load getInst] eq $inst} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "post global placement: clock gate [$inst getName] has no registers"
  }
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {round($sum_x / $count)}]
  set new_y [expr {round($sum_y / $count)}]
  $inst setLocation $new_x $new_y
  puts [format "post global placement: clock gate %s moved %.1f um to the centre of %d registers" [$inst getName] \
    [expr {hypot($new_x - $old_x, $new_y - $old_y) / double([$block getDbUnitsPerMicron])}] $count]
}

# Build the scan enable tree
source [file join [file dirname [info script]] scan enable_tree.tcl]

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

# Put the other loads of each input port behind its port buffer
# The timing repair of the earlier steps can hang gates on a port net beside
# its buffer (a NOR2 and an OR2 on eg_ready, then an inverter), and the port
# then meets logic with no buffer between.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      lappend others $iterm
    }
  }
  if {[llength $buffers] != 1 || [llength $others] == 0} {
    continue
  }
  set buffer [lindex $buffers 0]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $output
  }
  puts "post global placement: [$port getName]: [llength $others] loads moved behind its port buffer [$buffer getName]"
}

# Drive the scan clock muxes from one strong buffer
# In mode func scan_clk is no clock, so repair buffered its net as data: a
# BUFx2 of 82 ps stood between the port buffer and the clk_fab mux at FF, and
# in mode shift the clk_fab tree then came 71 ps after the scan_clk mean.
set scan_clock_loads [[[$block findBTerm scan_clk] getNet] getITerms]
if {[llength $scan_clock_loads] != 1} {
  error "post global placement: scan_clk has [llength $scan_clock_loads] loads, expected its port buffer alone"
}
set scan_clock_buffer [[lindex $scan_clock_loads 0] getInst]
$scan_clock_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set scan_clock_net [[$scan_clock_buffer findITerm Y] getNet]
$scan_clock_buffer setDoNotTouch 1
$scan_clock_net setDoNotTouch 1
puts "post global placement: [$scan_clock_buffer getName] drives scan_clk to [expr {[llength [$scan_clock_net getITerms]] - 1}] clock muxes, kept from repair"

# Keep each buffered port net as the port buffering left it
# Repair otherwise moves loads onto a port net beside its buffer (it put a
# NOR2 and an OR2 on eg_ready), and the port then drives more than its buffer.
# Only a net between a port and its buffer alone is kept: a port without a
# buffer (a data input straight to its flop) stays free for hold repair, and
# the clock ports feed their trees.
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact {clk_core clk_csr clk_fab scan_clk} [$port getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    continue
  }
  if {![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
puts "post global placement: $kept port nets between a port and its buffer kept from repair"

# Connect the new buffers' supply pins
global_connect

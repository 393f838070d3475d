# Buffer tree of scan_en
# The flow's SDC holds scan_en at 0, so repair sees no slew on it and buffered
# it by load alone, with chains of small inverters that gave up to 751 ps of
# slew at scan inputs. The tree is built here once the cells have places:
# the sinks are split by location, a leaf buffer drives each group, and the
# buffers are grouped again level by level up to one root beside the port
# buffer. Repair may neither resize nor rebuffer it.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Masters and fanouts, leaves first
set se_levels {
  {BUFx4f_ASAP7_75t_R 20}
  {BUFx6f_ASAP7_75t_R 10}
  {BUFx8_ASAP7_75t_R 10}
  {BUFx12f_ASAP7_75t_R 10}
}
set se_root_master BUFx12f_ASAP7_75t_R

# Find the port's net, with a buffer of its own beside the pin
# The port is held by case analysis, so the port buffering skipped it and the
# port net drives the sinks. A buffer is added beside the pin; it feeds the
# root, and the port net, which keeps the port's name, then holds that buffer
# alone (a netlist read from the layout takes the net named as a port for the
# port's net).
set se_port [$block findBTerm scan_en]
if {$se_port eq "NULL" || [$se_port getNet] eq "NULL"} {
  error "scan enable tree: port scan_en has no net"
}
set se_trunk [$se_port getNet]
$se_trunk setDoNotTouch 0
set se_port_loads [$se_trunk getITerms]
if {[llength $se_port_loads] == 1 && [string match BUF* [[[[lindex $se_port_loads 0] getInst] getMaster] getName]]} {
  set se_port_buffer [[lindex $se_port_loads 0] getInst]
  set se_trunk [[$se_port_buffer findITerm Y] getNet]
  if {$se_trunk eq "NULL"} {
    error "scan enable tree: the scan_en port buffer drives no net"
  }
  set se_port_net NULL
} else {
  # The port keeps its own net, named as the port, and the sinks move to a
  # new trunk behind the buffer
  set se_port_net $se_trunk
  set se_trunk [odb::dbNet_create $block scan_en_tree_trunk]
  foreach iterm $se_port_loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $se_trunk
    $inst setDoNotTouch $kept
  }
  set se_port_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] scan_en_port_buffer]
  [$se_port_buffer findITerm A] connect $se_port_net
  [$se_port_buffer findITerm Y] connect $se_trunk
  set box [$se_port getBBox]
  set core [$block getCoreArea]
  set master [$se_port_buffer getMaster]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $se_port_buffer setLocation $x $y
  $se_port_buffer setPlacementStatus PLACED
  $se_port_net setDoNotTouch 1
}
$se_port_buffer setDoNotTouch 1

# Collect the sinks with the centres of their cells
set se_items {}
foreach iterm [$se_trunk getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    error "scan enable tree: [$inst getName] ($master) already buffers scan_en"
  }
  set box [$inst getBBox]
  lappend se_items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set se_sink_count [llength $se_items]
if {$se_sink_count < 2} {
  error "scan enable tree: scan_en has $se_sink_count sinks"
}

# Split items into groups of at most size by halving the longer side
proc se_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  # Cut at a multiple of size, so that the groups come out full
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * $size}]
  return [concat [se_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [se_split [lrange $sorted $cut end] $size]]
}

# Place a new buffer at the centre of its loads, inside the core
proc se_buffer {block master_name name items} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan enable tree: master $master_name is not loaded"
  }
  set count [llength $items]
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x / $count - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y / $count - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::se_kept_insts $inst
  return $inst
}

# Build the levels
set ::se_kept_insts {}
set se_kept_nets {}
# A sink that is kept from repair (a synchronizer stage) is freed while its
# scan enable moves, and kept again after
set se_freed {}
foreach item $se_items {
  set inst [[lindex $item 2] getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend se_freed $inst
  }
  [lindex $item 2] disconnect
}
set se_level 0
set se_buffers 0
foreach level $se_levels {
  lassign $level master size
  if {[llength $se_items] <= $size && $se_level > 0} {
    break
  }
  set next {}
  set index 0
  foreach group [se_split $se_items $size] {
    set inst [se_buffer $block $master scan_en_tree_l${se_level}_$index $group]
    set net [odb::dbNet_create $block scan_en_tree_net_l${se_level}_$index]
    [$inst findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend se_kept_nets $net
    set box [$inst getBBox]
    lappend next [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst findITerm A]]
    incr index
  }
  puts "scan enable tree: level $se_level, $index $master for [llength $se_items] loads"
  incr se_buffers $index
  set se_items $next
  incr se_level
}
if {[llength $se_items] > [lindex $se_levels end 1]} {
  error "scan enable tree: [llength $se_items] buffers left at the top, more than the levels allow"
}

# One root at the centre of the top level, fed by the port buffer
set se_root [se_buffer $block $se_root_master scan_en_tree_root $se_items]
set se_root_net [odb::dbNet_create $block scan_en_tree_net_root]
[$se_root findITerm Y] connect $se_root_net
foreach item $se_items {
  [lindex $item 2] connect $se_root_net
}
[$se_root findITerm A] connect $se_trunk
lappend se_kept_nets $se_root_net $se_trunk
incr se_buffers

# Keep the tree from repair, once it is connected
foreach inst $::se_kept_insts {
  $inst setDoNotTouch 1
}
foreach net $se_kept_nets {
  $net setDoNotTouch 1
}
foreach inst $se_freed {
  $inst setDoNotTouch 1
}
puts "scan enable tree: $se_sink_count sinks under $se_buffers buffers in [expr {$se_level + 1}] levels"

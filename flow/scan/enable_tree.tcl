# Buffer tree of scan_en
# The flow's SDC holds scan_en at 0, so repair sees no slew on it and buffered
# it by load alone, with chains of small inverters that gave up to 751 ps of
# slew at scan inputs. The tree is built here once the cells have places, from
# the floorplan: the sinks are sorted into fifteen tiles (five columns by three
# macro tiers), and inside each tile they are split by location into groups
# under a fanout and a span, level by level, up to one buffer for the tile.
# A buffer for each column drives its three tile buffers, a buffer for each
# side drives the band and the outer column pair on that side, and the root
# drives both sides and column pair B. Each buffer stands at the centre of its
# loads, so no net above a tile spans more than the region that it feeds. The
# specification's floorplan section gives the levels and their longest nets.
# Repair may neither resize nor rebuffer the tree.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Levels inside a tile, leaves first: master, largest fanout, and the largest
# half-perimeter in um of the box around one buffer's loads. A group that
# exceeds either is halved along its longer side.
set se_levels {
  {BUFx4f_ASAP7_75t_R 20 40}
  {BUFx6f_ASAP7_75t_R 8 70}
  {BUFx8_ASAP7_75t_R 8 100}
}
# Above them: one buffer for each tile, one for each column, one for each
# side, and the root
set se_tile_master BUFx12f_ASAP7_75t_R
set se_column_master BUFx12f_ASAP7_75t_R
set se_side_master BUFx12f_ASAP7_75t_R
set se_root_master BUFx16f_ASAP7_75t_R
set se_port_master BUFx16f_ASAP7_75t_R

# Tiles from the floorplan
# Five columns across: the west band, column pairs A, B and C (each two
# macro columns with their channel), and the east band. Three tiers up: the
# south, middle and north macro rows, parted in the middle of the gaps
# between the macros. The columns of the tree level join each band to its
# outer column pair: west band and pair A, pair B, pair C and east band.
source [file join [file dirname [info script]] .. columns.tcl]
set se_x_cuts [list [expr {$core_llx + $band_width}] \
                    [expr {$core_llx + $band_width + $pair_width}] \
                    [expr {$core_llx + $band_width + 2 * $pair_width}] \
                    [expr {$core_llx + $band_width + 3 * $pair_width}]]
set se_gap [expr {($core_ury - $core_lly - 3 * $big_height) / 2}]
set se_y_cuts [list [expr {$core_lly + $big_height + $se_gap / 2}] \
                    [expr {$core_ury - $big_height - $se_gap / 2}]]
set se_column_names {W A B C E}
set se_tier_names {S M N}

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
  set se_port_buffer [odb::dbInst_create $block [$db findMaster $se_port_master] scan_en_port_buffer]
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

# Split items into groups of at most size, each within a box of at most span
# um half-perimeter, by halving the longer side
proc se_split {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $items] <= $size && ($width + $height) <= $span * $dbu} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  if {[llength $items] <= $size} {
    # Too wide only: cut in the middle of the longer side
    set cut [expr {[llength $items] / 2}]
  } else {
    # Cut at a multiple of size, so that the groups come out full
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set cut [expr {(($groups + 1) / 2) * $size}]
  }
  return [concat [se_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                 [se_split [lrange $sorted $cut end] $size $span]]
}

# Centre of a list of items
proc se_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Connect a new buffer at the centre of its loads, and return it as an item
# for the level above. The longest Manhattan distance from the buffer to a
# load is kept for the report of the level.
proc se_drive {block master name items} {
  set inst [se_buffer $block $master scan_en_tree_$name $items]
  set net [odb::dbNet_create $block scan_en_tree_net_$name]
  [$inst findITerm Y] connect $net
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach 0
  foreach item $items {
    [lindex $item 2] connect $net
    set reach [expr {max($reach, abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y))}]
  }
  lappend ::se_kept_nets $net
  set ::se_reach [expr {max($::se_reach, $reach)}]
  return [list $x $y [$inst findITerm A]]
}

# Place a new buffer at the centre of its loads, inside the core
proc se_buffer {block master_name name items} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan enable tree: master $master_name is not loaded"
  }
  lassign [se_centre $items] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::se_kept_insts $inst
  return $inst
}

# Build the levels
set ::se_kept_insts {}
set ::se_kept_nets {}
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

# Sort the sinks into tiles
proc se_index {value cuts} {
  set index 0
  foreach cut $cuts {
    if {$value >= $cut} {
      incr index
    }
  }
  return $index
}
set se_tiles [dict create]
foreach item $se_items {
  set column [lindex $se_column_names [se_index [expr {double([lindex $item 0]) / $dbu}] $se_x_cuts]]
  set tier [lindex $se_tier_names [se_index [expr {double([lindex $item 1]) / $dbu}] $se_y_cuts]]
  dict lappend se_tiles $column$tier $item
}

# The levels inside each tile, then one buffer for the tile
set se_level_counts [lrepeat [llength $se_levels] 0]
set se_level_reach [lrepeat [llength $se_levels] 0]
set se_level_fanout [lrepeat [llength $se_levels] 0]
set se_tile_items [dict create]
set se_tile_reach 0
foreach column $se_column_names {
  foreach tier $se_tier_names {
    if {![dict exists $se_tiles $column$tier]} {
      continue
    }
    set items [dict get $se_tiles $column$tier]
    set level 0
    foreach spec $se_levels {
      lassign $spec master size span
      set ::se_reach 0
      set next {}
      foreach group [se_split $items $size $span] {
        set index [lindex $se_level_counts $level]
        lappend next [se_drive $block $master l${level}_$index $group]
        lset se_level_counts $level [expr {$index + 1}]
        lset se_level_fanout $level [expr {max([lindex $se_level_fanout $level], [llength $group])}]
      }
      lset se_level_reach $level [expr {max([lindex $se_level_reach $level], $::se_reach)}]
      set items $next
      incr level
    }
    set ::se_reach 0
    set tile [se_drive $block $se_tile_master tile_$column$tier $items]
    set se_tile_reach [expr {max($se_tile_reach, $::se_reach)}]
    puts "scan enable tree: tile $column$tier, [llength [dict get $se_tiles $column$tier]] sinks, [llength $items] loads on the tile buffer"
    dict lappend se_tile_items $column $tile
  }
}
set se_level 0
foreach spec $se_levels count $se_level_counts fanout $se_level_fanout reach $se_level_reach {
  puts [format "scan enable tree: level %d, %d %s, fanout up to %d, farthest load %.1f um" \
          $se_level $count [lindex $spec 0] $fanout [expr {double($reach) / $dbu}]]
  incr se_level
}
puts [format "scan enable tree: %d tile buffers, farthest load %.1f um" [dict size $se_tiles] [expr {double($se_tile_reach) / $dbu}]]

# One buffer for each column, at the centre of its tile buffers
set se_columns [dict create]
set ::se_reach 0
foreach column $se_column_names {
  if {![dict exists $se_tile_items $column]} {
    error "scan enable tree: column $column has no sinks"
  }
  dict set se_columns $column [se_drive $block $se_column_master column_$column [dict get $se_tile_items $column]]
}
puts [format "scan enable tree: 5 column buffers, farthest load %.1f um" [expr {double($::se_reach) / $dbu}]]

# One buffer for each side, at the centre of its band and column pair
set ::se_reach 0
set se_items [list [se_drive $block $se_side_master side_west [list [dict get $se_columns W] [dict get $se_columns A]]] \
                   [dict get $se_columns B] \
                   [se_drive $block $se_side_master side_east [list [dict get $se_columns C] [dict get $se_columns E]]]]
puts [format "scan enable tree: 2 side buffers, farthest load %.1f um" [expr {double($::se_reach) / $dbu}]]

# One root at the centre of the sides and column pair B, fed by the port buffer
set ::se_reach 0
set se_root [se_buffer $block $se_root_master scan_en_tree_root $se_items]
set se_root_net [odb::dbNet_create $block scan_en_tree_net_root]
[$se_root findITerm Y] connect $se_root_net
set se_root_box [$se_root getBBox]
set ::se_reach 0
foreach item $se_items {
  [lindex $item 2] connect $se_root_net
  set ::se_reach [expr {max($::se_reach, abs([lindex $item 0] - ([$se_root_box xMin] + [$se_root_box xMax]) / 2) + abs([lindex $item 1] - ([$se_root_box yMin] + [$se_root_box yMax]) / 2))}]
}
puts [format "scan enable tree: root, farthest load %.1f um" [expr {double($::se_reach) / $dbu}]]
[$se_root findITerm A] connect $se_trunk
lappend ::se_kept_nets $se_root_net $se_trunk
set se_buffers [llength $::se_kept_insts]

# Keep the tree from repair, once it is connected
foreach inst $::se_kept_insts {
  $inst setDoNotTouch 1
}
foreach net $::se_kept_nets {
  $net setDoNotTouch 1
}
foreach inst $se_freed {
  $inst setDoNotTouch 1
}
puts "scan enable tree: $se_sink_count sinks under $se_buffers buffers in [expr {[llength $se_levels] + 4}] levels"

# Column geometry
# Six 256x256 macros fill the width of the three column pairs. The rest of the
# core width is shared by the west and east bands and the three channels in the
# ratio 22:25, and the pairs stand back to back. macros.tcl and pins.tcl both
# read these figures. Widths are counted in whole nanometres, so that macros
# placed back to back neither overlap nor part.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set big_master [[ord::get_db] findMaster fakeram7_256x256]
set big_width_nm [expr {[$big_master getWidth] * 1000 / $dbu}]
set big_height [expr {double([$big_master getHeight]) / $dbu}]
set free_width_nm [expr {round(($core_urx - $core_llx) * 1000) - 6 * $big_width_nm}]
set band_width_nm [expr {$free_width_nm * 22 / (2 * 22 + 3 * 25)}]
set channel_width_nm [expr {$free_width_nm * 25 / (2 * 22 + 3 * 25)}]
set pair_width_nm [expr {2 * $big_width_nm + $channel_width_nm}]

set big_width [expr {$big_width_nm / 1000.0}]
set band_width [expr {$band_width_nm / 1000.0}]
set channel_width [expr {$channel_width_nm / 1000.0}]
set pair_width [expr {$pair_width_nm / 1000.0}]

# West edges of the channels of pairs A, B and C
set channel_wests [lmap index {0 1 2} {
    expr {(round($core_llx * 1000) + $band_width_nm + $big_width_nm + $index * $pair_width_nm) / 1000.0}
}]

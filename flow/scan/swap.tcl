# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: port scan_en has no net"
}
set scan_enable [$scan_enable_port getNet]

# Collect the plain flops
# The cells have only QN, and each keeps its drive and threshold voltage.
set flops {}
set unmapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavor]} {
    lappend flops [list $inst SDF${edge}${drive}_ASAP7_75t_$flavor]
  } elseif {[string match DFF* $master_name]} {
    lappend unmapped "[$inst getName] ($master_name)"
  }
}
puts "scan swap: [llength $flops] plain flops, [llength $unmapped] without a scan twin"
if {[llength $unmapped] > 0} {
  error "scan swap: no scan twin for [join [lrange $unmapped 0 9] {, }]"
}

# Replace each flop by its twin under the same name
set counts [dict create]
foreach flop $flops {
  lassign $flop inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan swap: master $twin_name is not loaded"
  }
  set name [$inst getName]
  set dont_touch [$inst isDoNotTouch]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  $scan_flop setDoNotTouch $dont_touch
  dict incr counts $twin_name
}

# Report the swap
foreach twin [lsort [dict keys $counts]] {
  puts [format "scan swap: %6d %s" [dict get $counts $twin] $twin]
}
puts "scan swap: scan_en drives [llength [$scan_enable getITerms]] pins and needs a buffer tree"

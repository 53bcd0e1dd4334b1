set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE TREE
# scan_en reaches every flop of the level. Left to repair_design, its far
# loads sat at the end of long wires, and extraction read up to 323 ps at
# the SE pins of the top's read data registers. The loads are gathered in
# squares of 16 um, each square driven by a BUFx4 at the mean of its pins,
# and those buffers in squares of 64 um, each driven by a BUFx12. A square
# with more loads than a leaf may drive is cut in x order.
set leaf_size   16.0
set leaf_loads  24
set trunk_size  64.0
set trunk_loads 12

proc scan_tree_level {block source_net loads size limit master prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set squares [dict create]
  foreach load $loads {
    lassign [$load getAvgXY] -> x y
    set key [format "%05d_%05d" [expr {int($y / ($size * $dbu))}] [expr {int($x / ($size * $dbu))}]]
    dict lappend squares $key [list [expr {int($x)}] [expr {int($y)}] $load]
  }
  set inputs {}
  set index 0
  foreach key [lsort [dict keys $squares]] {
    set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $squares $key]]]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      set group [lrange $members $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set buffer [odb::dbInst_create $block $master ${prefix}$index]
      set net [odb::dbNet_create $block ${prefix}${index}_net]
      [$buffer findITerm Y] connect $net
      foreach member $group {
        set load [lindex $member 2]
        $load disconnect
        $load connect $net
      }
      set input [$buffer findITerm A]
      $input connect $source_net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs $input
      incr index
    }
  }
  return $inputs
}

set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach pin [$scan_enable_net getITerms] {
  if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
    set scan_enable_net [[[$pin getInst] findITerm Y] getNet]
  }
}
set scan_enable_loads {}
foreach pin [$scan_enable_net getITerms] {
  if {[$pin isInputSignal]} { lappend scan_enable_loads $pin }
}
set db [ord::get_db]
set leaf_inputs [scan_tree_level $block $scan_enable_net $scan_enable_loads $leaf_size $leaf_loads \
  [$db findMaster BUFx4_ASAP7_75t_L] scan_en_leaf]
set trunk_inputs [scan_tree_level $block $scan_enable_net $leaf_inputs $trunk_size $trunk_loads \
  [$db findMaster BUFx12_ASAP7_75t_L] scan_en_trunk]
puts "SCAN scan_en: [llength $scan_enable_loads] loads, [llength $leaf_inputs] leaf and\
  [llength $trunk_inputs] trunk buffers"

# LONG SCAN HOPS
# A flop's QN drives its functional loads and the next flop's SI. Where the
# next flop lies more than 24 um away, the SI branch gets a BUFx2 beside the
# driver, so that the long wire is not left on a one-fold output.
set hop_limit 24.0
set hop_master [$db findMaster BUFx2_ASAP7_75t_L]
set hops 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
  set net [$scan_input getNet]
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver $pin }
  }
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
  lassign [$driver getAvgXY] -> driver_x driver_y
  lassign [$scan_input getAvgXY] -> load_x load_y
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $hop_limit * $dbu} continue
  set buffer [odb::dbInst_create $block $hop_master scan_hop$hops]
  set hop_net [odb::dbNet_create $block scan_hop${hops}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  $scan_input disconnect
  $scan_input connect $hop_net
  $buffer setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
  $buffer setPlacementStatus PLACED
  incr hops
}
puts "SCAN $hops hops over $hop_limit um buffered"

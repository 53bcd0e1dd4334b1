source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA AFTER THE SCAN SWAP
# Flops are counted at the size of the SDFH that replaces them later.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The growth and tap density are measured on a partition routed at this
# outline. Taps follow the core, so they come off the target. The height goes to whole
# rows and tracks first and the width takes the rest, so that rounding
# costs at most one 0.432 um column of the core.
set planned_area [expr {$cell_area * $growth + $macro_area}]
set core_area [expr {$planned_area / ($target_utilization - $tap_density)}]
set height [expr {round((sqrt($core_area / $aspect_ratio) + 2 * $rail_margin) / $size_step_y) * $size_step_y - 2 * $rail_margin}]

# A small netlist would squeeze the band between the two macro rows, so the
# height keeps 20 um there.
set tallest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tallest [expr {max($tallest, [[$inst getMaster] getHeight] / double($dbu))}]
  }
}
set least_height [expr {ceil((2 * $tallest + 20.0 + 2 * $rail_margin) / $size_step_y) * $size_step_y - 2 * $rail_margin}]
set height [expr {max($height, $least_height)}]
set width [expr {ceil($core_area / $height / $size_step_x) * $size_step_x}]
if {$width / $height < 1.0 || $width / $height > 1.5} {
  error [format "outline %.3f x %.3f um is outside the aspect range 1 to 1.5" $width $height]
}
puts [format "FLOORPLAN cell area %.0f um2, macros %.0f um2, planned %.0f um2 before taps, core %.3f x %.3f um, aspect %.2f, planned utilization %.2f%%" \
  $cell_area $macro_area $planned_area $width $height [expr {$width / $height}] \
  [expr {100.0 * ($planned_area / ($width * $height) + $tap_density)}]]

# The core stands back from the die by two rows' height, so that the rails
# get their vias and never reach the edge as supply pins.
set die_width [expr {$width + 2 * $rail_margin}]
set die_height [expr {$height + 2 * $rail_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $rail_margin $rail_margin [expr {$width + $rail_margin}] [expr {$height + $rail_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
write_db $::env(OUTPUT_DB)

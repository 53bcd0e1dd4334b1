source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION SIZE FROM ITS ABSTRACT
set port_master [[ord::get_db] findMaster mcfe_port]
if {$port_master eq "NULL"} { error "no mcfe_port abstract" }
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]

# OUTLINE
# West to east: AXI strip, west column, spine, east column, AXI strip.
# South to north: DRAM strip, four partition rows with three channels
# between them, ring and scan strip.
proc snap {value step} { expr {ceil($value / $step) * $step} }
set width [snap [expr {2 * ([snap $outer_strip $size_step_x] + $port_width) + $spine_width}] $size_step_x]
set height [snap [expr {$south_strip + $north_strip + 4 * $port_height + 3 * $channel_height}] $size_step_y]
puts [format "FLOORPLAN partition %.3f x %.3f um, die %.3f x %.3f um, %.4f mm2" \
  $port_width $port_height $width $height [expr {$width * $height * 1e-6}]]

# The core stands back from the die on every side, so that only the M9 straps
# reach the edge as supply pins.
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $rail_margin $rail_margin [expr {$width - $rail_margin}] [expr {$height - $rail_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
write_db $::env(OUTPUT_DB)

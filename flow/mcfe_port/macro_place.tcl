source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# MACROS BY ROLE
set queue {}
set write_buffer {}
set read_buffer {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  switch -glob -- [$inst getName] {
    *queue* { lappend queue $inst }
    *write* { lappend write_buffer $inst }
    *read*  { lappend read_buffer $inst }
    default { error "macro [$inst getName] has no place in the floorplan" }
  }
}
if {[llength $queue] != 1 || [llength $write_buffer] != 3 || [llength $read_buffer] != 2} {
  error "expected 1 queue, 3 write buffer and 2 read buffer macros, found\
    [llength $queue], [llength $write_buffer] and [llength $read_buffer]"
}

# COLUMNS
# Every macro's pins face west, the spine side, across an 8 um channel. The
# three columns stand east of the selector and link region, and the last one
# ends at the AXI band. Each column is a macro, its halo at the back and the
# next macro's pin channel.
set macro_width [expr {[[[lindex $write_buffer 0] getMaster] getWidth] / double($dbu)}]
set column_pitch [expr {ceil(($macro_width + $macro_halo + $pin_channel) / $size_step_x) * $size_step_x}]
set last_column [expr {floor(($core_east - $axi_band - $macro_width) / $size_step_x) * $size_step_x}]
set columns {}
for {set column 0} {$column < 3} {incr column} {
  lappend columns [expr {$last_column - (2 - $column) * $column_pitch}]
}
puts [format "MACROS columns at x = %.3f, %.3f and %.3f um, selector region %.1f um wide" {*}$columns \
  [expr {[lindex $columns 0] - $pin_channel - $core_west}]]

# NORTH ROW: WRITE BUFFER
# The rows stand on the M4 track pitch of 48 nm, which keeps the macro pins
# on track, within a track of the core edge.
foreach inst $write_buffer x $columns {
  set y [expr {floor(($core_north - [[$inst getMaster] getHeight] / double($dbu)) / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# SOUTH ROW: COMMAND QUEUE NEAREST THE SPINE, THEN THE READ BUFFER
set y [expr {ceil($core_south / 0.048) * 0.048}]
foreach inst [concat $queue $read_buffer] x $columns {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# PIN CHANNELS
# A soft blockage keeps global placement out of each channel, so the pins can
# be reached; legalization may still put the macro's hold buffers there.
foreach inst [concat $write_buffer $queue $read_buffer] {
  set box [$inst getBBox]
  set channel [odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($pin_channel * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
  $channel setSoft
}

write_db $::env(OUTPUT_DB)

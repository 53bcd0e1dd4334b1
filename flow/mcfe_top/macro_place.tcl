source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
# The west column holds u_port0 to u_port3 from north to south, mirrored so
# that their spine side faces east. The east column holds u_port4 to u_port7
# from south to north, as drawn. Row 0 is the northern row.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcfe_port"} continue
  if {![regexp {^u_port([0-7])$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no place in the floorplan"
  }
  dict set partitions $index $inst
}
if {[dict size $partitions] != 8} { error "found [dict size $partitions] partitions, not 8" }

set port_master [[ord::get_db] findMaster mcfe_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set west_x [expr {ceil($outer_strip / $size_step_x) * $size_step_x}]
set east_x [expr {floor(($die_width - $west_x - $port_width) / 0.048) * 0.048}]

# Rows stand on a 2.16 um grid, where the top's cell rows and M4 tracks meet,
# so the partitions' pins land on track. The channels come out at the largest
# such step within the planned height.
set row_pitch [expr {floor(($port_height + $channel_height) / $size_step_y) * $size_step_y}]
set south_y [expr {ceil($south_strip / $size_step_y) * $size_step_y}]
dict for {index inst} $partitions {
  if {$index < 4} {
    set row $index
    set x $west_x
    set orientation MY
  } else {
    set row [expr {7 - $index}]
    set x $east_x
    set orientation R0
  }
  set y [expr {$south_y + (3 - $row) * $row_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
puts [format "MACROS spine from x = %.3f to %.3f um, channels %.2f um" \
  [expr {$west_x + $port_width}] $east_x [expr {$row_pitch - $port_height}]]
write_db $::env(OUTPUT_DB)

# WAKE-UP REGISTERS IN THE SPINE
# u_clock_control samples each port's AXI valid inputs (arvalid, awvalid,
# wvalid) to wake its clock. Left to the placer, these 24 registers went to
# the outer strips beside their input pins (run 12), 140 um across the
# partitions from the clock tree in the spine. Their clock then came up to
# 84 ps after the mean of the port registers (sign-off allows 62.5 ps), and
# hold repair strung buffers ahead of them that broke setup. They are pinned
# here in the spine, level with their partition's clk pin, while global
# placement runs, and released for legalization after it; the input nets
# cross to them through the channels instead.
set dbu [$block getDbUnitsPerMicron]
set west_edge 0
set east_edge inf
set clock_y [dict create]
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mcfe_port"} continue
  set box [$partition getBBox]
  if {[$partition getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  regexp {^u_port([0-7])$} [$partition getName] -> index
  lassign [[$partition findITerm clk] getAvgXY] -> pin_x pin_y
  dict set clock_y $index $pin_y
}
if {[dict size $clock_y] != 8} { error "found [dict size $clock_y] partitions, not 8" }
set centre [expr {($west_edge + $east_edge) / 2}]
set column [dict create ar -6.0 aw -3.0 w 3.0]
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_control/(ar|aw|w)valid_q\\?\[([0-7])\\?\]} [$inst getName] -> kind index]} continue
  set x [expr {round($centre + [dict get $column $kind] * $dbu)}]
  set y [expr {round([dict get $clock_y $index] - 4.32 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::pinned_cells $inst
}
if {[llength $::pinned_cells] != 24} {
  error "found [llength $::pinned_cells] AXI valid registers in u_clock_control, not 24"
}
puts "PLACE [llength $::pinned_cells] AXI valid registers pinned in the spine around x = [expr {$centre / double($dbu)}] um"

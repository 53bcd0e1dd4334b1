# ROOT CLOCK GATES
# Each partition's root gate stands in the spine beside the partition's clk
# pin, so the gated net is a stub and the top's tree reaches the gate where
# the partition's clock enters. An x4 gate drives the partition's root
# buffer and the stub.
set root_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.864 * $dbu)}]
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mcfe_port"} continue
  set clock_pin [$partition findITerm clk]
  set gate NULL
  foreach pin [[$clock_pin getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      set gate [$pin getInst]
    }
  }
  if {$gate eq "NULL"} { error "no clock gate drives [$partition getName]/clk" }
  $gate swapMaster $root_gate

  lassign [$clock_pin getAvgXY] -> pin_x pin_y
  set box [$partition getBBox]
  if {$pin_x >= [$box xMax]} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - [$root_gate getWidth]}]
  }
  $gate setLocation $x [expr {$pin_y - [$root_gate getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts "CTS [$gate getName] beside [$partition getName]/clk"
}
detailed_placement

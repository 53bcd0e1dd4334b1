read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# WEAK RING CLOCK DRIVERS
# The cell that drives each partition's ring_clk pin becomes an INVxp33,
# which has the same pins and gives about 190 ps of transition into the
# pin's 7 fF at TT.
set weak [[ord::get_db] findMaster INVxp33_ASAP7_75t_R]
set swapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcfe_port"} continue
  foreach pin [[[$inst findITerm ring_clk] getNet] getITerms] {
    if {![$pin isOutputSignal]} continue
    set driver [$pin getInst]
    if {[lsearch -exact $swapped $driver] >= 0} continue
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "[$inst getName]/ring_clk is driven by [[$driver getMaster] getName], not a buffer"
    }
    $driver swapMaster $weak
    lappend swapped $driver
  }
}
if {![llength $swapped]} { error "no ring_clk driver found" }
puts "[llength $swapped] ring_clk drivers swapped to INVxp33"
write_db $::env(BAD_DB)

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# SWAP TO SLVT
# Three standard cells in ten take their SLVT twin, which has the same
# footprint and pins.
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} continue
  if {[incr index] % 10 >= 3} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} { error "no SLVT twin of [$master getName]" }
  $inst swapMaster $twin
  incr swapped
}
puts "$swapped of $index standard cells swapped to SLVT"
write_db $::env(BAD_DB)

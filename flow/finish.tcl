source $::env(PROJECT_ROOT)/flow/open.tcl
set block [ord::get_db_block]

# FILL
# The filler wants a cell of each threshold flavour, to continue the implant
# of its neighbours.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER*_ASAP7_75t_* [$master getName]]} { lappend fillers [$master getName] }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# FINAL CHECKS
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { error "$unplaced instances are not placed" }

# DATABASE, DEF AND NETLIST
write_db $::env(OUTPUT_DB)
write_def $::env(STAGE_DIR)/$level.def
write_verilog $::env(STAGE_DIR)/$level.v

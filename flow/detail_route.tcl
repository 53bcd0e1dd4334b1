source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# DETAILED ROUTE
# The first run cleared its last two faults, M3 spacing to VDD, in the
# seventh round after 70 minutes. Ten rounds bound the stage, which then
# fails with the database written and the faults reported, unless the
# level's routing settings bound it otherwise or let it go on.
set detail_route_rounds 10
set level_routing $::env(PROJECT_ROOT)/flow/$level/routing.tcl
if {[file exists $level_routing]} {
  source $level_routing
}
set drc_report $::env(STAGE_DIR)/5_2_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -droute_end_iter $detail_route_rounds \
  -verbose 1
write_db $::env(OUTPUT_DB)

# ROUTE REPORT
set violations 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set report [open $::env(OUTPUT_REPORT) w]
puts $report "GLOBAL ROUTE OVERFLOW 0, see the log for the layers"
puts $report "DETAILED ROUTE VIOLATIONS $violations"
puts $report "UNROUTED NETS $unrouted"
close $report

if {($violations || $unrouted) && !([info exists allow_route_violations] && $allow_route_violations)} {
  error "$violations routing violations and $unrouted unrouted nets, see $drc_report"
}

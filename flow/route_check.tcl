source $::env(PROJECT_ROOT)/flow/open.tcl
set block [ord::get_db_block]

# ROUTER'S CHECKER OVER THE ROUTED BLOCK
# Detailed routing judges its own work region by region. Run 13's top came
# out of its last round with no violation, yet the router's checker, run
# afresh over the whole block, found an M4 corner spacing fault between two
# signal nets that the routing had left. The checker runs here once more on
# the routed database, and its markers go to the
# ECO stage, which routes their nets again; it runs on the ECO's result
# too, for the record. Some markers at the checker's own region edges are
# false; their nets are simply routed again as well. This stage judges
# nothing: it lists places for the ECO.
set report $::env(OUTPUT_REPORT)
file delete -force $report
drt::check_drc -output_file $report -marker_name route_check
set category [$block findMarkerCategory route_check]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {![file exists $report]} {
  # The checker writes no file when it finds nothing.
  set out [open $report w]
  close $out
}
set text [read [set in [open $report]]]
close $in
set listed [regexp -all -line {^\s*violation type:} $text]
if {$listed != $markers} {
  error "the checker made $markers markers and its report lists $listed"
}
puts "ROUTE CHECK $markers markers, see $report"

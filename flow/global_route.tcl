set ::env(CORNERS) "SS FF"
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
source $::env(PROJECT_ROOT)/flow/repair.tcl
set block [ord::get_db_block]

# CLOCK NETS
# The router takes its clock nets from the timer.
set ::clock_tree_built 1
set sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
read_sdc $sdc

# ROUTING LAYERS
# The kit's technology has no antenna rules, so no antenna repair runs.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use *_ASAP7_75t_SL
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set congestion_iterations 50
set repair_on_global_routes 1
set global_route_hold_margin 15
set level_routing $::env(PROJECT_ROOT)/flow/$level/routing.tcl
if {[file exists $level_routing]} {
  source $level_routing
}

# GLOBAL ROUTE
# Without -allow_congestion, global routing stops with an error on any
# overflow left after its congestion iterations. A level whose settings
# allow congestion goes on to detailed routing with it, for a first look at
# where the overflow lands.
set congestion_options {}
if {[info exists allow_route_congestion] && $allow_route_congestion} {
  set congestion_options -allow_congestion
}
pin_access
global_route \
  -congestion_iterations $congestion_iterations \
  -congestion_report_file $::env(STAGE_DIR)/5_1_congestion.rpt \
  -verbose \
  {*}$congestion_options

# REPAIR ON GLOBAL ROUTES
# Extracted clock arrivals at the port registers come later than the
# placement estimate, which broke hold on input ports after routing. Hold
# is repaired again here, with the routes' parasitics and a wider margin.
estimate_parasitics -global_routing
lift_test_constants
repair_design -slew_margin $slew_margin
restore_test_constants
if {$repair_on_global_routes} {
  repair_by_mode 5 $global_route_hold_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(STAGE_DIR)/5_1_congestion_repair.rpt \
  {*}$congestion_options
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ROUTE REPORT
sta::redirect_file_begin $::env(OUTPUT_REPORT)
puts "GLOBAL ROUTE after repair, func at SS and FF, global-route parasitics"
puts [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "WHS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_design_area
sta::redirect_file_end

write_db $::env(OUTPUT_DB)


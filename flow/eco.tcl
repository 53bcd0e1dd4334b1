source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# SLEW ON EXTRACTED WIRES
# Repair before routing judged slew on estimated wires, and a few long nets
# came out over the limit in sign-off's extraction, which charges every via
# cut. Their drivers are found here at SS from sign-off's own parasitics of
# this routed database.
read_spef $::env(PROJECT_ROOT)/build/signoff/$level/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $slew_text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}

# BUFFERED DRIVERS
# Each driver gets a buffer that takes over its loads. The buffer finds room
# in the free sites (fill comes later), and the driver and its neighbours
# keep their places, so fewer pins of untouched cells lose their access
# points than with a wider driver in place.
global_route -start_incremental
set resized {}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set net [get_full_name [get_nets -of_objects $output]]
  insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_eco -net_name ${net}_eco
  # insert_buffer may append a number to the name it is given, and in a
  # module of the netlist the name is the driver's local one
  set buffer NULL
  foreach candidate [$block getInsts] {
    if {[string match *[file tail $name]_eco* [$candidate getName]]} { set buffer $candidate }
  }
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend resized $inst $buffer
  puts "ECO $name ([[$inst getMaster] getName]) buffered by [$buffer getName]"
}

# LEGALIZATION AND WIRES
# Only the new buffers may move. The nets of drivers and buffers lose their
# wires and are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $resized {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental

# DETAILED ROUTE
# On a routed block the router can stop on a pin of an untouched cell that
# has no access point (DRT-1231). That pin's net loses its wire too, and the
# route is tried again, three times at most.
set drc_report $::env(STAGE_DIR)/5_5_eco_drc.rpt
set log $::env(STAGE_DIR)/5_5_eco.log
for {set attempt 1} {[catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]} {incr attempt} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $log]]
  if {$attempt > 3 || ![llength $pins]} { error $message }
  set pin_name [lindex $pins end]
  set pin [$block findITerm $pin_name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "$message on $pin_name, which the database does not know" }
  set wire [[$pin getNet] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "ECO route again without the wire of [[$pin getNet] getName]"
}
global_connect

write_db $::env(OUTPUT_DB)

set violations 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
if {$violations} {
  error "$violations routing violations after the ECO, see $drc_report"
}

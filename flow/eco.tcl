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

# STRONGER DRIVERS
# Each driver takes the strongest cell of its own function and threshold
# flavour, so its pins stay where the router expects a cell of that family.
global_route -start_incremental
set resized {}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(.+)$} $master -> function flavour]} {
    puts "ECO $name ($master) left as it is"
    continue
  }
  set strongest $master
  set widest [[$inst getMaster] getWidth]
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" [$candidate getName]]} continue
      if {[$candidate getWidth] > $widest} {
        set strongest [$candidate getName]
        set widest [$candidate getWidth]
      }
    }
  }
  # A driver that is already the strongest of its kind gets a buffer, which
  # takes over its loads.
  if {$strongest eq $master} {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set net [get_full_name [get_nets -of_objects $output]]
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_eco -net_name ${net}_eco
    set buffer [$block findInst ${name}_eco]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend resized $inst $buffer
    puts "ECO $name ($master) buffered by [$buffer getName]"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $strongest]
  lappend resized $inst
  puts "ECO $name $master -> $strongest"
}

# LEGALIZATION AND WIRES
# Only the resized cells may move. Their nets lose their wires and are
# routed again.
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
set drc_report $::env(STAGE_DIR)/5_5_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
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

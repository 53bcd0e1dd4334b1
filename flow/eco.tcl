source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]

# SLEW ON EXTRACTED WIRES
# Repair before routing judged slew on estimated wires, and a few long nets
# from x1 drivers came out over the limit once extracted. They are found here
# at SS on this database's own extraction, which read back from a SPEF gives
# sign-off's figures on these nets.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(STAGE_DIR)/5_5_eco.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc

# Pins over 300 ps, 20 ps under the limit, are reported against a tighter
# limit set here alone.
set slew_target 300.0
set_max_transition $slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $slew_text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
  }
}

proc worst_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return [sta::time_sta_ui $worst]
}

# LOWER THRESHOLD IN PLACE
# Each driver is swapped to the LVT cell of the same size. The two have the
# same pins and obstructions, so every routed wire stays and the extraction
# still holds. A driver that LVT does not bring under the target stops the
# stage, since a wider cell would need the router, which on this routed
# block started again from every guide and made new violations.
dict for {name net_name} $drivers {
  set inst [$block findInst $name]
  set old_master [[$inst getMaster] getName]
  set before [worst_slew $net_name]
  if {![regsub {_ASAP7_75t_R$} $old_master {_ASAP7_75t_L} new_master]} {
    error "$name ($old_master) drives $net_name at [format %.1f $before] ps and has no LVT twin"
  }
  replace_cell $name $new_master
  set after [worst_slew $net_name]
  puts [format "ECO %s %s -> %s, %s worst slew %.1f -> %.1f ps" $name $old_master $new_master $net_name $before $after]
  if {$after > $slew_target} {
    error "$name on $net_name still reads [format %.1f $after] ps in LVT"
  }
}
puts "ECO [dict size $drivers] drivers swapped, routing kept"

sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
if {[regexp {VIOLATED} $slew_text]} {
  error "pins still over $slew_target ps after the ECO:\n$slew_text"
}

global_connect
write_db $::env(OUTPUT_DB)

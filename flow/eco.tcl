source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]

# SLEW ON EXTRACTED WIRES
# Repair before routing judged slew on estimated wires, and a few long nets
# from x1 drivers came out over the limit once extracted. They are found here
# at SS on the routed timing report's extraction of this database, which
# gives sign-off's figures on these nets. Extraction is not run here, since
# it reorders the database's wires, and the GDS streamed from such a
# database lost nine of them.
read_spef [file dirname $::env(STAGE_DIR)]/route/5_3_timing_func_SS.spef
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
  return $worst
}

# LOWER THRESHOLD IN PLACE
# Each RVT driver is swapped to the LVT cell of the same size. The two have
# the same pins and obstructions, so every routed wire stays and the
# extraction still holds. A driver already in LVT is left while its net is
# under the 320 ps limit. One over the limit, or one that LVT does not bring
# under it, stops the stage, since a wider cell would need the router, which
# on this routed block started again from every guide and made new
# violations.
set slew_limit 320.0
set swapped 0
dict for {name net_name} $drivers {
  set inst [$block findInst $name]
  set old_master [[$inst getMaster] getName]
  set before [worst_slew $net_name]
  if {![regsub {_ASAP7_75t_R$} $old_master {_ASAP7_75t_L} new_master]} {
    if {$before > $slew_limit} {
      error "$name ($old_master) drives $net_name at [format %.1f $before] ps and has no LVT twin"
    }
    puts [format "ECO %s (%s) left, %s at %.1f ps" $name $old_master $net_name $before]
    continue
  }
  replace_cell $name $new_master
  incr swapped
  set after [worst_slew $net_name]
  puts [format "ECO %s %s -> %s, %s worst slew %.1f -> %.1f ps" $name $old_master $new_master $net_name $before $after]
}
puts "ECO $swapped drivers swapped, routing kept"

set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
if {[regexp {VIOLATED} $slew_text]} {
  error "pins still over $slew_limit ps after the ECO:\n$slew_text"
}

global_connect
write_db $::env(OUTPUT_DB)

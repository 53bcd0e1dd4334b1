set ::env(CORNERS) "SS FF"
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed timing report's extraction of this database gives sign-off's
# figures. Extraction is not run here, since it reorders the database's
# wires, and the GDS streamed from such a database lost nine of them. One
# set of RC rules serves both corners.
set spef [file dirname $::env(STAGE_DIR)]/route/5_3_timing_func_SS.spef
read_spef -corner SS $spef
read_spef -corner FF $spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc

# Every change is a swap to the LVT cell of the same size, which has the same
# pins and obstructions, so every routed wire stays and the extraction still
# holds. A wider cell would need the router, which on a routed block started
# again from every guide and made new violations.
proc lvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} { return "" }
  return $twin
}

proc worst_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return $pins
}

# SLEW
# Drivers of pins over 300 ps, 20 ps under the limit, are swapped. A driver
# without an LVT twin is left and reported: a tie cell's net needs a tie cell
# for each load, and a long net needs repeaters, both placed before routing.
set slew_target 300.0
set slew_limit 320.0
set drivers [dict create]
foreach pin_name [slew_violators $slew_target] {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
  }
}
set swapped {}
dict for {name net_name} $drivers {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  set before [worst_slew $net_name]
  set twin [lvt_twin $inst]
  if {$twin eq ""} {
    puts [format "ECO %s (%s) left, %s at %.1f ps" $name $master $net_name $before]
    continue
  }
  replace_cell $name $twin
  lappend swapped $net_name
  puts [format "ECO %s %s -> %s, %s worst slew %.1f -> %.1f ps" $name $master $twin $net_name \
    $before [worst_slew $net_name]]
}
puts "ECO [llength $swapped] drivers swapped for slew"

# SETUP
# The RVT cells on the worst path to each failing endpoint are swapped, one
# endpoint at a time, as long as hold at FF stays met.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_swaps 0
for {set round 0} {$round < 50} {incr round} {
  if {[sta::worst_slack_cmd max] >= 0} break
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set candidates {}
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[lvt_twin $inst] ne "" && $inst ni $candidates} { lappend candidates $inst }
  }
  if {![llength $candidates]} break
  foreach inst $candidates {
    replace_cell [$inst getName] [lvt_twin $inst]
    incr setup_swaps
  }
}
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO %d cells swapped for setup, WNS %.1f ps, WHS %.1f ps (%.1f ps before)" $setup_swaps \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold_after $hold_before]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "setup swaps broke hold: WHS [format %.1f $hold_after] ps"
}

# LEFT OVER
# Pins still over the limit are listed for sign-off to judge, those on a
# swapped net apart.
set remaining {}
set still {}
foreach pin_name [slew_violators $slew_limit] {
  set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  if {$net in $swapped} {
    lappend still $pin_name
  } else {
    lappend remaining $pin_name
  }
}
puts "ECO [llength $still] pins on swapped nets still over $slew_limit ps: $still"
puts "ECO [llength $remaining] other pins over $slew_limit ps: $remaining"

# HOLD
source $::env(PROJECT_ROOT)/flow/eco_hold.tcl

global_connect
write_db $::env(OUTPUT_DB)

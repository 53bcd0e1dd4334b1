source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
  }
  if {![llength $names]} { error "no port matches $patterns" }
  return $names
}

# SPINE CENTRE FROM THE PLACED PARTITIONS
set west_edge 0.0
set east_edge $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcfe_port"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
  }
}
set centre [expr {($west_edge + $east_edge) / 2}]
set spine_band [format "%.3f-%.3f" [expr {$centre - $pin_band}] [expr {$centre + $pin_band}]]

# AXI PORTS BESIDE THEIR PARTITIONS
foreach inst [$block getInsts] {
  if {![regexp {^u_port([0-7])$} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  set edge [expr {$index < 4 ? "left" : "right"}]
  set_io_pin_constraint -pin_names [port_names axi${index}_*] \
    -region [format "%s:%.3f-%.3f" $edge [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# SOUTH AT THE SPINE: DRAM CONTROLLER, CORE CLOCK AND RESET
place_pin -pin_name clk -layer M5 -location [list $centre 0.048] -pin_size {0.024 0.096}
set_io_pin_constraint -pin_names [port_names {dram_* rst_n}] -region bottom:$spine_band

# NORTH AT THE SPINE: RING, SCAN AND TEST
place_pin -pin_name ring_clk -layer M5 -location [list $centre [expr {$die_height - 0.048}]] -pin_size {0.024 0.096}
set_io_pin_constraint -pin_names [port_names {ring_in_* ring_out_* ring_rst_n scan_* test_mode}] -region top:$spine_band

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
write_db $::env(OUTPUT_DB)

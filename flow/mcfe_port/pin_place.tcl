source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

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

proc west_band {patterns low high} {
  global height
  set_io_pin_constraint -pin_names [port_names $patterns] \
    -region [format "left:%.3f-%.3f" [expr {$low * $height}] [expr {$high * $height}]]
}

# EAST EDGE: AXI
set_io_pin_constraint -pin_names [port_names {axi_*}] -region right:*

# WEST EDGE, NORTH TO SOUTH
# Test and ring pins lead, as the ring and scan run down the spine from the
# north; write data leaves beside the write buffer and read data enters beside
# the read buffer; the link sits at the command queue and selector.
west_band {ring_in_* ring_out_* scan_* test_mode clk_req} 0.82 1.00
west_band {wd_*} 0.54 0.82
west_band {rst_n ring_rst_n} 0.46 0.54
west_band {req_* gnt_* orow_* bist_* port_enable sleep_* port_idle} 0.30 0.46
west_band {rd_*} 0.00 0.30

# CLOCK PINS AT THE MIDDLE OF THE SPINE SIDE
# place_pin takes the location as given, and a pin off the M4 track grid has
# no access point from the top's router, so each is put on the track nearest
# ten tracks either side of the middle.
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
proc nearest_track {tracks target} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} { set best $track }
  }
  return $best
}
set clk_y [nearest_track $m4_tracks [expr {round(($height / 2 - 0.48) * $dbu)}]]
set ring_clk_y [nearest_track $m4_tracks [expr {round(($height / 2 + 0.48) * $dbu)}]]
place_pin -pin_name clk -layer M4 -location [list 0.048 [expr {double($clk_y) / $dbu}]] -pin_size {0.096 0.024}
place_pin -pin_name ring_clk -layer M4 -location [list 0.048 [expr {double($ring_clk_y) / $dbu}]] -pin_size {0.096 0.024}

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
write_db $::env(OUTPUT_DB)

read_db $::env(DATABASE)

# A placement picture leaves the signal and clock wires out, so that the
# cells' density shows.
set wires [expr {[info exists ::env(PICTURE_WIRES)] ? $::env(PICTURE_WIRES) : 1}]
gui::show "
  gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  if {!$wires} {
    gui::set_display_controls {Nets/Signal} visible false
    gui::set_display_controls {Nets/Clock} visible false
  }
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
  exit
" false

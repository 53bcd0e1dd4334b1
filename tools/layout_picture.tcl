read_db $::env(DATABASE)
gui::show "
  gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
  exit
" false

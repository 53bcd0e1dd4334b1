# REPEATERS BACK TO REPAIR
# The output nets of the placement plan's read-data and scan feed buffers
# were kept from the placer's repair. From the tree on, repair may buffer
# them again.
set released 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || ![regexp {^(rd|scan_feed)_\S+_net$} [$net getName]]} continue
  $net setDoNotTouch 0
  incr released
}
if {$released == 0} { error "no net of the placement plan's repeaters was held" }
puts "CTS $released repeater nets of the placement plan released to repair"
estimate_parasitics -placement

# PARTITION INPUT TRANSITIONS
set transition_limit 320.0   ;# ps, the SDC's limit on the design
foreach {group pattern} {rd_data rd_data* rd_slot rd_slot* rd_last rd_last rd_valid rd_valid scan_in scan_in*} {
  set worst 0
  set worst_pin ""
  set over 0
  set pins [get_pins u_port*/$pattern]
  foreach pin $pins {
    set transition [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$transition > $transition_limit} { incr over }
    if {$transition > $worst} {
      set worst $transition
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "CTS %-8s worst transition %.1f ps at %s, %d of %d pins over %.0f ps" \
    $group $worst $worst_pin $over [llength $pins] $transition_limit]
}

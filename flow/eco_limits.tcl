source $::env(PROJECT_ROOT)/flow/open.tcl

# PARASITICS
# The ECO's database is extracted here, in a session of its own, since an
# extraction reorders the wires of the database it runs on.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(OUTPUT_REPORT)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
set_max_transition 320 [current_design]

# A test case may spoil the layout here, to show that the check fails.
if {[info exists ::env(ECO_LIMITS_CASE)] && $::env(ECO_LIMITS_CASE) ne ""} {
  source $::env(ECO_LIMITS_CASE)
}

# SIGN-OFF LIMITS
# Transition, capacitance, setup and hold in func at this corner. Any miss
# fails the stage, with its pins.
proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend pins "$pin $slack"
    }
  }
  return $pins
}

set failures {}
set lines [list "LIMITS func $corner, extracted wires"]
foreach {check name} {-max_slew transition -max_capacitance capacitance} {
  set pins [violators $check]
  lappend lines "LIMITS $name: [llength $pins] pins over"
  foreach pin [lrange $pins 0 19] {
    lappend lines "  $pin"
  }
  if {[llength $pins]} { lappend failures "$name on [llength $pins] pins" }
}
foreach {min_max name} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  lappend lines [format "LIMITS %s: worst slack %.1f ps" $name $slack]
  if {$slack < 0} {
    sta::redirect_string_begin
    report_checks -path_delay $min_max -group_path_count 5 -format end
    lappend lines [sta::redirect_string_end]
    lappend failures [format "%s %.1f ps" $name $slack]
  }
}
set report [open $::env(OUTPUT_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $failures]} {
  error "the ECO leaves sign-off limits broken at $corner: [join $failures {, }]"
}

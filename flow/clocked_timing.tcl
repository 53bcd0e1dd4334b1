source $::env(PROJECT_ROOT)/flow/open.tcl
set mode $::env(SIGNOFF_MODE)
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted. Before routing, wires are estimated from
# placement, clock wires on M5 as the tree was built. Either comes before the
# SDC, whose port delays are taken from the clock arrivals as it is read.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extraction lands in the database only, and the timer reads it from a SPEF.
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(OUTPUT_REPORT)].spef
  write_spef $spef
  read_spef $spef
  set wires "extracted wires"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated wires"
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc

# UNCONSTRAINED ENDPOINTS
# In shift, a clock gate with its test enable held high passes no edge in
# the timer, so the registers behind the gates read as unclocked; sign-off
# times them. Any other unconstrained endpoint is a fault.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained {}
set unreached {}
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set endpoint [sta::find_pin $name]
  set reached [expr {$endpoint eq "NULL" || [llength [find_timing_paths -to $endpoint -unconstrained -path_delay max]]}]
  if {!$reached && $mode eq "shift"} {
    lappend unreached $name
  } else {
    lappend unconstrained $name
  }
}

# SLACK
set report $::env(OUTPUT_REPORT)
sta::redirect_file_begin $report
puts "MODE $mode CORNER $corner propagated clocks, $wires"
puts [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "WHS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "THS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts "UNCONSTRAINED [llength $unconstrained]"
foreach name [lrange $unconstrained 0 49] { puts "  $name" }
puts "UNREACHED [llength $unreached]"

report_checks -path_delay max -from [get_ports scan_in*] -format end
report_checks -path_delay max -to [get_ports scan_out*] -format end

# The SDC gives the scan ports the 4 ns of shift in every mode, which the
# 1.25 ns clock of func and mbist cannot meet. Setup without those paths is
# given as well, and the worst paths below are the others.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
puts [format "WNS %.1f ps without scan port setup" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "TNS %.1f ps without scan port setup" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# CLOCKS
# Arrivals at the register clock pins, macros included and clock gates left
# out, as sign-off measures them.
dict for {clock pins} [::clock_arrival::latencies] {
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "CLOCK %s %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}
report_clock_skew
report_clock_skew -hold
report_clock_latency

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints in $mode, see $report"
}

source $::env(PROJECT_ROOT)/flow/open.tcl
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
estimate_parasitics -placement
set report $::env(OUTPUT_REPORT)

# UNCONSTRAINED ENDPOINTS
# The chains are stitched after placement, so an open SI pin and a scan port
# that no path reaches yet are no fault. In shift, OpenSTA passes no clock
# edge through a clock gate whose test enable is held at 1, so the registers
# behind the root gates read as unreached; sign-off times them. Any other
# unconstrained endpoint is a fault.
set open_scan_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs [string map {\\ ""} [$inst getName]]/SI 1
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained {}
set unreached {}
foreach line [split $setup_text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || [dict exists $open_scan_inputs $name]} continue
  set endpoint [sta::find_pin $name]
  set reached [expr {$endpoint eq "NULL" || [llength [find_timing_paths -to $endpoint -unconstrained -path_delay max]]}]
  if {!$reached && ($mode eq "shift" || [regexp {^scan_(in|out)\[} $name])} {
    lappend unreached $name
  } else {
    lappend unconstrained $name
  }
}

# SLACK
sta::redirect_file_begin $report
puts "MODE $mode CORNER $corner placed, ideal clocks, estimated wires"
puts [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "WHS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "UNCONSTRAINED [llength $unconstrained]"
foreach name [lrange $unconstrained 0 49] { puts "  $name" }
puts "UNREACHED [llength $unreached]"
foreach name [lrange $unreached 0 49] { puts "  $name" }

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# SELECTOR PATH TO THE COMMAND QUEUE READ ADDRESS
set queue_address {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]] {
  if {[string match raddr_in* [get_property $pin lib_pin_name]]} { lappend queue_address $pin }
}
if {[llength $queue_address]} {
  report_checks -path_delay max -to $queue_address -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end

# BIST SELECT POLARITY
# The case analysis on the select register must leave the macros on their
# functional inputs in func and on the BIST bus in mbist. Whether the collar
# reaches the queue's read address tells which.
if {$mode in {func mbist} && [llength $queue_address]} {
  set collar {}
  foreach register [all_registers -cells] {
    if {[string match u_bist_collar/* [get_full_name $register]]} { lappend collar $register }
  }
  set bist_paths [llength [find_timing_paths -from $collar -to $queue_address -path_delay max]]
  set want [expr {$mode eq "mbist"}]
  if {($bist_paths > 0) != $want} {
    error "in $mode the BIST bus [expr {$want ? "does not reach" : "reaches"}] the command queue read address"
  }
}

if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints in $mode, see $report"
}

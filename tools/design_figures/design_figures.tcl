if {[catch {

if {![file isfile $::env(INPUT_DB)]} { error "missing database '$::env(INPUT_DB)'" }
source $::env(PROJECT_ROOT)/flow/open.tcl
set block [ord::get_db_block]
set wires $::env(FIGURES_WIRES)
set report $::env(FIGURES_REPORT)
set out [open $report w]
set slvt_limit 25.0

proc um {length} { expr {double($length) / [$::block getDbUnitsPerMicron]} }
proc um2 {box} { expr {[um [$box dx]] * [um [$box dy]]} }

# INSTANCES
# Physical-only masters (taps, fillers, decaps) have supply pins alone.
set count [dict create L 0 R 0 SL 0 other 0]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
    continue
  }
  if {![string match CORE* $type]} { error "[$inst getName] is of master [$master getName], type $type" }
  if {$type eq "CORE_WELLTAP"} {
    dict set area taps [expr {[dict get $area taps] + $size}]
    continue
  }
  set signals 0
  foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
  if {!$signals} continue
  dict set area cells [expr {[dict get $area cells] + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr count $flavour
  } else {
    dict incr count other
  }
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {!$cells} { error "no standard cell in $::env(INPUT_DB)" }
set slvt_share [expr {100.0 * [dict get $count SL] / $cells}]

if {$::env(FIGURES_LAYOUT)} {
  puts $out "THRESHOLD VOLTAGE FLAVOURS OF $level (standard cells, taps, fillers and macros left out)"
  puts $out [format "%-8s %8s %8s" flavour cells share]
  foreach {flavour name} {L LVT R RVT SL SLVT other other} {
    puts $out [format "%-8s %8d %7.1f%%" $name [dict get $count $flavour] [expr {100.0 * [dict get $count $flavour] / $cells}]]
  }
  puts $out [format "%-8s %8d" all $cells]
  puts $out [format "SLVT share %.1f%% against a limit of %.0f%%" $slvt_share $slvt_limit]

  # OUTLINES
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set used [tcl::mathop::+ {*}[dict values $area]]
  puts $out ""
  puts $out "AREA OF $level"
  puts $out [format "core %.2f x %.2f um, %.0f um2" [um [$core dx]] [um [$core dy]] [um2 $core]]
  puts $out [format "die %.2f x %.2f um, %.0f um2" [um [$die dx]] [um [$die dy]] [um2 $die]]
  puts $out [format "cells %.0f um2, taps %.0f um2, macros %.0f um2" \
    [dict get $area cells] [dict get $area taps] [dict get $area macros]]
  puts $out [format "utilization %.1f%% of the core" [expr {100.0 * $used / [um2 $core]}]]
}

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$wires eq "extracted"} {
  if {!$routed} { error "$::env(INPUT_DB) has no routed net to extract" }
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # The extraction stays in the database, where the timer does not look, so
  # it is written out and read back. Without this every net was timed with
  # its pin loads alone.
  set spef [file rootname $report].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {$wires eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  error "FIGURES_WIRES is '$wires', not extracted or placement"
}

# CLOCK ARRIVALS
# The func constraints give the clocks, propagated, and the case analysis.
# Derates are removed, so the arrivals are nominal. all_registers leaves the
# clock gates out and keeps the macros' clock pins.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
unset_timing_derate
sta::worst_slack_cmd max   ;# starts the search whose arrivals are read below

proc active_transition {vertex} {
  set transition ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} { set transition [[lindex [$edge timing_arcs] 0] from_edge_name] }
  }
  $edges finish
  return $transition
}

set arrivals {}
set sinks {}
set skipped {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set transition [active_transition $vertex]
  if {$transition eq ""} {
    lappend skipped [get_full_name $pin]
    continue
  }
  set latest {}
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark propagation]} continue
    if {$propagation ne "prop"} { error "clock $clock is not propagated at [get_full_name $pin]" }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} { dict set latest $clock $time }
  }
  $paths finish
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  set kind [expr {[$master isBlock] ? "macros" : "registers"}]
  dict for {clock time} $latest {
    dict lappend arrivals $clock [sta::time_sta_ui $time]
    dict update sinks $clock counts { dict incr counts $kind }
  }
}

puts $out ""
puts $out "CLOCK INSERTION DELAY OF $level AT $corner ($wires wires, no derates)"
puts $out [format "%-10s %9s %6s %8s %8s %8s %8s" clock registers macros "min ps" "mean ps" "max ps" "skew ps"]
if {![dict size $arrivals]} { error "no register clock pin is reached by a clock" }
dict for {clock times} $arrivals {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set counts [dict merge {registers 0 macros 0} [dict get $sinks $clock]]
  puts $out [format "%-10s %9d %6d %8.1f %8.1f %8.1f %8.1f" $clock [dict get $counts registers] \
    [dict get $counts macros] $low $mean $high [expr {$high - $low}]]
}
if {[llength $skipped]} {
  puts $out "[llength $skipped] register clock pins without a clock-to-output arc, left out: [lrange $skipped 0 9]"
}

# PARTITION CLOCK PINS
# A partition's clk and ring_clk pins belong to no register, so the register
# clock slew limit of 60 ps at TT is applied to them here. Every block other
# than the SRAMs is a partition, and its clock pins are those its timing view
# marks as clocks.
set clock_pin_limit 60.0
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeregfile* [$master getName]]} continue
  foreach pin [get_pins [$inst getName]/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property [$pin liberty_port] is_clock]} { lappend partition_pins $pin }
  }
}
set slow_pins {}
if {[llength $partition_pins]} {
  puts $out ""
  puts $out "PARTITION CLOCK PIN TRANSITION OF $level AT $corner ($wires wires)"
  puts $out [format "%-20s %8s" pin ps]
  set rows {}
  foreach pin $partition_pins {
    lappend rows [list [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
  }
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $out [format "%-20s %8.1f" {*}$row]
    if {[lindex $row 1] > $clock_pin_limit} { lappend slow_pins $row }
  }
  if {$corner eq "TT"} {
    puts $out [format "limit %.0f ps at TT" $clock_pin_limit]
  } else {
    puts $out "judged at TT only"
  }
}

# VERDICT
set faults {}
if {$corner eq "TT" && [llength $slow_pins]} {
  set worst [lindex [lsort -real -decreasing -index 1 $slow_pins] 0]
  lappend faults [format "%d partition clock pins over %.0f ps, worst %s %.1f ps" \
    [llength $slow_pins] $clock_pin_limit {*}$worst]
}
if {$::env(FIGURES_LAYOUT) && [llength $partition_pins] && "TT" ni $::env(FIGURES_CORNERS)} {
  lappend faults "partition clock pins not judged, no TT session"
}
if {$slvt_share > $slvt_limit} { lappend faults [format "SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_limit] }
if {$wires ne "extracted"} { lappend faults "clock figures on $wires wires, not extracted" }
puts $out [expr {[llength $faults] ? "RESULT FAIL: [join $faults {, }]" : "RESULT PASS"}]
close $out

} message]} {
  puts "Error: $message"
  exit 1
}

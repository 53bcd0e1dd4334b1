set ::env(CORNERS) "SS FF"
source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
source $::env(PROJECT_ROOT)/flow/repair.tcl
set block [ord::get_db_block]
set sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
read_sdc $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use *_ASAP7_75t_SL

# SRAM CLOCK PINS OFF THE TREE
# The tree builder balances macro clock pins on a tree of their own, which
# clocks them well apart from their registers. An SRAM clock pin that shares
# its net with registers is taken off before the tree is built and joined to
# a leaf of the register tree afterwards. Pins behind their own clock gate
# stay, since the gate is a sink of the register tree.
set detached {}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
  set macro [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![string match fakeregfile* [[$macro getMaster] getName]]} continue
  set clock_pin [sta::sta_to_db_pin $pin]
  set net [$clock_pin getNet]
  if {[llength [$net getITerms]] <= 2} continue
  lappend detached $clock_pin $net
  $clock_pin disconnect
}

# LEVEL CLOCK PLAN
set clock_plan $::env(PROJECT_ROOT)/flow/$level/clock_plan.tcl
if {[file exists $clock_plan]} {
  source $clock_plan
}

# CLOCK TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM CLOCK PINS ON THE REGISTER TREE
# The leaves are the buffer outputs below the old net, up to the first clock
# gate, that drive register clock pins. Each pin joins the nearest leaf.
foreach {clock_pin root} $detached {
  lassign [$clock_pin getAvgXY] -> pin_x pin_y
  set nets [list $root]
  set best NULL
  set best_distance inf
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[dict exists $register_clock_pins $load]} {
        set leaf 1
      }
    }
    if {!$leaf || $net eq $root} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] -> x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} { error "no register leaf below [$root getName]" }
  $clock_pin connect $best
  puts "CTS [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName] on leaf [$best getName]"
}

# SRAM CLOCK GATES
# A gate that clocks an SRAM alone has no tree below it, and an ICGx1 misses
# the 320 ps slew limit into the macro's 25 fF clock pin.
set stronger_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach clock_pin [$inst getITerms] {
    if {[[$clock_pin getMTerm] getSigType] ne "CLOCK"} continue
    foreach driver [[$clock_pin getNet] getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICGx1_* [[$gate getMaster] getName]]} {
        $gate swapMaster $stronger_gate
      }
    }
  }
}

# CONSTRAINTS WITH THE TREE
# Port delays now count from the mean clock arrival at the registers, so the
# SDC is read again once the tree has wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
if {[info procs clock_plan_after_tree] ne ""} {
  clock_plan_after_tree
}

# SCAN BUFFERS
source $::env(PROJECT_ROOT)/flow/scan_buffers.tcl

# ELECTRICAL REPAIR
# The SDC is read once more after repair_design, with the test constants
# back.
lift_test_constants
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
read_sdc $sdc
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_by_mode 10 10

# DETAILED PLACEMENT
# No optimize_mirroring: from one database and key it broke ties
# differently in two runs, flipping chained clock buffers at the top (runs
# 26 and 27) and a hold buffer in the partition (the tree stage of run 28
# against run 25's). Detailed placement's orientations stand.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(OUTPUT_DB)

# TREE AND REPAIR REPORT
set report $::env(OUTPUT_REPORT)
sta::redirect_file_begin $report
puts "MODE func, propagated clocks, placement parasitics, corners SS and FF"
puts [format "WNS %.1f ps TNS %.1f ps WHS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_clock_skew
report_clock_skew -hold
report_clock_latency

set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set cells 0
set slvt 0
set clock_buffers 0
dict for {master count} $masters {
  if {[string match TAPCELL* $master] || [string match fakeregfile* $master]} continue
  incr cells $count
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt $count }
}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
}
puts "CELLS $cells standard cells without taps, $clock_buffers clock buffers"
puts [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
# With two corners loaded, report_check_types has stopped on a Tcl error in
# its own code. The electrical limits are judged at sign-off, so the error is
# printed here and the stage goes on.
if {[catch {report_check_types -max_slew -max_capacitance -max_fanout -violators} message]} {
  puts "report_check_types failed: $message"
}
sta::redirect_file_end

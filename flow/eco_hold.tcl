set block [ord::get_db_block]

proc slack_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc hold_violators {} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  return [llength [lsort -unique $endpoints]]
}

# Pins of each signal net, by name
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

# ROUTING FAULTS
# Where a level runs the router's checker over its routed block (the top's
# 5_4_check stage), each signal net that a marker names loses its wire here
# and is routed again with the hold buffers' nets.
set check_report [file dirname $::env(STAGE_DIR)]/route/5_4_check.rpt
set marker_nets {}
set marker_boxes {}
if {[file exists $check_report]} {
  set in [open $check_report]
  set text [read $in]
  close $in
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "the route check names net $name, which this block lacks" }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {$net ni $marker_nets} { lappend marker_nets $net }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend marker_boxes [list $x1 $y1 $x2 $y2]
    }
  }
  puts "ECO route check: [llength $marker_boxes] markers name [llength $marker_nets] signal nets"
}

# BEFORE
set hold_before [slack_ps min]
set setup_before [slack_ps max]
set hold_margin 10

# PORT PATHS UNDER THE MARGIN
# A port's budget is timed from the register whose clock arrives nearest the
# mean of the level's registers. At a level that holds partitions, flat
# timing adds the partitions' registers to that mean: in run 32 the
# reference came 10.2 ps earlier at SS, and a scan input of the top that
# sign-off read at +9.3 ps read -1.0 ps flat. There, every pin that an input
# port reaches under 15 ps of hold is taken too, whether or not the level
# misses hold.
set port_margin 15
set port_ends {}
if {[llength [get_cells -quiet -filter "ref_name == mcfe_port" *]]} {
  foreach path [find_timing_paths -path_delay min -slack_max $port_margin -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} continue
    lappend port_ends [get_full_name [get_property $path endpoint]]
  }
}
set port_ends [lsort -unique $port_ends]
puts "ECO [llength $port_ends] endpoints reached from input ports under $port_margin ps of hold"

if {$hold_before >= 0 && ![llength $marker_nets] && ![llength $port_ends]} {
  puts [format "ECO hold met, WHS %.1f ps, WNS %.1f ps at SS and FF: no hold buffers added" \
    $hold_before $setup_before]
  return
}
set hold_violators_before [hold_violators]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]
set wired_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { dict set wired_before [$net getName] 1 }
}

# INCREMENTAL GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# HOLD REPAIR
# As in repair.tcl, scan_en is freed so that the shift paths into SI are
# repaired too, and its own paths are left out of hold. The margin covers the
# new wires, which the timer sees only once the block is extracted again.
set_dont_use *_ASAP7_75t_SL
if {$hold_before < 0} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
}

# HOLD LEFT BY REPAIR
# repair_timing leaves an endpoint when a buffer on its net would cost
# another load its setup (RSZ-0064): in run 17 the AXI valid pins of a
# partition, whose nets also reach the wake-up registers in the spine. Such a
# partition input gets an LVT buffer of its own, in front of that pin alone.
# An RVT BUFx2 there gave 16.6 ps of hold at FF but took 39 ps of setup at
# SS, from a pin with 41.9 ps; the LVT one gave 14.0 ps and took 30.4 ps. A
# pin under zero gets it while its setup keeps 30 ps, and a pin above zero
# but under the margin while its setup keeps 40 ps: on u_port7's awvalid
# pin, with 31 ps, it left 0.9 ps. Pins under the margin are taken, not only
# those under zero: in run 19 repair left axi7_wvalid at +0.8 ps through the
# views, and flat timing, with the partition's own netlist and derates, read
# -0.4 ps there. The timer's path ends go stale once the netlist changes, so
# the pins are named first.
set pin_buffer BUFx2_ASAP7_75t_L
set pin_buffer_setup 40.0
set pin_buffers 0
set left_pins {}
if {$hold_before < 0} {
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { lappend left_pins $name }
  }
}
foreach name $left_pins {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] -> x y
  set dbu [$block getDbUnitsPerMicron]
  for {set count 0} {$count < 3} {incr count} {
    set hold [get_property [get_pins $name] slack_min]
    set setup [get_property [get_pins $name] slack_max]
    if {$hold >= $hold_margin || $setup < ($hold < 0 ? 30.0 : $pin_buffer_setup)} break
    insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_pin_[incr pin_buffers]
  }
  puts [format "ECO %s: %d pin buffers, hold %.1f ps, setup %.1f ps" $name $count \
    [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
}

# A pin still under the margin, whose setup cannot pay for a buffer, has the
# top's driver of its net swapped to the next slower threshold of the same
# size (SLVT to LVT, LVT to RVT), which keeps its pins, footprint and wires,
# while every path through that driver keeps 15 ps of setup. In run 19
# axi7_wvalid's driver was an SLVT BUFx6f and its pin had 29 ps of setup.
proc slower_twin {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} { return [string range $master 0 end-[string length $from]]$to }
  }
  return ""
}
set vt_swapped [dict create]
foreach name [lsort -unique [concat $left_pins $port_ends]] {
  set swaps 0
  set margin [expr {$name in $port_ends ? $port_margin : $hold_margin}]
  while {[get_property [get_pins $name] slack_min] < $margin} {
    set net [get_nets -of_objects [get_pins $name]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set driver_name [get_full_name $drivers]
    set cell [get_cells -of_objects $drivers]
    set cell_name [get_full_name $cell]
    set driver_inst [sta::sta_to_db_inst $cell]
    if {[[$driver_inst getMaster] isBlock]} break
    set master [[$driver_inst getMaster] getName]
    set twin [slower_twin $master]
    if {$twin eq ""} break
    replace_cell $cell_name $twin
    if {[get_property [get_pins $driver_name] slack_max] < 15.0} {
      replace_cell $cell_name $master
      break
    }
    dict set vt_swapped [$driver_inst getName] $twin
    incr swaps
  }
  if {$swaps} {
    puts [format "ECO %s: %d threshold steps on its driver, hold %.1f ps, setup %.1f ps" $name $swaps \
      [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
  }
}
puts "ECO [dict size $vt_swapped] drivers of partition pins and port paths swapped to a slower threshold for hold"

# NEW CELLS
set buffers {}
set buffer_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    lappend buffers $inst
    dict incr buffer_masters $master
  } elseif {[dict get $masters_before $name] ne $master && ![dict exists $vt_swapped $name]} {
    error "hold repair resized $name, which the ECO cannot place"
  }
}
if {[dict size $masters_before] + [llength $buffers] != [llength [$block getInsts]]} {
  error "hold repair removed instances"
}

# PLACEMENT
# New buffers only
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $buffers || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# CHANGED NETS
# repair_timing already drops the wire of each net it changes on a routed
# block; any left are destroyed here.
set pins_after [net_pins $block]
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} { error "hold repair removed net $name" }
}
set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed [$block findNet $name]
  }
}
set destroyed 0
foreach net $changed {
  destroy_wire $net
  if {[dict exists $wired_before [$net getName]]} { incr destroyed }
}
set rerouted 0
foreach net $marker_nets {
  if {$net in $changed} continue
  incr rerouted [destroy_wire $net]
}
incr destroyed $rerouted

# DETAILED ROUTE
# The router keeps the wires it reads, bar the few it moves to clear a
# violation beside a new route, and routes the nets left without one. Its
# first two rounds still visit the whole block, some 17 minutes each on 4
# threads, with a peak of 17 GB. Clock nets lose their spacing rule while it
# runs: read back, their tapered pin wires look too close to the rails, which
# gave some 330 false violations that two rounds did not clear. The router
# rewrites those nets without their taper marks either way; the rule only
# doubles spacing, so their shapes stay the same.
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  lappend rule_nets [list $net $rule]
  $net setNonDefaultRule NULL
}

# An ECO route can stop on a pin without an access point (DRT-1231) of a net
# the ECO did not touch, whose access the new cells changed. That net's wire
# is destroyed and the route run again. The stage's thread count is pinned,
# so that a rerun routes the same wires.
set drc_report $::env(STAGE_DIR)/5_5_eco_hold_drc.rpt
file delete -force $drc_report
set detail_route_rounds 5
set reroutes 0
while 1 {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $drc_report \
      -drc_report_iter_step 5 \
      -droute_end_iter $detail_route_rounds \
      -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$message ne "DRT-1231" || [incr reroutes] > 2} {
    error "detailed route failed: $message"
  }
  # Nets named in the failure
  set pin_nets {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
    foreach word [split $line] {
      set word [string trim $word ".,:()"]
      set slash [string last / $word]
      set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
      set net NULL
      if {$slash > 0 && $inst ne "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      } elseif {[regexp {[/_0-9]} $word]} {
        # Plain words are skipped: the block has a net named "net".
        set net [$block findNet $word]
      }
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $pin_nets} { lappend pin_nets $net }
    }
  }
  if {![llength $pin_nets]} {
    error "DRT-1231 names no net of this block"
  }
  foreach net $pin_nets {
    incr destroyed [destroy_wire $net]
  }
  puts "ECO DRT-1231 on [llength $pin_nets] untouched nets, wires destroyed, routing again"
}
# Spacing rules back
foreach pair $rule_nets {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}

# ROUTE CHECK
set violations 0
if {[file exists $drc_report]} {
  set drc [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# REPORT
set hold_after [slack_ps min]
set setup_after [slack_ps max]
puts "ECO [llength $buffers] hold buffers added ([join [dict keys $buffer_masters] {, }]),\
  [llength $changed] nets made or changed, $destroyed routed wires destroyed, $reroutes reroutes"
puts [format "ECO WHS %.1f ps before on %d endpoints, %.1f ps after on %d, SS and FF" \
  $hold_before $hold_violators_before $hold_after [hold_violators]]
puts [format "ECO WNS %.1f ps before, %.1f ps after, SS and FF" $setup_before $setup_after]
puts "ECO the timing after reads the SPEF for every untouched net; the [llength $changed]\
  nets made or changed have pin loads only, no wire, until the block is extracted"
puts "ECO [llength $marker_nets] nets named by [llength $marker_boxes] markers of the route check,\
  $rerouted of them routed again for that alone"
puts "ECO detailed route: $violations violations, $unrouted unrouted nets, see $drc_report"
if {$violations || $unrouted} {
  error "hold ECO left $violations routing violations and $unrouted unrouted nets"
}
if {$setup_after < 0 && $setup_after < $setup_before} {
  error [format "hold buffers broke setup: WNS %.1f ps" $setup_after]
}

source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# CHAIN PLAN
set chains [dict create]
set chain_clock [dict create]
set plan [open [file dirname $::env(INPUT_DB)]/scan_chains.txt]
foreach line [split [read $plan] "\n"] {
  if {![regexp {^(\d+) (\S+) (\S+)$} $line -> chain clock name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "chain $chain names $name, which is not in the design" }
  dict lappend chains $chain $inst
  dict set chain_clock $chain $clock
}
close $plan

# CLOCK DOMAINS
# The plan traced clocks through the netlist; the timer's view of each flop
# must agree with it, so that no chain crosses between clk and ring_clk.
set domain [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [sta::sta_to_db_inst $cell] $clock
  }
}
dict for {chain flops} $chains {
  set clock [dict get $chain_clock $chain]
  if {[llength $flops] > 500} { error "chain $chain has [llength $flops] flops, more than 500" }
  foreach inst $flops {
    if {![dict exists $domain $inst] || [dict get $domain $inst] ne $clock} {
      error "[$inst getName] on chain $chain is not clocked by $clock alone"
    }
  }
}

# CLOCK GATE GROUPS
# Flops under one clock gate share its tree, while the arrivals of two gates
# differ by tens of ps, and each hop from an early gate to a late one needs
# hold buffers on SI. A flop's group is the gate, or the clock port, that
# drives its CLK net through buffers.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    if {![string match BUF* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# ORDER BY CLOCK GATE AND LOCATION
# Each chain takes its gate groups one at a time, each walked from the point
# where the chain stands to the nearest flop not yet taken. The next group is
# the one that holds the nearest flop to the end of the walk, so a chain hops
# once into each group. A chain must not end on a flop that samples the
# other clock domain, the first stage of a synchronizer above all, so such a
# flop is moved towards the front. The launching clocks are taken from the
# timing paths, which also see through the partitions' timing views at the
# top. A flop fed from an asynchronous input pin (the level's
# asynchronous_inputs) is a synchronizer's first stage as well.
proc pin_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

if {![info exists asynchronous_inputs]} {
  set asynchronous_inputs {}
}

proc crosses_domains {inst clock} {
  global asynchronous_inputs
  set data_pin [sta::find_pin "[$inst getName]/D"]
  foreach path [find_timing_paths -to $data_pin -path_delay max -group_path_count 100 -endpoint_path_count 100] {
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock ne "" && [get_name $start_clock] ne $clock} { return 1 }
    if {[get_full_name [get_property $path startpoint]] in $asynchronous_inputs} { return 1 }
  }
  return 0
}

# Index and distance of the point nearest to x y, points being {inst x y}.
proc nearest {points x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach point $points {
    set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc count_hops {walk} {
  set hops 0
  set previous ""
  foreach inst $walk {
    set group [clock_group $inst]
    if {$previous ne "" && $group ne $previous} { incr hops }
    set previous $group
  }
  return $hops
}

set order [dict create]
dict for {chain flops} $chains {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_group $inst] [list $inst {*}[$inst getLocation]]
  }
  lassign [pin_location "scan_in\[$chain\]"] x y
  set walk {}
  while {[dict size $groups]} {
    set next ""
    set next_distance inf
    dict for {group points} $groups {
      set distance [lindex [nearest $points $x $y] 1]
      if {$distance < $next_distance} {
        set next $group
        set next_distance $distance
      }
    }
    set points [dict get $groups $next]
    dict unset groups $next
    while {[llength $points]} {
      set best [lindex [nearest $points $x $y] 0]
      lassign [lindex $points $best] inst x y
      lappend walk $inst
      set points [lreplace $points $best $best]
    }
  }
  set keep [expr {[llength $walk] - 1}]
  while {$keep >= 0 && [crosses_domains [lindex $walk $keep] [dict get $chain_clock $chain]]} {
    incr keep -1
  }
  if {$keep < 0} { error "chain $chain has no flop to end on" }
  set final [lindex $walk $keep]
  set walk [lreplace $walk $keep $keep]
  lappend walk $final
  dict set order $chain $walk
}

# STITCH
# SDFH has only QN, so every chain inverts at each flop. The scan_in pins
# drive nothing yet and get a port buffer like every other input; the
# scan_out pins are driven by a buffer from a tie cell, which is moved onto
# the chain.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set old_sources {}
dict for {chain walk} $order {
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_input$chain]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_input${chain}_buffered]
  [$buffer findITerm Y] connect $previous
  lassign [pin_location "scan_in\[$chain\]"] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  foreach inst $walk {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach pin [$output_net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set driver_input [$driver findITerm A]
  lappend old_sources [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous
}

# TIE CELLS LEFT IDLE
foreach net [lsort -unique $old_sources] {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  foreach pin [$net getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $net
}

# PORT BUFFERS
# buffer_ports skipped the inputs under case analysis, scan_en and test_mode.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports} continue
  set loads [[$term getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$term getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name [$term getName]_input -net_name [$term getName]_buffered
}

# DETAILED PLACEMENT
# No optimize_mirroring: it breaks ties differently from run to run (see
# the tree stage).
detailed_placement
check_placement -verbose
global_connect

# CHAIN REPORT
set report [open $::env(OUTPUT_REPORT) w]
puts $report [format "%-6s %-9s %6s %10s  %s" chain clock flops length_um "first / last"]
set dbu [$block getDbUnitsPerMicron]
dict for {chain walk} $order {
  lassign [pin_location "scan_in\[$chain\]"] x y
  set length 0
  foreach inst $walk {
    lassign [$inst getLocation] flop_x flop_y
    set length [expr {$length + abs($flop_x - $x) + abs($flop_y - $y)}]
    set x $flop_x
    set y $flop_y
  }
  lassign [pin_location "scan_out\[$chain\]"] out_x out_y
  set length [expr {($length + abs($out_x - $x) + abs($out_y - $y)) / double($dbu)}]
  puts $report [format "%-6s %-9s %6d %10.1f  %s / %s" $chain [dict get $chain_clock $chain] \
    [llength $walk] $length [[lindex $walk 0] getName] [[lindex $walk end] getName]]
  set groups [llength [lsort -unique [lmap inst $walk {clock_group $inst}]]]
  puts "SCAN chain $chain: [llength $walk] flops under $groups clock gates or ports, [count_hops $walk] hops"
}
close $report

# OPEN SCAN INPUTS
set open_inputs 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} { incr open_inputs }
}
if {$open_inputs} { error "$open_inputs scan flops are on no chain" }

write_db $::env(OUTPUT_DB)

# PLANNED REPEATERS
source $::env(PROJECT_ROOT)/flow/mcfe_top/repeaters.tcl

# ROOT CLOCK GATES
# Each partition's root gate stands in the spine beside the partition's clk
# pin, so the gated net is a stub and the top's tree reaches the gate where
# the partition's clock enters. An x4 gate drives the partition's root
# buffer and the stub. The gates are taken off the clock net before the tree
# is built and tapped into it afterwards (clock_plan_after_tree), at the
# point that clocks the partition's registers level with the top's.
set root_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(0.864 * $dbu)}]
set ::root_gates {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mcfe_port"} continue
  set clock_pin [$partition findITerm clk]
  set gate NULL
  foreach pin [[$clock_pin getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      set gate [$pin getInst]
    }
  }
  if {$gate eq "NULL"} { error "no clock gate drives [$partition getName]/clk" }
  $gate swapMaster $root_gate

  # The pin lies just inside the abstract's outline, on the spine-side edge.
  lassign [$clock_pin getAvgXY] -> pin_x pin_y
  set box [$partition getBBox]
  if {[$box xMax] - $pin_x < $pin_x - [$box xMin]} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - [$root_gate getWidth]}]
  }
  $gate setLocation $x [expr {$pin_y - [$root_gate getHeight] / 2}]
  $gate setPlacementStatus PLACED

  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  lappend ::root_gates [list $partition $gate]
  puts "CTS [$gate getName] beside [$partition getName]/clk, off the tree"
}
detailed_placement

# TRUNK AND ROOT GATE TAPS
# A buffered trunk runs up the middle of the spine from the clk pin, with a
# buffer at each partition row, and each root gate is fed from its row
# through a buffer beside it. Partition inputs from the AXI ports count
# their hold from the top's mean clock arrival, while a partition's own
# insertion delay sits inside its timing view's hold times, so its clk pin
# must lead the top's registers by about that delay. Delay buffers at the
# root of the top's register tree set that lead for the latest partition,
# and delay buffers ahead of each other root gate bring its partition's AXI
# input hold slack at FF down to the margin.
proc clock_plan_after_tree {} {
  set block [ord::get_db_block]
  set margin 20.0
  set step 12.0
  set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set root_term [$block findBTerm clk]
  set root [$root_term getNet]

  # LONG CLOCK WIRES
  # The tree builder left a few small gated branches on one buffer whose
  # wire ran 100 um along the spine, and their far registers saw 75.5 ps of
  # clock slew at TT (run 12; sign-off allows 60). Sinks far from their leaf
  # buffer move to a nearer leaf first (FAR SINKS below); clock nets still
  # over 80 um are then buffered. Both come before the trunk is built, since
  # the trunk's 108 um steps between rows are meant as they are, and the
  # delay settings below count with the new buffers.
  move_far_sinks 45.0
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 80
  estimate_parasitics -placement

  # RING CLOCK PINS
  # The tree builder hangs the partitions' ring_clk pins two to a leaf, the
  # pair that face each other across the spine. Where the leaf buffer stood
  # 34 and 39 um from the pair's row (u_port0 and 7, u_port3 and 4), the
  # pins read 80 to 93 ps of clock slew at TT, and 83.5 ps routed in run 14,
  # while the leaves level with their pins gave 40 ps. Each pin now has a
  # buffer of its own beside it on the spine side, so the leaf drives two
  # small inputs and the pin sits on a stub.
  set ring_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(0.864 * $dbu)}]
  set index 0
  foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "mcfe_port"} continue
    set clock_pin [$partition findITerm ring_clk]
    set leaf [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $ring_master ring_clk_pin_$index]
    set net [odb::dbNet_create $block ring_clk_pin_net_$index]
    $net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    lassign [$clock_pin getAvgXY] -> pin_x pin_y
    set box [$partition getBBox]
    if {[$box xMax] - $pin_x < $pin_x - [$box xMin]} {
      set x [expr {[$box xMax] + $gap}]
    } else {
      set x [expr {[$box xMin] - $gap - [$ring_master getWidth]}]
    }
    $buffer setLocation $x [expr {$pin_y - [$ring_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "CTS [$buffer getName] beside [$partition getName]/ring_clk, from [$leaf getName]"
    incr index
  }
  estimate_parasitics -placement

  # TRUNK
  set west_edge 0
  set east_edge inf
  set rows [dict create]
  foreach entry $::root_gates {
    lassign $entry partition gate
    set box [$partition getBBox]
    lassign [[$partition findITerm clk] getAvgXY] -> pin_x pin_y
    if {[$box xMax] - $pin_x < $pin_x - [$box xMin]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    dict lappend rows [expr {round($pin_y)}] $gate
  }
  set centre [expr {($west_edge + $east_edge) / 2}]
  set upstream $root
  set row_nets [dict create]
  set index 0
  foreach row_y [lsort -integer [dict keys $rows]] {
    set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$index]
    set net [odb::dbNet_create $block clk_trunk_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $centre $row_y
    $buffer setPlacementStatus PLACED
    foreach gate [dict get $rows $row_y] {
      dict set row_nets $gate $net
    }
    set upstream $net
    incr index
  }

  # TAPS
  set index 0
  foreach entry $::root_gates {
    lassign $entry partition gate
    set buffer [odb::dbInst_create $block $tap_master clk_root_tap_$index]
    set net [odb::dbNet_create $block clk_root_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [dict get $row_nets $gate]
    [$buffer findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr index
  }
  estimate_parasitics -placement

  # REGISTER TREE DELAY
  set tree_roots {}
  foreach load [$root getITerms] {
    if {[$load isInputSignal] && ![string match clk_trunk_* [[$load getInst] getName]]} {
      lappend tree_roots $load
    }
  }
  set count 0
  for {set round 0} {$round < 60} {incr round} {
    set worst inf
    foreach entry $::root_gates {
      set worst [expr {min($worst, [root_hold_slack [lindex $entry 0]])}]
    }
    if {$worst >= $margin} break
    set pad [odb::dbInst_create $block $pad_master clk_tree_delay_$count]
    set net [odb::dbNet_create $block clk_tree_delay_net_$count]
    $net setSigType CLOCK
    [$pad findITerm A] connect $root
    [$pad findITerm Y] connect $net
    foreach load $tree_roots {
      $load disconnect
      $load connect $net
    }
    lassign [[lindex $tree_roots 0] getAvgXY] -> x y
    $pad setLocation [expr {round($x)}] [expr {round($y)}]
    $pad setPlacementStatus PLACED
    set tree_roots [list [$pad findITerm A]]
    incr count
    estimate_parasitics -placement
  }
  puts [format "CTS %d delay buffers at the root of the register tree, worst AXI input hold slack %.0f ps at FF" $count $worst]
  if {$worst < 0} {
    error "the register tree's delay left AXI input hold at [format %.0f $worst] ps"
  }

  # DELAY BUFFERS AHEAD OF THE ROOT GATES
  set pads [dict create]
  for {set round 0} {$round < 40} {incr round} {
    set added 0
    foreach entry $::root_gates {
      lassign $entry partition gate
      if {[root_hold_slack $partition] - $margin < $step} continue
      set gate_clock [$gate findITerm CLK]
      set upstream [$gate_clock getNet]
      set pad [odb::dbInst_create $block $pad_master clk_root_pad_[$gate getId]_$round]
      set net [odb::dbNet_create $block clk_root_pad_net_[$gate getId]_$round]
      $net setSigType CLOCK
      $gate_clock disconnect
      [$pad findITerm A] connect $upstream
      [$pad findITerm Y] connect $net
      $gate_clock connect $net
      $pad setLocation {*}[$gate getLocation]
      $pad setPlacementStatus PLACED
      dict incr pads $gate
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }

  foreach entry $::root_gates {
    lassign $entry partition gate
    set added [expr {[dict exists $pads $gate] ? [dict get $pads $gate] : 0}]
    puts [format "CTS %s: %d delay buffers, AXI input hold slack %.0f ps, clk at %.0f ps FF" \
      [$partition getName] $added [root_hold_slack $partition] \
      [fast_arrival [iterm_pin [$partition findITerm clk]]]]
  }

  # SCAN CHAINS BY LEAF
  uplevel #0 [list source $::env(PROJECT_ROOT)/flow/mcfe_top/scan_restitch.tcl]
}

# FAR SINKS
# The tree builder stops splitting a branch once it holds 15 sinks or fewer,
# however far apart they lie. At the top, where registers are spread thinly
# along the 40 um spine, one leaf buffer drove 7 registers from 36 to 154 um
# up the spine, and 7 of them saw 65.7 ps of clock slew at TT (run 13;
# sign-off allows 60). A sink pin more than 45 um from its leaf
# buffer moves to the nearest leaf of the same tree and depth whose buffer
# is within that reach; such leaves are balanced to the same arrival.
# Leaves are the nets below the tree's root, through its buffers, that drive
# sinks; a sink is any pin that is not a tree buffer's input.
# The tree builder names its buffers clkbuf_*, and clkbuf_regs_* is the
# buffer that parts a clock's register tree from its macro and clock gate
# tree, whose leaves arrive at another time: a tree ends there.
proc clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[clock_buffer $inst] && [string match clkbuf_* $name] && ![string match clkbuf_regs_* $name]}]
}
proc tree_root {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![tree_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
# Leaves of a tree, each with its depth in buffers below the root.
proc tree_leaves {root} {
  set leaves [dict create]
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    set sinks 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets [list $output [expr {$depth + 1}]] }
      } elseif {![string match clkbuf_regs_* [$inst getName]]} {
        incr sinks
      }
    }
    if {$sinks && $net ne $root} { dict set leaves $net $depth }
  }
  return $leaves
}
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] -> x y
      return [list $x $y]
    }
  }
  return {}
}
proc move_far_sinks {far_sink} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$far_sink * $dbu}]
  set moved 0
  set stayed 0
  set leaves_of [dict create]
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set here [driver_xy $net]
    if {![llength $here]} continue
    lassign $here driver_x driver_y
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[clock_buffer $inst] || [[$inst getMaster] isBlock] || [string match clkload* [$inst getName]]} continue
      lassign [$load getAvgXY] -> pin_x pin_y
      if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $reach} continue
      set root [tree_root $net]
      if {![dict exists $leaves_of $root]} {
        dict set leaves_of $root [tree_leaves $root]
      }
      set leaves [dict get $leaves_of $root]
      set depth [expr {[dict exists $leaves $net] ? [dict get $leaves $net] : -1}]
      set best NULL
      set best_distance $reach
      dict for {leaf leaf_depth} $leaves {
        if {$leaf eq $net || $leaf_depth != $depth} continue
        lassign [driver_xy $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set name [$inst getName]/[[$load getMTerm] getName]
      set from [format "%.0f um" [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]]
      if {$best eq "NULL"} {
        puts "CTS $name stays on [$net getName], $from away: no leaf of [$root getName] at its depth within $far_sink um"
        incr stayed
        continue
      }
      $load disconnect
      $load connect $best
      puts [format "CTS %s from %s (%s away) to %s (%.0f um)" $name [$net getName] $from \
        [$best getName] [expr {$best_distance / $dbu}]]
      incr moved
    }
  }
  puts "CTS $moved far sinks moved to a nearer leaf, $stayed left"
}

# The worst hold slack at FF of a partition's AXI inputs, in ps.
proc root_hold_slack {partition} {
  set worst inf
  foreach pin [get_pins [$partition getName]/axi_* -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  if {$worst eq "inf"} { error "no hold check at the AXI inputs of [$partition getName]" }
  return $worst
}

# The clock's rising arrival at a pin at FF, in ps, midway between early
# and late.
proc fast_arrival {pin} {
  sta::worst_slack_cmd max   ;# brings the arrivals up to date
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk FF]} { error "no clk arrival at FF on [get_full_name $pin]" }
  return [sta::time_sta_ui [dict get $times clk FF]]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

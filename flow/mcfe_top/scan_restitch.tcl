# SCAN CHAINS BY LEAF
# The stitch stage keeps each clock gate's flops together, but within a gate
# a chain still stepped between leaf nets of the tree some 130 times, and on
# global-route parasitics such steps took most of the hold buffers on SI.
# Once the tree is built, each chain of flops at this level is stitched
# again by clock gate and, within a gate, by leaf. The last flop stays last,
# since the stitch stage chose it off a synchronizer, and the scan_out
# buffer keeps its input. The first flop stays first where it can, so that
# the stitch stage's chain table still names it.
set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return NULL
}

proc restitch_gate {net} {
  while 1 {
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} { return [$net getName] }
    if {![string match BUF* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# The flop whose SI a net drives, or NULL.
proc restitch_next {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} { lappend found [$pin getInst] }
  }
  if {[llength $found] > 1} { error "[$net getName] drives [llength $found] SI pins" }
  return [expr {[llength $found] ? [lindex $found 0] : "NULL"}]
}

proc restitch_output {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} { set output [$inst findITerm Q] }
  return [$output getNet]
}

# Points are {inst x y gate leaf}. Groups are taken by the fields in levels,
# the group nearest to x y first, but the first flop's group leads and the
# final flop's group comes last.
proc restitch_order {points x y levels first final} {
  set walk {}
  if {![llength $levels]} {
    set last {}
    set rest {}
    foreach point $points {
      if {[lindex $point 0] eq $final} {
        set last $point
      } elseif {[lindex $point 0] eq $first} {
        lassign $point inst x y
        lappend walk $inst
      } else {
        lappend rest $point
      }
    }
    while {[llength $rest]} {
      set best 0
      set best_distance inf
      set index 0
      foreach point $rest {
        set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $rest $best] inst x y
      lappend walk $inst
      set rest [lreplace $rest $best $best]
    }
    if {[llength $last]} {
      lassign $last inst x y
      lappend walk $inst
    }
    return [list $walk $x $y]
  }

  set field [lindex $levels 0]
  set groups [dict create]
  set first_group ""
  set final_group ""
  foreach point $points {
    dict lappend groups [lindex $point $field] $point
    if {[lindex $point 0] eq $first} { set first_group [lindex $point $field] }
    if {[lindex $point 0] eq $final} { set final_group [lindex $point $field] }
  }
  # A group that holds both ends cannot lead and close the chain, so it
  # closes it, and the first flop may change.
  if {$first_group eq $final_group && [dict size $groups] > 1} {
    set first ""
    set first_group ""
  }
  while {[dict size $groups]} {
    set next $first_group
    set next_distance inf
    dict for {group members} $groups {
      if {$next eq $first_group && $next ne ""} break
      if {$group eq $final_group && [dict size $groups] > 1} continue
      foreach point $members {
        set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$distance < $next_distance} {
          set next $group
          set next_distance $distance
        }
      }
    }
    lassign [restitch_order [dict get $groups $next] $x $y [lrange $levels 1 end] $first $final] part x y
    lappend walk {*}$part
    dict unset groups $next
    set first_group ""
  }
  return [list $walk $x $y]
}

proc restitch_hops {walk field} {
  set hops 0
  set previous ""
  foreach inst $walk {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$field eq "gate" ? [restitch_gate $net] : $net}]
    if {$previous ne "" && $key ne $previous} { incr hops }
    set previous $key
  }
  return $hops
}

proc restitch_length {walk} {
  set length 0
  lassign [[lindex $walk 0] getLocation] x y
  foreach inst $walk {
    lassign [$inst getLocation] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    lassign [list $next_x $next_y] x y
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CHAINS
set restitched 0
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} continue
  set head NULL
  foreach pin [[$term getNet] getITerms] {
    if {[$pin isInputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set head [[[$pin getInst] findITerm Y] getNet]
    }
  }
  if {$head eq "NULL"} { error "scan_in\[$chain\] has no port buffer" }
  set walk {}
  set flop [restitch_next $head]
  while {$flop ne "NULL"} {
    lappend walk $flop
    if {[llength $walk] > 1000} { error "chain $chain does not end" }
    set flop [restitch_next [restitch_output $flop]]
  }
  if {![llength $walk]} continue

  set points {}
  foreach inst $walk {
    set leaf [[$inst findITerm CLK] getNet]
    lappend points [list $inst {*}[$inst getLocation] [restitch_gate $leaf] [$leaf getName]]
  }
  set box [$term getBBox]
  set order [lindex [restitch_order $points [$box xCenter] [$box yCenter] {3 4} [lindex $walk 0] [lindex $walk end]] 0]
  if {[lsort $order] ne [lsort $walk] || [lindex $order end] ne [lindex $walk end]} {
    error "chain $chain changed its flops or its last flop in the new order"
  }
  if {[lindex $order 0] ne [lindex $walk 0]} {
    puts "SCAN chain $chain now begins at [[lindex $order 0] getName], not as in the chain table"
  }

  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [restitch_output $inst]
  }
  puts [format "SCAN chain %s: %d flops, gate hops %d to %d, leaf hops %d to %d, %.0f to %.0f um" \
    $chain [llength $walk] [restitch_hops $walk gate] [restitch_hops $order gate] \
    [restitch_hops $walk leaf] [restitch_hops $order leaf] [restitch_length $walk] [restitch_length $order]]
  incr restitched
}
puts "SCAN $restitched chains stitched again by leaf"

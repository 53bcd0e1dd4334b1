# DATABASES
set database $::env(HOLD_DB)
set earlier [expr {[info exists ::env(HOLD_BEFORE)] ? $::env(HOLD_BEFORE) : ""}]
foreach file [list $database $earlier] {
  if {$file ne "" && ![file isfile $file]} { error "missing database '$file'" }
}

# HOLD BUFFERS
# Hold repair names its buffers hold<n>. With an earlier database, only those
# it lacks are counted, which gives one stage's share.
read_db $database
set block [ord::get_db_block]
set known [dict create]
if {$earlier ne ""} {
  set other [odb::dbDatabase_create]
  odb::read_db $other $earlier
  foreach inst [[[$other getChip] getBlock] getInsts] {
    dict set known [$inst getName] 1
  }
  odb::dbDatabase_destroy $other
}
set added 0
set buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} continue
  incr added
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} { lappend buffers $inst }
}
if {![llength $buffers] && $earlier eq ""} { error "no hold buffer in $database" }

# ENDPOINT KINDS
set causes {scan axi_input partition_input register_d gate_enable macro_input output_port}
set cause_title {
  scan            "scan path (SI)"
  axi_input       "partition AXI input"
  partition_input "other partition input"
  register_d      "register D"
  gate_enable     "clock gate enable"
  macro_input     "macro input"
  output_port     "output port"
}

proc master_name {inst} { return [[$inst getMaster] getName] }
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [master_name $inst]] }
proc is_register {inst} { return [regexp {^(DFF|SDF|ASYNC_DFF)} [master_name $inst]] }
# The top-level instance that holds an endpoint. A partition or macro at the
# top level stands for itself, and other cells there count as "(top)".
proc module_of {name} {
  if {[string first / $name] >= 0} { return [lindex [split $name /] 0] }
  if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} { return $name }
  return "(top)"
}

# The kind of a load pin, or "logic" for a combinational input to look
# through, or "" for a pin that fits no kind.
proc pin_kind {pin} {
  set inst [$pin getInst]
  set name [[$pin getMTerm] getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ne "mcfe_port"} { return macro_input }
    return [expr {[string match axi_* $name] ? "axi_input" : "partition_input"}]
  }
  if {[is_register $inst]} {
    return [expr {$name eq "SI" ? "scan" : $name eq "D" ? "register_d" : ""}]
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$name eq "ENA" ? "gate_enable" : ""}]
  }
  if {[regexp {^(DHL|DLL)} [$master getName]]} { return "" }
  return logic
}

# Endpoints reached from a hold buffer's output, through buffers and
# combinational cells, as a list of {kind instance pin}.
proc endpoints {buffer} {
  set output [$buffer findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return [list [list "" [$buffer getName] Y]]
  }
  set found {}
  set nets [list [$output getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set loads 0
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found [list output_port "" [$term getName]]
        incr loads
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      incr loads
      set inst [$pin getInst]
      set kind [pin_kind $pin]
      if {$kind ne "logic"} {
        lappend found [list $kind [$inst getName] [[$pin getMTerm] getName]]
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
      }
    }
    if {!$loads} { lappend found [list "" [$net getName] "(no load)"] }
  }
  return $found
}

# CLASSIFICATION
# A buffer counts once, under the first of its endpoints' kinds in the order
# of causes, and in the module of that kind's first endpoint.
set count [dict create]
set modules [dict create]
set by_module [dict create]
set shared 0
set unknown {}
set unknown_buffers 0
set scan_pins [dict create]
foreach buffer $buffers {
  set reached [endpoints $buffer]
  set kinds [lsort -unique [lmap endpoint $reached {lindex $endpoint 0}]]
  if {"" in $kinds} {
    incr unknown_buffers
    foreach endpoint $reached {
      if {[lindex $endpoint 0] eq ""} { lappend unknown "[$buffer getName] to [join [lrange $endpoint 1 2] /]" }
    }
    continue
  }
  if {[llength $kinds] > 1} { incr shared }
  foreach cause $causes {
    if {$cause ni $kinds} continue
    foreach endpoint $reached {
      if {[lindex $endpoint 0] ne $cause} continue
      set name [lindex $endpoint 1]
      set module [expr {$cause eq "output_port" ? "(ports)" : [module_of $name]}]
      if {$cause eq "scan"} { dict lappend scan_pins $name $buffer }
      break
    }
    dict incr count $cause
    dict incr modules $module
    dict incr by_module "$module $cause"
    break
  }
}
if {[llength $unknown]} {
  puts "HOLD buffers whose endpoints fit no cause, first 10:"
  foreach line [lrange $unknown 0 9] { puts "  $line" }
  error "$unknown_buffers hold buffers in $database reach an endpoint of no known cause"
}

# SCAN CHAINS
# Each chain is followed from its scan_in pin through buffers to an SI pin
# and on from that flop's output, to scan_out or a partition's scan_in. A
# hop is a step between two flops under different clock gates (the first
# cell other than a buffer above the CLK net, or the clock port), or on
# different leaf nets of the tree. The length runs from pin to pin through
# the flops' centres.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    if {![is_buffer $driver]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# The next scan pin below a net, through buffers: {kind object}.
proc next_scan_pin {start} {
  set found {}
  set nets [list $start]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} { lappend found [list end $term] }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set name [[$pin getMTerm] getName]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst] && $name eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $name]} {
        lappend found [list partition $inst]
      }
    }
  }
  if {[llength $found] != 1} { error "[llength $found] scan pins below net [$start getName]" }
  return [lindex $found 0]
}

set chains {}
set chain_rows {}
set hop_of [dict create]
foreach term [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} { lappend chains $chain }
}
foreach chain [lsort -integer $chains] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    lassign [next_scan_pin $net] kind object
    if {$kind ne "flop"} break
    lappend flops $object
    set output [$object findITerm QN]
    if {$output eq "NULL"} { set output [$object findITerm Q] }
    set net [$output getNet]
    if {[llength $flops] > 10000} { error "chain $chain does not end" }
  }
  if {![llength $flops]} continue
  if {$kind ne "end"} { error "chain $chain ends at [$object getName], not at a scan_out pin" }
  set boxes [list [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
  foreach flop $flops { lappend boxes [$flop getBBox] }
  lappend boxes [$object getBBox]
  set length 0
  foreach from [lrange $boxes 0 end-1] to [lrange $boxes 1 end] {
    incr length [expr {(abs([$to xMin] + [$to xMax] - [$from xMin] - [$from xMax]) \
      + abs([$to yMin] + [$to yMax] - [$from yMin] - [$from yMax])) / 2}]
  }
  set gate_hops 0
  set leaf_hops 0
  set previous NULL
  foreach flop $flops {
    set gate [clock_gate $flop]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous eq "NULL"} {
      set hop head
    } elseif {$gate ne $previous_gate} {
      set hop gate
      incr gate_hops
    } elseif {$leaf ne $previous_leaf} {
      set hop leaf
      incr leaf_hops
    } else {
      set hop none
    }
    dict set hop_of [$flop getName] [list $chain $hop]
    lassign [list $flop $gate $leaf] previous previous_gate previous_leaf
  }
  set gates [llength [lsort -unique [lmap flop $flops {clock_gate $flop}]]]
  lappend chain_rows [list $chain [llength $flops] $gates $gate_hops $leaf_hops \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]
}

# Scan buffers by the step into their SI pin.
set by_hop [dict create]
set by_chain [dict create]
dict for {flop pin_buffers} $scan_pins {
  if {![dict exists $hop_of $flop]} { error "$flop has a hold buffer on SI but is on no chain from a scan_in pin" }
  lassign [dict get $hop_of $flop] chain hop
  dict incr by_hop $hop [llength $pin_buffers]
  dict incr by_chain $chain [llength $pin_buffers]
}

# REPORT
set out [open $::env(HOLD_REPORT) w]
puts $out "HOLD BUFFERS BY CAUSE in $database"
if {$earlier ne ""} {
  puts $out "added since $earlier: $added cells, [llength $buffers] of them hold buffers"
} else {
  puts $out "[llength $buffers] hold buffers"
}
puts $out ""
puts $out [format "%-24s %8s %7s" cause buffers share]
foreach cause $causes {
  set number [expr {[dict exists $count $cause] ? [dict get $count $cause] : 0}]
  puts $out [format "%-24s %8d %6.1f%%" [dict get $cause_title $cause] $number [expr {100.0 * $number / max(1, [llength $buffers])}]]
}
puts $out [format "%-24s %8d" all [llength $buffers]]
puts $out "$shared buffers reach endpoints of more than one cause and count under the first."

puts $out ""
puts $out "BY MODULE (endpoint's top-level instance)"
set header [format "%-16s" module]
foreach cause $causes { append header " $cause" }
puts $out "$header [format %8s all]"
foreach module [lsort [dict keys $modules]] {
  set row [format "%-16s" $module]
  foreach cause $causes {
    set key "$module $cause"
    append row [format " %*d" [string length $cause] [expr {[dict exists $by_module $key] ? [dict get $by_module $key] : 0}]]
  }
  puts $out "$row [format %8d [dict get $modules $module]]"
}

puts $out ""
puts $out "SCAN PATH BUFFERS BY THE STEP INTO SI"
puts $out [format "%-34s %8s" step buffers]
foreach {hop title} {head "from the scan_in pin" gate "between clock gates" leaf "between leaves of one gate" none "on one leaf net"} {
  puts $out [format "%-34s %8d" $title [expr {[dict exists $by_hop $hop] ? [dict get $by_hop $hop] : 0}]]
}

puts $out ""
puts $out "SCAN CHAINS FROM THE SCAN_IN PINS OF THE LEVEL"
puts $out [format "%-6s %6s %6s %9s %9s %10s %13s" chain flops gates gate_hops leaf_hops length_um hold_buffers]
foreach row $chain_rows {
  lassign $row chain flops gates gate_hops leaf_hops length
  set number [expr {[dict exists $by_chain $chain] ? [dict get $by_chain $chain] : 0}]
  puts $out [format "%-6s %6d %6d %9d %9d %10.1f %13d" $chain $flops $gates $gate_hops $leaf_hops $length $number]
}
close $out
puts "hold causes: [llength $buffers] hold buffers classified, report $::env(HOLD_REPORT)"

# WAKE-UP REGISTERS IN THE SPINE
# u_clock_control samples each port's AXI valid inputs (arvalid, awvalid,
# wvalid) to wake its clock. Left to the placer, these 24 registers went to
# the outer strips beside their input pins (run 12), 140 um across the
# partitions from the clock tree in the spine. Their clock then came up to
# 84 ps after the mean of the port registers (sign-off allows 62.5 ps), and
# hold repair strung buffers ahead of them that broke setup. They are pinned
# here in the spine, level with their partition's clk pin, while global
# placement runs, and released for legalization after it; the input nets
# cross to them through the channels instead.
set dbu [$block getDbUnitsPerMicron]
set west_edge 0
set east_edge inf
set clock_y [dict create]
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mcfe_port"} continue
  set box [$partition getBBox]
  if {[$partition getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  regexp {^u_port([0-7])$} [$partition getName] -> index
  lassign [[$partition findITerm clk] getAvgXY] -> pin_x pin_y
  dict set clock_y $index $pin_y
}
if {[dict size $clock_y] != 8} { error "found [dict size $clock_y] partitions, not 8" }
set centre [expr {($west_edge + $east_edge) / 2}]
set column [dict create ar -6.0 aw -3.0 w 3.0]
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_control/(ar|aw|w)valid_q\\?\[([0-7])\\?\]} [$inst getName] -> kind index]} continue
  set x [expr {round($centre + [dict get $column $kind] * $dbu)}]
  set y [expr {round([dict get $clock_y $index] - 4.32 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::pinned_cells $inst
}
if {[llength $::pinned_cells] != 24} {
  error "found [llength $::pinned_cells] AXI valid registers in u_clock_control, not 24"
}
puts "PLACE [llength $::pinned_cells] AXI valid registers pinned in the spine around x = [expr {$centre / double($dbu)}] um"

# READ-DATA BROADCAST
# The mid-spine stage of u_read_data drives rd_data, rd_slot and rd_last of
# all eight partitions, and rd_valid of each. Left to the placer and its
# repair, one buffer drove a bit to as many as six partitions in both
# columns, and the far pins saw up to 915 ps at SS on placement wires
# (about 1.5 ns routed, run 14) against the 320 ps limit. The stage's
# registers are now pinned in the middle of the spine, and the buffers that
# drive the partitions' pins are placed by this plan. Their output nets are
# kept from the placer's repair, which would string buffers of its own
# along the columns, and are released after global placement
# (repeaters.tcl).
set site [[lindex [$block getRows] 0] getSite]
set row_base [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] {
  set row_base [expr {min($row_base, [lindex [$row getOrigin] 1])}]
}
set gap [expr {round(0.864 * $dbu)}]
set ::planned_buffers {}

proc output_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}

# The register that drives a net, with the inverter or buffer between them.
proc register_cells {net} {
  set driver [output_pin $net]
  if {$driver eq "NULL"} { error "[$net getName] has no driving cell" }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { return [list $inst] }
  set source NULL
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [output_pin [$input getNet]] }
  if {$source eq "NULL" || ![[[$source getInst] getMaster] isSequential]} {
    error "no register behind [$net getName], driven by [$inst getName]"
  }
  return [list [$source getInst] $inst]
}

# A buffer between a net and some of its loads, which move to a net of its
# own.
proc split_net {loads master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [[lindex $loads 0] getNet]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  lappend ::planned_buffers $buffer
  return $buffer
}

# Groups of cells pinned in rows of a given length, pitch apart along x
# from left and two placement rows apart along y, centred on y. Each group
# is a list of cells placed side by side.
proc pin_groups {groups left y length pitch} {
  global site row_base
  set step [expr {2 * [$site getHeight]}]
  set rows [expr {([llength $groups] + $length - 1) / $length}]
  set bottom [expr {$y - ($rows - 1) * $step / 2.0}]
  set bottom [expr {$row_base + round(($bottom - $row_base) / double([$site getHeight])) * [$site getHeight]}]
  set index 0
  foreach group $groups {
    set x [expr {$left + ($index % $length) * $pitch}]
    set x [expr {round($x / double([$site getWidth])) * [$site getWidth]}]
    set cell_y [expr {$bottom + ($index / $length) * $step}]
    foreach cell $group {
      $cell setLocation $x $cell_y
      $cell setPlacementStatus FIRM
      lappend ::pinned_cells $cell
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    incr index
  }
}

# PARTITIONS AND THEIR SIDES
set columns [dict create west {} east {}]
set bottom_edge inf
set top_edge 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mcfe_port"} continue
  set side [expr {[$partition getOrient] eq "MY" ? "west" : "east"}]
  dict lappend columns $side $partition
  set bottom_edge [expr {min($bottom_edge, [[$partition getBBox] yMin])}]
  set top_edge [expr {max($top_edge, [[$partition getBBox] yMax])}]
}
proc column_left {side length pitch} {
  global west_edge east_edge gap
  if {$side eq "west"} { return [expr {$west_edge + $gap}] }
  return [expr {$east_edge - $gap - $length * $pitch}]
}

# BROADCAST NETS
set broadcast [dict create]
set valid_nets {}
dict for {side partitions} $columns {
  foreach partition $partitions {
    foreach pin [$partition getITerms] {
      set name [[$pin getMTerm] getName]
      if {[regexp {^(rd_data\[\d+\]|rd_slot\[\d+\]|rd_last)$} $name]} {
        dict update broadcast [$pin getNet] pins { dict lappend pins $side $pin }
      } elseif {$name eq "rd_valid"} {
        lappend valid_nets [list $side $pin]
      }
    }
  }
}
if {[dict size $broadcast] != 134 || [llength $valid_nets] != 8} {
  error "found [dict size $broadcast] broadcast nets and [llength $valid_nets] rd_valid pins, not 134 and 8"
}
dict for {net pins} $broadcast {
  foreach side {west east} {
    if {[llength [dict get $pins $side]] != 4} { error "[$net getName] reaches [llength [dict get $pins $side]] $side partitions, not 4" }
  }
}

# MID-SPINE REGISTERS
set registers {}
dict for {net pins} $broadcast {
  lappend registers [register_cells $net]
}
foreach entry $valid_nets {
  lappend registers [register_cells [[lindex $entry 1] getNet]]
}
set pitch [expr {round(2.16 * $dbu)}]
set middle [expr {($bottom_edge + $top_edge) / 2}]
pin_groups $registers [expr {$centre - 4 * $pitch}] $middle 8 $pitch
puts [format "PLACE %d read-data registers pinned around x = %.1f um, y = %.1f um" \
  [llength $registers] [expr {$centre / double($dbu)}] [expr {$middle / double($dbu)}]]

# INPUT REGISTER
# The dram_rd_* input register is pinned at the south edge above its pins.
# With only the mid-spine stage pinned, the placer drew it 150 to 220 um up
# the spine, and its hold from the DRAM pins missed by 30 ps at SS on
# global-route wires before repair.
set inputs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_read_data/in_(data|tag|last|valid)\M} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend inputs [list $inst]
  }
}
set total 0
set count 0
foreach term [$block getBTerms] {
  if {[string match dram_rd_* [$term getName]] && [$term getIoType] eq "INPUT"} {
    set total [expr {$total + [[$term getBBox] xCenter]}]
    incr count
  }
}
if {[llength $inputs] != $count} { error "found [llength $inputs] input registers in u_read_data for $count dram_rd_* inputs" }
set pin_x [expr {$total / $count}]
pin_groups $inputs [expr {$pin_x - 8 * $pitch}] [expr {$bottom_edge / 2}] 16 $pitch
puts [format "PLACE %d input registers pinned around x = %.1f um, y = %.1f um" \
  [llength $inputs] [expr {$pin_x / $dbu}] [expr {$bottom_edge / 2.0 / $dbu}]]

# PAIR AND PIN BUFFERS
# A bit's four pins in a column are split into the southern and northern
# pair of partitions, and each pair gets a buffer in the spine level with
# the middle of its two pins. One buffer for each column, at the middle of
# its four pins, left 341 of the 1024 rd_data pins over 320 ps at SS on
# placement wires (1023 ps worst). The partition's view gives 27 rd_data
# pins 10 to 34.5 fF, and behind pair buffers these still read 260 ps, so
# each such pin also gets a buffer of its own beside it.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set heavy_pin 10.0   ;# fF
set pitch [expr {round(1.08 * $dbu)}]
set heavy_pins [dict create]
foreach side {west east} {
  foreach half {south north} {
    set buffers {}
    set total 0
    set index 0
    dict for {net pins} $broadcast {
      set pair [lsort -integer -index 1 [lmap pin [dict get $pins $side] {list $pin [lindex [$pin getAvgXY] 2]}]]
      set pair [expr {$half eq "south" ? [lrange $pair 0 1] : [lrange $pair 2 3]}]
      set pair_pins [lmap entry $pair {lindex $entry 0}]
      lappend buffers [list [split_net $pair_pins $buffer_master rd_${side}_${half}_$index]]
      foreach entry $pair {
        lassign $entry pin y
        set total [expr {$total + $y}]
        set partition [$pin getInst]
        set port [[get_pins [$partition getName]/[[$pin getMTerm] getName]] liberty_port]
        if {[get_property $port capacitance] <= $heavy_pin} continue
        set buffer [split_net [list $pin] $buffer_master rd_[$partition getName]_$index]
        dict lappend heavy_pins $partition [list $buffer $y]
      }
      incr index
    }
    set y [expr {$total / (2.0 * [llength $buffers])}]
    pin_groups $buffers [column_left $side 6 $pitch] $y 6 $pitch
    puts [format "PLACE %d %s %s pair buffers around y = %.1f um" [llength $buffers] $side $half [expr {$y / $dbu}]]
  }
}
set count 0
dict for {partition entries} $heavy_pins {
  set side [expr {[$partition getOrient] eq "MY" ? "west" : "east"}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]
  pin_groups [lmap entry $entries {list [lindex $entry 0]}] [column_left $side 3 $pitch] $y 3 $pitch
  incr count [llength $entries]
}
puts "PLACE $count pin buffers beside rd_data pins over $heavy_pin fF"

# RD_VALID BUFFERS
set valid_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $valid_nets {
  lassign $entry side pin
  set partition [$pin getInst]
  set buffer [split_net [list $pin] $valid_master rd_valid_[$partition getName]]
  lassign [$pin getAvgXY] -> x y
  pin_groups [list [list $buffer]] [column_left $side 1 [$valid_master getWidth]] $y 1 0
}

# SCAN FEEDS
# A partition's scan_in pins are fed from ports at the north edge, through
# up to 340 um of wire for the southern partitions, and read up to 819 ps at
# SS on placement wires. Each pin gets a buffer beside its partition, so
# that only the top's own cells see the long feed.
set feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pitch [expr {round(0.864 * $dbu)}]
set feeds 0
dict for {side partitions} $columns {
  foreach partition $partitions {
    set buffers {}
    set total 0
    foreach pin [$partition getITerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> chain]} continue
      lappend buffers [list [split_net [list $pin] $feed_master scan_feed_[$partition getName]_$chain]]
      lassign [$pin getAvgXY] -> x y
      set total [expr {$total + $y}]
    }
    if {[llength $buffers] != 14} { error "[$partition getName] has [llength $buffers] scan_in pins, not 14" }
    pin_groups $buffers [column_left $side 4 $pitch] [expr {$total / 14.0}] 4 $pitch
    incr feeds [llength $buffers]
  }
}
puts "PLACE $feeds scan feed buffers beside the partitions' scan_in pins"

# KEPT FROM REPAIR
# The buffers' output nets are held until global placement is done. The
# buffers themselves are not, as the resizer stops on a net whose load it
# may not touch.
foreach buffer $::planned_buffers {
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}

source $::env(PROJECT_ROOT)/flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RAILS OVER MACROS
# The rows, and the M1 and M2 rails that follow them, run through the macros,
# whose obstructions cover M1 and M2, so each rail there is a short to the
# macro. The routed database is mended here: every rail and rail via is cut
# back to a gap on each side of a macro. The cells beside a macro keep their
# rails, which the M5 straps still feed on either side.
set gap [expr {round(0.1 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
}

proc overlaps {box keepout} {
  lassign $keepout x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set cut 0
set removed_vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set hits {}
      foreach keepout $keepouts {
        if {[overlaps $box $keepout]} { lappend hits $keepout }
      }
      if {![llength $hits]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] in {M1 M2 M3}} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M1 M2}} continue

      # Pieces of the rail left of, between and right of the macros it crosses
      set pieces [list [list [$box xMin] [$box xMax]]]
      foreach keepout [lsort -integer -index 0 $hits] {
        lassign $keepout x1 - x2 -
        set next {}
        foreach piece $pieces {
          lassign $piece left right
          if {$x1 > $left} { lappend next [list $left [expr {min($right, $x1)}]] }
          if {$x2 < $right} { lappend next [list [expr {max($left, $x2)}] $right] }
        }
        set pieces $next
      }
      set shape [$box getWireShapeType]
      set y1 [$box yMin]
      set y2 [$box yMax]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        lassign $piece left right
        if {$right > $left} {
          odb::dbSBox_create $swire $layer $left $y1 $right $y2 $shape
        }
      }
      incr cut
    }
  }
}
puts "RAILS $cut rail shapes cut back from [llength $keepouts] macros, $removed_vias rail vias removed"

write_db $::env(OUTPUT_DB)

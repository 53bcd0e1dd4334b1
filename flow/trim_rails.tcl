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

# Pieces of the span from left to right outside the keepouts.
proc pieces {left right keepouts} {
  set pieces [list [list $left $right]]
  foreach keepout [lsort -integer -index 0 $keepouts] {
    lassign $keepout x1 - x2 -
    set next {}
    foreach piece $pieces {
      lassign $piece from to
      if {$x1 > $from} { lappend next [list $from [expr {min($to, $x1)}]] }
      if {$x2 < $to} { lappend next [list [expr {max($from, $x2)}] $to] }
    }
    set pieces $next
  }
  return $pieces
}

# The M1 to M2 rail vias are one row of cuts along the whole rail. A piece
# of the rail gets a copy of that via with as many columns as fit in it.
proc shorter_via {via columns} {
  set block [ord::get_db_block]
  set name "[$via getName]_$columns"
  set found [$block findVia $name]
  if {$found ne "NULL"} { return $found }
  set params [$via getViaParams]
  $params setNumCutCols $columns
  set shorter [odb::dbVia_create $block $name]
  $shorter setViaGenerateRule [$via getViaGenerateRule]
  $shorter setViaParams $params
  return $shorter
}

set cut 0
set removed_vias 0
set shortened_vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set hits {}
      foreach keepout $keepouts {
        if {[overlaps $box $keepout]} { lappend hits $keepout }
      }
      if {![llength $hits]} continue
      set shape [$box getWireShapeType]

      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ni {M1 M2 M3}} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set rows {}
        if {[$via hasParams] && [[$via getViaParams] getNumCutCols] > 1} {
          set params [$via getViaParams]
          set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
          set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
          foreach piece [pieces [$box xMin] [$box xMax] $hits] {
            lassign $piece left right
            set columns [expr {($right - $left - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
            if {$columns >= 1} { lappend rows [list [expr {($left + $right) / 2}] $columns] }
          }
        }
        odb::dbSBox_destroy $box
        incr removed_vias
        foreach row $rows {
          lassign $row x columns
          odb::dbSBox_create $swire [shorter_via $via $columns] $x $y $shape
          incr shortened_vias
        }
        continue
      }

      set layer [$box getTechLayer]
      if {[$layer getName] ni {M1 M2}} continue
      set y1 [$box yMin]
      set y2 [$box yMax]
      set span [pieces [$box xMin] [$box xMax] $hits]
      odb::dbSBox_destroy $box
      foreach piece $span {
        lassign $piece left right
        if {$right > $left} {
          odb::dbSBox_create $swire $layer $left $y1 $right $y2 $shape
        }
      }
      incr cut
    }
  }
}
puts "RAILS $cut rail shapes cut back from [llength $keepouts] macros, $removed_vias rail vias taken out, $shortened_vias put back shorter"

write_db $::env(OUTPUT_DB)

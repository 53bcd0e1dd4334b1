read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply_layers {M8 M9}

# SIGNAL WIRES
# The abstract opens M8 and M9 outside the supply straps, which is right only
# while no signal wire or via reaches them.
set decoder [odb::dbWireDecoder]
set path_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer ""
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$op in $path_ops} {
      set layer [[$decoder getLayer] getName]
    }
    if {$layer in $supply_layers} {
      lappend signal_nets [$net getName]
      break
    }
  }
}
if {[llength $signal_nets]} {
  error "signal nets on M8 or M9: [lrange $signal_nets 0 9]"
}

# SUPPLY STRAPS
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      if {[$net getName] ni {VDD VSS}} {
        error "special wire of [$net getName] on $layer"
      }
      dict lappend straps "[$net getName] $layer" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

proc microns {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text ""]
}

proc port_lines {rects} {
  set lines {}
  foreach rect [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $rects]]] {
    lappend lines "        RECT  [join [lmap value $rect {microns $value}] { }] ;"
  }
  return $lines
}

# LEF
# Straps on M8 join the M9 pins through their own vias, so they become pins
# of the same net. The obstructions on M8 and M9 are dropped.
set input [open $::env(ABSTRACT_LEF)]
set lines [split [read $input] \n]
close $input
set output {}
set pin ""
set in_obs 0
set skip 0
set added {}
set dropped {}
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    set pin_layers {}
  } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^  OBS$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END$} $line]} {
    set in_obs 0
    set skip 0
  }
  if {$pin ne "" && [regexp {^      LAYER (\S+) ;$} $line -> layer]} {
    lappend pin_layers $layer
  }

  # M8 straps go in before the end of the supply pin's port
  if {$pin in {VDD VSS} && $line eq "    END"} {
    foreach layer $supply_layers {
      if {$layer in $pin_layers || ![dict exists $straps "$pin $layer"]} continue
      lappend output "      LAYER $layer ;" {*}[port_lines [dict get $straps "$pin $layer"]]
      lappend added "$pin $layer"
    }
  }

  if {$in_obs && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    set skip [expr {$layer in $supply_layers}]
    if {$skip} { lappend dropped $layer }
  }
  if {!$skip} { lappend output $line }
}

foreach net {VDD VSS} {
  foreach layer $supply_layers {
    if {![dict exists $straps "$net $layer"]} {
      error "no $layer strap of $net in the database"
    }
  }
}
puts "supply pins added: $added"
puts "obstructions dropped: $dropped"
set file [open $::env(HANDOFF_LEF) w]
puts -nonewline $file [join $output \n]
close $file

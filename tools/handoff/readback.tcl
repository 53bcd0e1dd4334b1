set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set blocks $::env(HANDOFF_BLOCKS)
set session $::env(READBACK_SESSION)
set failures 0

# A step fails on an error or on any warning line it prints, unless the line
# matches one of the allowed patterns.
proc step {name command {allowed {}}} {
  set text ""
  set status [catch {tee -quiet -variable text $command} result]
  set faults {}
  set excused {}
  foreach line [split $text \n] {
    if {![regexp {^\[(WARNING|ERROR|CRITICAL)|^(Warning|Error)} $line]} continue
    set known 0
    foreach pattern $allowed {
      if {[regexp $pattern $line]} { set known 1 }
    }
    if {$known} {
      lappend excused $line
    } else {
      lappend faults $line
    }
  }
  if {$status} { lappend faults $result }
  if {[llength $faults]} {
    fail "$name: [lindex $faults 0]"
    foreach line [lrange $faults 1 5] { puts "    $line" }
    if {[llength $faults] > 6} { puts "    ... [llength $faults] lines in all" }
    return 0
  }
  if {[llength $excused]} {
    puts "PASS: $name, [llength $excused] known warnings such as: [lindex $excused 0]"
  } else {
    puts "PASS: $name"
  }
  return 1
}

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

proc same_names {name expected found} {
  foreach pin $expected { set wanted($pin) 1 }
  foreach pin $found { set seen($pin) 1 }
  set missing [lmap pin $expected { if {[info exists seen($pin)]} continue; set pin }]
  set extra [lmap pin $found { if {[info exists wanted($pin)]} continue; set pin }]
  if {[llength $missing] || [llength $extra]} {
    fail "$name: [llength $missing] pins missing ([lrange $missing 0 3]), [llength $extra] extra ([lrange $extra 0 3])"
  } else {
    puts "PASS: $name: [llength $found] signal pins"
  }
}

proc lef_signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
  }
  return [lsort $pins]
}

# KIT
proc read_kit_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $::platform/lef/$macro.lef
  }
}

proc read_kit_libs {} {
  set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $dates {
      set lib $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
      if {![file exists $lib]} { set lib $lib.gz }
      read_liberty $lib
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
}

# Fillers and taps are physical only and have no Liberty.
set physical_only {^\[WARNING ORD-2011\] LEF master (FILLER|TAPCELL)\S*_ASAP7_75t_\S+ has no liberty cell}

# The kit's own Liberty has timing groups on some output pins, which the
# flow suppresses too.
set kit_lib_faults {^\[WARNING STA-1212\] .* timing group from output port\.$}

proc link_netlist {} {
  set linked [step "kit LEF, SS" read_kit_lefs]
  set linked [expr {[step "kit Liberty, SS" read_kit_libs [list $::kit_lib_faults]] && $linked}]
  foreach block $::blocks {
    set name [file tail $block]
    set linked [expr {[step "$name.lef" [list read_lef $block/$name.lef]] && $linked}]
    set linked [expr {[step "${name}_slow.lib" [list read_liberty $block/${name}_slow.lib]] && $linked}]
  }
  set linked [expr {[step "$::level.v" [list read_verilog $::folder/$::level.v]] && $linked}]
  if {!$linked} {
    fail "link $::level: not run, a view above did not read"
    return 0
  }
  return [step "link $::level" [list link_design $::level] [list $::physical_only]]
}

# VIEWS
# The level's own LEF and Liberty, each against the others' pins.
# write_timing_model declares the supply pins as plain inputs, so they are
# left out of the comparison and noted.
if {$session eq "views"} {
  set lef_pins {}
  set supply_names {}
  step "kit technology LEF" [list read_lef $platform/lef/asap7_tech_1x_201209.lef]
  if {[step "$level.lef" [list read_lef $folder/$level.lef]]} {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      fail "$level.lef: no macro $level"
    } else {
      set lef_pins [lef_signal_pins $master]
      set supplies {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        lappend supply_names [$mterm getName]
        lappend supplies "[$mterm getName] on [lsort -unique $layers]"
      }
      set um [[ord::get_db_tech] getDbUnitsPerMicron]
      puts "INFO: $level.lef: [$master getType], [expr {[$master getWidth] / double($um)}] x\
        [expr {[$master getHeight] / double($um)}] um, [llength $lef_pins] signal pins, [join $supplies {, }]"
      if {[$master getType] ne "BLOCK"} { fail "$level.lef: class [$master getType], not BLOCK" }
      if {![llength $supplies]} { fail "$level.lef: no supply pins" }
    }
  }
  foreach role {slow typical fast} {
    set file ${level}_$role.lib
    if {![step $file [list read_liberty $folder/$file]]} continue
    set cell [get_lib_cells -quiet ${level}_$role/$level]
    if {$cell eq ""} {
      fail "$file: no cell $level in library ${level}_$role"
      continue
    }
    set lib_pins {}
    set plain_supplies {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
      if {[get_name $pin] in $supply_names} {
        lappend plain_supplies [get_name $pin]
      } else {
        lappend lib_pins [get_name $pin]
      }
    }
    if {[llength $plain_supplies]} {
      puts "NOTE: $file: supply pins [lsort $plain_supplies] are plain inputs, not pg_pin"
    }
    if {[llength $lef_pins]} {
      same_names "$file against $level.lef" $lef_pins [lsort $lib_pins]
    }
  }
}

# NETLIST AND PARASITICS
# The netlist is linked against the kit and the hand-off's block views, and
# its ports must be the LEF's signal pins.
if {$session eq "link"} {
  if {[link_netlist]} {
    set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
    if {[step "$level.lef" [list read_lef $folder/$level.lef]]} {
      set master [[ord::get_db] findMaster $level]
      if {$master eq "NULL"} {
        fail "$level.lef: no macro $level"
      } else {
        same_names "$level.v ports against $level.lef" [lef_signal_pins $master] $ports
      }
    }
    step "$level.spef" [list read_spef $folder/$level.spef]
  }
}

# CONSTRAINTS
if {$session in {func shift mbist}} {
  set file ${level}_$session.sdc
  if {![link_netlist]} {
    fail "$file: not read, the netlist did not link"
  } elseif {[step $file [list read_sdc $folder/$file]]} {
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {$clocks ne {clk ring_clk}} {
      fail "$file: clocks '$clocks', expected clk and ring_clk"
    }
  }
}

puts "DONE $session $failures"

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner_role [dict get {SS slow TT typical FF fast} $corner]
suppress_message STA 1212

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "mcfe_top"} {
  read_lef $::env(PORT_VIEWS_DIR)/mcfe_port.lef
}

# TIMING VIEWS
# Repair stages load SS and FF together (CORNERS), to see setup at one and
# hold at the other. Reports and views load one corner a session.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_date {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach lib_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $lib_date {
      set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$date.lib
      if {![file exists $lib]} { set lib $lib.gz }
      read_liberty {*}$corner_option $lib
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "mcfe_top"} {
    set role [dict get {SS slow TT typical FF fast} $lib_corner]
    read_liberty {*}$corner_option $::env(PORT_VIEWS_DIR)/mcfe_port_$role.lib
  }
}

# DESIGN
if {[file extension $::env(INPUT_DB)] eq ".v"} {
  read_verilog $::env(INPUT_DB)
  link_design $level
} else {
  read_db $::env(INPUT_DB)
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

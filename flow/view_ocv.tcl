# PARTITION OCV
# write_timing_model leaves the derates out of every arc, counts each output's
# SDC load twice (in the arrival it measures and again in the driver delay of
# each table point), and writes the late arrival in every corner. Each input
# check is timed here with and without the derates, from the worst path to
# each clock, and moves by the difference. Each output table moves as a whole,
# so that at the SDC's load it gives the derated arrival, late for the slow
# and typical views and early for the fast one. Taking the load off before the
# model is written does not work: a set_load after the SDC has been timed
# leaves the extracted nets' delays as they were.
proc ps {seconds} { expr {$seconds * 1e12} }

# An input whose only constraint is a path delay (the top's asynchronous
# resets, held to their synchronizers by set_max_delay) gets a check arc in
# the model too, against the clock of the register it ends at, and is
# measured from that path in the same way when no register check has the
# same input, edge and clock.
proc input_checks {} {
  set found {}
  set delays {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
          set path_delay [$end is_path_delay]
          if {!$path_delay && ![$end is_check] && ![$end is_gated_clock]} continue
          if {[$end target_clk] eq "NULL"} continue
          set points [get_property $end points]
          set data [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
          set clock_delay [$end target_clk_delay]
          if {$side eq "max"} {
            set value [ps [expr {$data + [$end margin] - $clock_delay}]]
          } else {
            set value [ps [expr {$clock_delay - $data + [$end margin]}]]
          }
          set key [list $name $side $rf [get_name [$end target_clk]]]
          set table [expr {$path_delay ? "delays" : "found"}]
          if {![dict exists [set $table] $key] || $value > [dict get [set $table] $key]} {
            dict set $table $key $value
          }
        }
      }
    }
  }
  dict for {key value} $delays {
    if {![dict exists $found $key]} { dict set found $key $value }
  }
  return $found
}

# Arrivals at each output from its launching clock edge, by the path tags of
# the port's vertex
proc output_arrivals {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach side {max min} {
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          if {[sta::find_clock $clock] eq "NULL"} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set value [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
          set key [list $name $side $rf $clock]
          if {![dict exists $found $key] || ($side eq "max") == ($value > [dict get $found $key])} {
            dict set found $key $value
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

set derated_checks [input_checks]
set derated_outputs [output_arrivals]
unset_timing_derate
set plain_checks [input_checks]

# MEASURES FOR THE VIEW
set measures $::env(STAGE_DIR)/${level}_${corner_role}_ocv.tsv
set file [open $measures w]
dict for {key value} $derated_checks {
  if {![dict exists $plain_checks $key]} { error "input check [join $key] has no value without derates" }
  puts $file [join [list check {*}$key [format %.4f [dict get $plain_checks $key]] [format %.4f $value]] \t]
}
dict for {key value} $derated_outputs {
  puts $file [join [list output {*}$key [format %.4f $value]] \t]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $file [join [list load $name [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]] \t]
  set net [[[sta::get_port_pin_error port $port] term] net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  foreach driver $drivers {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    puts $file [join [list driver $name [get_name [get_property $cell library]] [get_name $cell] \
      [get_property $driver lib_pin_name]] \t]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  puts $file [join [list port [get_full_name $port] [get_property $port direction]] \t]
}
close $file

# DERATED VIEW AND PIN LIMITS
# The top applies its own cell derate to the view's delay arcs but none to
# its check arcs, so the output arcs are divided by it here. The pin limits
# come from this corner's kit libraries.
set top_cell_derate [dict get {slow {late 1.05} typical {late 1.05} fast {early 0.95}} $corner_role]
exec python3 $::env(PROJECT_ROOT)/flow/view_derate.py $model $measures \
  $::env(STAGE_DIR)/${level}_$corner_role.lib {*}$top_cell_derate \
  {*}[glob $platform/lib/NLDM/*_${corner}_nldm_*.lib*] {*}[glob $platform/lib/NLDM/fakeregfile_*.lib] >@ stdout 2>@ stderr

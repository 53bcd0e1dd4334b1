proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

# Setup (max) or hold (min) requirement of each input at the pin, against the
# clock of its capturing register: data delay plus the check, less that
# register's clock delay, the worst over its paths. It reads the same on the
# partition's netlist and on the view, whose check arcs end at the pin.
proc input_checks {side} {
  set found {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_gated_clock]} continue
        set points [get_property $end points]
        set data [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
        if {$side eq "max"} {
          set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
        }
        set key [list $name $rf [get_name [$end target_clk]]]
        if {![dict exists $found $key] || $value > [dict get $found $key]} {
          dict set found $key $value
        }
      }
    }
  }
  return $found
}

# Latest (max) or earliest (min) arrival at each output after the edge of the
# clock that launched it
proc output_arrivals {side} {
  sta::worst_slack_cmd $side
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
          error "unparsed path tag '[$path tag]' at $name"
        }
        set clock_object [sta::find_clock $clock]
        if {$clock_object eq "NULL"} continue
        set value [expr {[$path arrival] - [$clock_object time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        set key [list $name $rf $clock]
        if {![dict exists $found $key] || ($side eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
          dict set found $key $value
        }
      }
      $paths finish
    }
  }
  return $found
}

proc write_measures {path side} {
  set file [open $path.part w]
  foreach port [get_ports *] {
    puts $file [join [list port [get_full_name $port] [get_property $port direction]] \t]
  }
  dict for {key value} [input_checks $side] {
    puts $file [join [list check {*}$key [ps $value]] \t]
  }
  dict for {key value} [output_arrivals $side] {
    puts $file [join [list output {*}$key [ps $value]] \t]
  }
  foreach port [all_outputs] {
    puts $file [join [list load [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]] \t]
  }
  puts $file end
  close $file
  file rename -force $path.part $path
}

source [file dirname [info script]]/measure.tcl

proc input_file {path} {
  if {$path eq "" || ![file isfile $path]} { error "missing input file '$path'" }
  return $path
}

# VIEW IN A WRAPPER
# Every pin of the view is brought out to a port of its own name.
read_liberty [input_file $::env(CHECK_VIEW)]
read_verilog [input_file $::env(CHECK_NETLIST)]
link_design view_check_wrapper

# CLOCKS AND PORTS
# The clocks reach the view's pins with no delay, so each arc reads as the
# top would see it after its own clock tree.
set clocks {}
foreach name $::env(CHECK_CLOCKS) {
  create_clock -name $name -period 1250 [get_ports $name]
  lappend clocks [get_clocks $name]
}
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Each output carries the load the partition's SDC gives it.
set file [open [input_file $::env(CHECK_PARTITION)]]
set loads 0
foreach line [split [read $file] \n] {
  if {[regexp {^load\t(\S+)\t(\S+)$} $line -> name load]} {
    set_load $load [get_ports $name]
    incr loads
  }
}
close $file
if {!$loads} { error "no output loads in $::env(CHECK_PARTITION)" }

# TOP DERATES
# The top's design-wide derates, as its SDC sets them
set file [open [input_file $::env(CHECK_TOP_SDC)]]
set derates {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line] && ![string match {*\[*} $line]} {
    eval $line
    lappend derates [string trim $line]
  }
}
close $file
if {![llength $derates]} { error "no design-wide timing derate in $::env(CHECK_TOP_SDC)" }
puts "top derates: [join $derates {; }]"

write_measures $::env(CHECK_OUT) $::env(CHECK_SIDE)

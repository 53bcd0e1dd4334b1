set root $::env(PROJECT_ROOT)
set design $::env(FLAT_DESIGN)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
suppress_msg 1212

proc input_file {path} {
  if {$path eq "" || ![file isfile $path]} { error "missing input file '$path'" }
  return $path
}

# Every section of the report is appended in turn, so a failing step leaves
# the sections before it.
proc section {title body} {
  sta::redirect_file_append_begin $::report
  try {
    puts "\n# $title"
    uplevel 1 $body
  } finally {
    sta::redirect_file_end
  }
}

# Output of a body as a string, printed as well when the body fails
proc captured {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    return -options $options $message
  }
  return $text
}

proc step {name} {
  puts [format "%-28s at %5d s" $name [expr {[clock seconds] - $::start}]]
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

set start [clock seconds]
if {[catch {

if {$design ni {mcfe_top mcfe_port}} { error "FLAT_DESIGN is '$design', not mcfe_top or mcfe_port" }
if {$corner ni {SS FF}} { error "FLAT_CORNER is '$corner', not SS or FF" }
file mkdir [file dirname $report]
set file [open $report w]
puts $file "flat timing of $design, mode $mode, corner $corner, propagated clocks"
close $file

# LIBRARIES
# A clock gate held open by case analysis passes no rising edge in OpenSTA,
# as the condition on its falling arc disables the default arc. The sequential
# libraries are therefore read from copies without that condition.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_date {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $lib_date {
    set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {$group eq "SEQ"} {
      set lib $::env(FLAT_LIBERTY_DIR)/$name
    } else {
      set lib $platform/lib/NLDM/$name
      if {![file exists $lib]} { set lib $lib.gz }
    }
    read_liberty [input_file $lib]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty [input_file $::env(FLAT_MACRO_LIB_DIR)/$macro.lib]
}

# NETLISTS
step "netlists"
read_verilog [input_file $::env(FLAT_PORT_NETLIST)]
if {$design eq "mcfe_top"} {
  read_verilog [input_file $::env(FLAT_TOP_NETLIST)]
}
if {![link_design $design]} { error "$design does not link" }

# Our flow's netlists keep the fillers and taps, which have no timing view
# and are linked as black boxes. A black box of any other module fails.
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst liberty_cell] ne "NULL" || [get_property $inst is_hierarchical]} continue
  set module [get_property $inst ref_name]
  if {![regexp {^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\d+b?)_ASAP7_75t_(L|R|SL)$} $module]} {
    error "module $module of [get_full_name $inst] has no definition or timing view"
  }
  incr physical
}
set copies [get_cells -quiet -filter "ref_name == mcfe_port" *]
if {$design eq "mcfe_top" && ![llength $copies]} { error "mcfe_top holds no instance of mcfe_port" }
set copy_names [lmap copy $copies { get_full_name $copy }]

# PARASITICS
step "parasitics"
set spef_text [captured {
  if {$design eq "mcfe_top"} {
    if {$::env(FLAT_TOP_SPEF) ne ""} {
      read_spef [input_file $::env(FLAT_TOP_SPEF)]
    }
    foreach name $copy_names {
      read_spef -path $name [input_file $::env(FLAT_PORT_SPEF)]
    }
  } else {
    read_spef [input_file $::env(FLAT_PORT_SPEF)]
  }
}]
set spef_warnings [lsearch -all -inline -regexp [split $spef_text "\n"] {^Warning}]

# PARTITION CONSTRAINTS IN THE COPIES
# These go ahead of the SDC, whose port budgets time the design once as it is
# read. Set after it, they would time it all again.
if {$design eq "mcfe_top"} {
  # The partition's constraints hold its BIST select register by case
  # analysis, and the top's leave it to them, as they time each partition by
  # its Liberty view. Flat, the same case analysis is set in every copy, or
  # the BIST muxes ahead of the register files are timed in both states.
  # Shift leaves the register free, as the partition's constraints do.
  foreach name $copy_names {
    set select [get_pins -quiet $name/u_bist_collar/active_q*/QN]
    if {![llength $select]} { error "no BIST select register in $name" }
    if {$mode eq "func"} {
      set_case_analysis 1 $select   ;# QN high: the macros see the functional inputs
    } elseif {$mode eq "mbist"} {
      set_case_analysis 0 $select   ;# QN low: the macros see the BIST bus
    }
  }

  # The register files have a typical view only, and the partition's
  # constraints give them twice the margin, which the top's lack as the top
  # holds no register file of its own. The same derates are set here.
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    set cells [get_lib_cells */$macro]
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
    set_timing_derate -early 1.10 -cell_check $cells
    set_timing_derate -late 1.10 -cell_check $cells
  }
}

# CONSTRAINTS
step "constraints"
set ::clock_tree_built 1
cd $root
read_sdc [input_file $::env(FLAT_SDC)]

# SLACK
step "slack"
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set total_negative [sta::total_negative_slack_cmd max]
foreach {side slack} [list setup $setup_slack hold $hold_slack] {
  if {$slack > 1e-3} { error "no constrained $side path" }
}

# UNCONSTRAINED ENDPOINTS
step "unconstrained endpoints"
# Arguments: no input delay, no output delay, multiple clocks, no clock,
# unconstrained endpoints, loops, generated clocks.
set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $finding 1 end]
}
set other_findings [sta::check_timing_cmd 0 0 1 1 0 1 1]

# PARASITIC ANNOTATION
step "parasitic annotation"
# Drivers whose output reaches no load (dummy clock loads, unused outputs)
# have no extracted net and are listed apart from the nets that count. A
# partially annotated driver is followed by its loads without parasitics.
set annotation_text [captured { report_parasitic_annotation -report_unannotated }]
set unannotated {}
set floating {}
set drivers_found 0
set drivers_listed 0
foreach line [split $annotation_text "\n"] {
  if {[string trim $line] eq "" || [regexp {^  \S+$} $line]} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> found]} {
    incr drivers_found $found
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} { error "unparsed annotation report line '$line'" }
  incr drivers_listed
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} { error "annotation report names '$name', which is no pin" }
  set net [$driver net]
  if {$net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
    lappend floating $name
  } else {
    lappend unannotated [get_full_name $net]
  }
}
if {$drivers_listed != $drivers_found} {
  error "annotation report lists $drivers_listed drivers and counts $drivers_found"
}
set unannotated [lsort -unique $unannotated]

# REPORT
step "report"
section "inputs" {
  puts "partition netlist $::env(FLAT_PORT_NETLIST)"
  puts "partition parasitics $::env(FLAT_PORT_SPEF)"
  if {$design eq "mcfe_top"} {
    puts "top netlist $::env(FLAT_TOP_NETLIST)"
    puts "top parasitics [expr {$::env(FLAT_TOP_SPEF) eq "" ? "none" : $::env(FLAT_TOP_SPEF)}]"
    puts "[llength $copy_names] partition copies: $copy_names"
  }
  puts "constraints $::env(FLAT_SDC)"
  puts "[llength [get_cells -hierarchical -quiet *]] instances, $physical of them fillers and taps without timing"
  puts "[llength $spef_warnings] warnings while reading parasitics"
  foreach line [lrange $spef_warnings 0 19] { puts "  $line" }
}
section "slack" {
  puts "setup worst slack [ps $setup_slack] ps, total negative slack [ps $total_negative] ps"
  puts "hold worst slack [ps $hold_slack] ps"
}
section "unconstrained endpoints" {
  puts "[llength $unconstrained] unconstrained endpoints"
  foreach name [lrange $unconstrained 0 49] { puts "  $name" }
  foreach finding $other_findings {
    puts [lindex $finding 0]
    foreach name [lrange $finding 1 20] { puts "  $name" }
  }
}
section "parasitic annotation" {
  puts "[llength $unannotated] loaded nets without parasitics"
  foreach name [lrange $unannotated 0 49] { puts "  $name" }
  puts "[llength $floating] drivers without load, not counted"
}
step "worst paths"
section "worst paths" {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -fields {fanout cap slew} -digits 1
}

# BOUNDARY
# A path through a load on the far side of a partition pin from the net's
# driver has crossed the boundary. The worst slack at those loads is the
# boundary's, and the worst paths are reported through the loads that hold
# it. A search through every partition pin would take minutes, and each
# search frees the paths of the one before.
step "boundary"
proc owner {pin} {
  if {$::design eq "mcfe_port"} { return [expr {[$pin is_top_level_port] ? "outside" : "inside"}] }
  foreach name $::copy_names {
    if {[string first $name/ [get_full_name $pin]] == 0} { return $name }
  }
  return top
}
if {$design eq "mcfe_top"} {
  set boundary [get_pins -of_objects $copies]
} else {
  set boundary [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { sta::get_port_pin_error port $port }]
}
set crossing {}
foreach pin $boundary {
  set drivers {}
  set loads {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf] && ![$other is_top_level_port]} continue
    if {[$other is_driver]} { lappend drivers $other }
    if {[$other is_load]} { lappend loads $other }
  }
  $connected finish
  if {[llength $drivers] != 1} continue
  set origin [owner [lindex $drivers 0]]
  foreach load $loads {
    if {[owner $load] ne $origin && ![sta::is_clock $load]} { dict set crossing $load 1 }
  }
}
set crossing [dict keys $crossing]

section "worst paths across the partition boundary" {
  puts "[llength $crossing] loads across the boundary"
  foreach side {max min} {
    set ranked {}
    foreach load $crossing {
      set slack [get_property $load slack_$side]
      if {$slack ne "" && abs($slack) < 1e20} { lappend ranked [list $slack $load] }
    }
    set ranked [lsort -real -index 0 $ranked]
    if {![llength $ranked]} {
      set boundary_slack($side) none
      continue
    }
    set boundary_slack($side) [format %.1f [lindex $ranked 0 0]]
    set worst [lmap entry [lrange $ranked 0 9] { lindex $entry 1 }]
    set ends [find_timing_paths -through $worst -path_delay $side -group_path_count 5 -sort_by_slack]
    sta::set_report_path_format end
    sta::report_path_ends $ends
    sta::set_report_path_format full
    sta::set_report_path_fields 0 1 0 1 1 1 0 0
    sta::set_report_path_digits 1
    sta::report_path_ends [lrange $ends 0 0]
  }
}

# VERDICT
step "verdict"
set faults {}
if {$setup_slack < 0} { lappend faults "setup" }
if {$hold_slack < 0} { lappend faults "hold" }
if {[llength $unconstrained]} { lappend faults "unconstrained" }
if {[llength $unannotated]} { lappend faults "unannotated" }
set verdict [expr {[llength $faults] ? "FAIL([join $faults ,])" : "PASS"}]
set summary [list SUMMARY $design $mode $corner [ps $setup_slack] [ps $total_negative] [ps $hold_slack] \
  $boundary_slack(max) $boundary_slack(min) [llength $unconstrained] [llength $unannotated] $verdict]
section "summary" { puts [join $summary " "] }
puts [join $summary " "]

} message]} {
  puts "Error: $message"
  exit 1
}

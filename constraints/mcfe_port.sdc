set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift mbist}} {
  error "SIGNOFF_MODE is '$mode', not func, shift or mbist"
}

proc existing {kind pattern args} {
  set found [get_$kind -quiet {*}$args $pattern]
  if {![llength $found]} { error "no $kind matches $pattern" }
  return $found
}

# CLOCKS
set clk_period [expr {$mode eq "shift" ? 10000.0 : 1250.0}]
set ring_period 10000.0
create_clock -name clk -period $clk_period [existing ports clk]
create_clock -name ring_clk -period $ring_period [existing ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODES
if {$mode eq "shift"} {
  set_case_analysis 1 [existing ports test_mode]   ;# every clock gate held open for shifting
  set_case_analysis 1 [existing ports scan_en]     ;# flops take their scan input
} else {
  set_case_analysis 0 [existing ports test_mode]   ;# clock gates follow their enables
  set_case_analysis 0 [existing ports scan_en]     ;# flops take their functional input
}

# BIST select is the collar's active register, which reaches every wrapper's
# input mux through an inverter on its QN pin. The case analysis sits on that
# register pin, so QN is 1 for the functional inputs and 0 for the BIST bus.
set bist_select_register [existing pins u_bist_collar/active_q*/QN]
if {$mode eq "func"} {
  set_case_analysis 1 $bist_select_register   ;# QN high: the macros see the functional inputs
} elseif {$mode eq "mbist"} {
  set_case_analysis 0 $bist_select_register   ;# QN low: the macros see the BIST bus
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have a typical view only, so they carry twice the
# margin. Their setup and hold times both grow by it.
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [existing lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [existing lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [existing lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [existing lib_cells */$macro]
}

# PORT ELECTRICALS
# Timing views are written without driving cells, as write_timing_model would
# count the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Spine-side outputs drive a wire into the spine, AXI outputs only the top's
# port buffer beside the partition.
set_load 8 [all_outputs]
set_load 4 [existing ports axi_* -filter "direction == output"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# AXI: the top's 625 ps budget plus 50 ps for its port buffer and the wire
# across the 5 um strip. Inputs keep 50 ps more, since the top's budget counts
# from its own registers' mean clock arrival, which came 47 ps after the
# partitions' in a trial of the top after its clock tree (record 16, run 24);
# outputs gain that much instead. In shift every port has the 4 ns of the
# top's scan budget.
set axi_budget [expr {$mode eq "shift" ? 4000 : 675}]
set axi_input_budget [expr {$mode eq "shift" ? 4000 : 725}]
set axi_inputs [existing ports axi_* -filter "direction == input"]
set axi_outputs [existing ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max $axi_input_budget $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $axi_budget $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Spine side: inputs arrive by 60% of the period, outputs leave by 25%. Every
# core port that is not AXI, ring, scan or test is on the spine side.
set spine_inputs {}
set spine_outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^(axi_|ring_|scan_|clk$|test_mode$|clk_req$)} $name]} continue
  if {[get_property $port direction] eq "input"} {
    lappend spine_inputs $port
  } else {
    lappend spine_outputs $port
  }
}
set_input_delay {*}$core -max [expr {0.60 * $clk_period}] $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max [expr {0.75 * $clk_period}] $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Ring hop, by the same spine-side rule on ring_clk
set ring_inputs [concat [existing ports ring_in_*] [existing ports ring_rst_n]]
set ring_outputs [concat [existing ports ring_out_*] [existing ports clk_req]]
set_input_delay {*}$ring -max [expr {0.60 * $ring_period}] $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max [expr {0.75 * $ring_period}] $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan and test, at the top's 4 ns: chains 0 to 12 shift on clk, chain 13 on
# ring_clk.
set scan_inputs [concat [existing ports scan_en] [existing ports test_mode]]
set scan_outputs {}
for {set chain 0} {$chain < 13} {incr chain} {
  lappend scan_inputs {*}[existing ports "scan_in\[$chain\]"]
  lappend scan_outputs {*}[existing ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$ring -max 4000 [existing ports {scan_in[13]}]
set_input_delay {*}$ring -min 0 [existing ports {scan_in[13]}]
set_output_delay {*}$ring -max 4000 [existing ports {scan_out[13]}]
set_output_delay {*}$ring -min 0 [existing ports {scan_out[13]}]

# Outside shift scan_en is held low, so no flop takes its scan input, and the
# tester reads scan_out only while shifting. The core chains keep the 4 ns of
# shift on their ports in every mode, and their setup is checked in shift.
if {$mode ne "shift"} {
  set_false_path -setup -from [lrange $scan_inputs 2 end]   ;# scan inputs, not sampled with scan_en low
  set_false_path -setup -to $scan_outputs                   ;# scan outputs, read only in shift
}

# CROSSINGS
# Configuration shadows, MBIST status and the update handshake cross between
# ring_clk and clk behind synchronizers. Each direction is bounded to one core
# period, so the data has settled before the synchronized qualifier lets it in.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]   ;# ring to core, bounded
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]                      ;# ring to core, asynchronous
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]   ;# core to ring, bounded
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]                      ;# core to ring, asynchronous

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
  set_case_analysis 1 [existing ports test_mode]   ;# root and register clock gates held open for shifting
  set_case_analysis 1 [existing ports scan_en]     ;# flops take their scan input
} else {
  set_case_analysis 0 [existing ports test_mode]   ;# clock gates follow their enables
  set_case_analysis 0 [existing ports scan_en]     ;# flops take their functional input
}

# The BIST select that moves the macros onto the BIST bus is a register in
# each partition's collar, held there by the partition's constraints. The
# top's march controller and bus registers are timed in every mode: a case
# analysis on its running register would hold the bus clock gate's enable at
# 1, through which OpenSTA passes no clock edge.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICALS
# Timing views are written without driving cells, as write_timing_model would
# count the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [existing ports axi* -filter "direction == output"]

# The kit's transition limit, set on the design so that the pins of the
# partitions' views are held to it as well as the top's own cells.
set_max_transition 320 [current_design]

# PORT BUDGETS
# In shift every port is held to the ring and scan budget of 4 ns.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set axi_budget [expr {$mode eq "shift" ? 4000 : 625}]
set dram_budget [expr {$mode eq "shift" ? 4000 : 440}]

# AXI, masters across the interconnect
set axi_inputs [existing ports axi* -filter "direction == input"]
set axi_outputs [existing ports axi* -filter "direction == output"]
set_input_delay {*}$core -max $axi_budget $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $axi_budget $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# DRAM controller, abutted
set dram_inputs [existing ports dram_* -filter "direction == input"]
set dram_outputs [existing ports dram_* -filter "direction == output"]
set_input_delay {*}$core -max $dram_budget $dram_inputs
set_input_delay {*}$core -min 0 $dram_inputs
set_output_delay {*}$core -max $dram_budget $dram_outputs
set_output_delay {*}$core -min 0 $dram_outputs

# Scan and test: chain 14n+13 of each partition and chain 124 of the top shift
# on ring_clk, every other chain on clk.
set scan_inputs [concat [existing ports scan_en] [existing ports test_mode]]
set scan_outputs {}
set ring_inputs [existing ports ring_in_*]
set ring_outputs [existing ports ring_out_*]
for {set chain 0} {$chain < 125} {incr chain} {
  if {$chain == 124 || ($chain < 112 && $chain % 14 == 13)} {
    lappend ring_inputs {*}[existing ports "scan_in\[$chain\]"]
    lappend ring_outputs {*}[existing ports "scan_out\[$chain\]"]
  } else {
    lappend scan_inputs {*}[existing ports "scan_in\[$chain\]"]
    lappend scan_outputs {*}[existing ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Outside shift scan_en is held low, so no flop takes its scan input, and the
# tester reads scan_out only while shifting. The core chains keep the 4 ns of
# shift on their ports in every mode, and their setup is checked in shift.
if {$mode ne "shift"} {
  set_false_path -setup -from [lrange $scan_inputs 2 end]   ;# scan inputs, not sampled with scan_en low
  set_false_path -setup -to $scan_outputs                   ;# scan outputs, read only in shift
}

# Ring and the ring chains
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n are asynchronous at the pins and enter two-stage
# synchronizers. Each gets an arrival, so that its path has a start, and is
# bounded to one core period so that a release reaches the first stage within
# a cycle.
set_input_delay {*}$core 0 [existing ports rst_n]
set_input_delay {*}$ring 0 [existing ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [existing ports rst_n]        ;# to its synchronizer
set_false_path -hold -from [existing ports rst_n]                            ;# asynchronous pin
set_max_delay 1250 -ignore_clock_latency -from [existing ports ring_rst_n]   ;# to its synchronizer
set_false_path -hold -from [existing ports ring_rst_n]                       ;# asynchronous pin

# CROSSINGS
# Configuration shadows, MBIST start and status and the clock requests cross
# between ring_clk and clk behind synchronizers. Each direction is bounded to
# one core period, so the data has settled before the synchronized qualifier
# lets it in.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]   ;# ring to core, bounded
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]                      ;# ring to core, asynchronous
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]   ;# core to ring, bounded
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]                      ;# core to ring, asynchronous

# TRANSITION MARGIN
# Repair holds every net 20% under the 320 ps limit (256 ps) at SS and FF on
# the flow's own parasitics. Extraction read up to 323 ps where the flow had
# repaired to 320, and a repair to 256 ps at the top's global route still
# left 310.9 ps after extraction on the nets it saw.
set slew_margin 20

# TEST CONSTANTS
# The SDC holds scan_en, test_mode and the BIST select constant in each mode,
# and repair_design leaves a constant net alone, though sign-off checks their
# transition. Their case analysis is lifted while it runs.
proc lift_test_constants {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set bist_select [get_pins -quiet u_bist_collar/active_q*/QN]
  if {[llength $bist_select]} {
    unset_case_analysis $bist_select
  }
}

# Values of func mode, in which the repair stages run
proc restore_test_constants {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set bist_select [get_pins -quiet u_bist_collar/active_q*/QN]
  if {[llength $bist_select]} {
    set_case_analysis 1 $bist_select
  }
}

# REPAIR IN FUNC AND MBIST
# Setup is repaired in func and then in mbist, and hold likewise. The two
# modes differ only in the BIST select register's case analysis, which is
# switched here rather than by reading the SDC again, since port delays
# referenced to a register pin cannot be replaced in one session. A level
# without that register (the top) is repaired in func alone.
#
# The nets from the BIST input muxes to the register file pins are shared by
# the two modes and carry the selector path, so they are held untouched: in
# mbist the functional legs are cut by case analysis and hold buffers land on
# the BIST leg ahead of the mux. scan_en is left free in the hold passes so
# that the shift paths into SI are repaired as well. Its own paths to SE need
# no hold, since it is constant in every mode.
proc repair_by_mode {setup_margin hold_margin} {
  set shared_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} continue
      lappend shared_nets $net
    }
  }
  foreach net $shared_nets {
    $net setDoNotTouch 1
  }
  set bist_select [get_pins -quiet u_bist_collar/active_q*/QN]
  set selects {1}
  if {[llength $bist_select]} {
    lappend selects 0
  }

  # SETUP
  # SLVT is open to setup repair only.
  unset_dont_use *_ASAP7_75t_SL
  foreach select $selects {
    if {[llength $bist_select]} {
      set_case_analysis $select $bist_select
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  set_dont_use *_ASAP7_75t_SL

  # HOLD
  # A level may ask for its AXI inputs to hold by a margin of their own
  # (::axi_hold_margin), taken as an earlier minimum arrival while hold is
  # repaired.
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set axi_inputs [get_ports -quiet axi_* -filter "direction == input"]
  if {[info exists ::axi_hold_margin] && [llength $axi_inputs]} {
    source /opt/signoff/sdc.tcl
    set core [at_mean_arrival clk]
    set_input_delay {*}$core -min [expr {-$::axi_hold_margin}] $axi_inputs
  }
  foreach select $selects {
    if {[llength $bist_select]} {
      set_case_analysis $select $bist_select
    }
    repair_timing -hold -hold_margin $hold_margin
  }
  if {[info exists ::axi_hold_margin] && [llength $axi_inputs]} {
    set_input_delay {*}$core -min 0 $axi_inputs
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[llength $bist_select]} {
    set_case_analysis 1 $bist_select
  }

  foreach net $shared_nets {
    $net setDoNotTouch 0
  }
}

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
  unset_case_analysis [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  foreach select $selects {
    if {[llength $bist_select]} {
      set_case_analysis $select $bist_select
    }
    repair_timing -hold -hold_margin $hold_margin
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[llength $bist_select]} {
    set_case_analysis 1 $bist_select
  }

  foreach net $shared_nets {
    $net setDoNotTouch 0
  }
}

source $::env(PROJECT_ROOT)/flow/open.tcl
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted, a placed one estimated. The clocks are
# propagated once a tree is built, so the arcs carry the insertion delay.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Extraction lands in the database only, and the timer reads it from a SPEF.
set spef $::env(STAGE_DIR)/${level}_$corner_role.spef
if {$corner eq "SS"} {
  set spef $::env(STAGE_DIR)/$level.spef
}
if {$routed} {
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
# One corner a session, so the fast view keeps its own clock-to-output. The
# view is written without driving cells, which write_timing_model would
# otherwise count into every arc.
set ::env(TIMING_VIEW) 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
if {$routed} {
  set model $::env(STAGE_DIR)/${level}_${corner_role}_model.lib
  write_timing_model -library_name ${level}_$corner_role $model
  source $::env(PROJECT_ROOT)/flow/view_ocv.tcl
} else {
  # Early views of a placed database are for the top's checks before the
  # partition is routed, and stay as the model writes them: the OCV measures
  # take some minutes a corner, which the flow to placement in CI cannot
  # spare.
  write_timing_model -library_name ${level}_$corner_role $::env(STAGE_DIR)/${level}_$corner_role.lib
}

# PHYSICAL VIEW AND PARASITICS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$level.lef
}
